# ==============================================================================
# lane_recover.tcl  Threshold recovery on the routed lane
# ==============================================================================

# Cells on paths with slack to spare go back from SLVT to LVT and from LVT to
# RVT. The three flavours share footprint and pin shapes, so the routing
# stays as it is and only the masters change.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# Parasitics of the routed wires, as the final report extracts them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file $::env(RESULTS_DIR)/6_0_recover.spef
write_spef $spef_file
read_spef $spef_file

# Times in ps, the constraints' unit
set block        [ord::get_db_block]
set setup_margin $::env(RECOVER_SETUP_MARGIN)
set hold_margin  $::env(RECOVER_HOLD_MARGIN)

# ------------------------------------------------------------------------------
# Cells that stay
# ------------------------------------------------------------------------------

# The clock network, the RF-DAC output registers with their branch and output
# buffers, and every cell on a path from an input or to an output keep their
# masters, because the top's timing and the RF-DAC window were closed on them.
# Only the trees' leaf buffers change, further below.
set kept [dict create]

# The database escapes the brackets of flattened names, the timer does not
proc db_name {object} {
  return [string map {[ \\[ ] \\]} [get_full_name $object]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set kept [[$iterm getInst] getName] clock
    }
  }
}

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICG|DHL|DLL)} $master]
      || [regexp {^(clkbuf|clkload|dac_branch|input|output)} $name]
      || [regexp {_leaf$} $name]
      || [string match u_clocks.* $name]
      || [string match u_sector_seq.dac_* $name]} {
    dict set kept $name fixed
  }
}

# Port cones stop at registers. Scan enable, test mode and the clocks reach
# every register without a path through it, so they are left out.
set quiet_inputs {lclk bbclk scan_en test_mode}
set port_inputs {}
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] ne "input"} continue
  if {[lsearch -exact $quiet_inputs [get_full_name $port]] >= 0} continue
  lappend port_inputs $port
}
foreach pin [get_fanout -flat -from $port_inputs] {
  if {[get_property $pin direction] eq "input" || [get_property $pin direction] eq "output"} {
    set inst [get_property $pin instance]
    if {$inst ne ""} { dict set kept [db_name $inst] port }
  }
}
foreach pin [get_fanin -flat -to [all_outputs]] {
  set inst [get_property $pin instance]
  if {$inst ne "" && [get_property $pin is_clock] == 0} {
    dict set kept [db_name $inst] port
  }
}
utl::info FLW 1160 "recover: [dict size $kept] cells keep their masters"

# ------------------------------------------------------------------------------
# Candidates and their slack
# ------------------------------------------------------------------------------

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master - flavour]} {
    return $flavour
  }
  return ""
}

proc swapped_name {master from to} {
  return [regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}"]
}

# Worst setup slack through a cell, over its signal pins
proc cell_slack {inst_name} {
  set worst 1e30
  foreach pin [get_pins -quiet $inst_name/*] {
    if {[get_property $pin is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name]} continue
  set master [[$inst getMaster] getName]
  if {[flavour_of $master] eq "" || [[$inst getMaster] isFiller]} continue
  if {[regexp {^(TAPCELL|DECAP|FILLER)} $master]} continue
  lappend candidates $name
}
utl::info FLW 1161 "recover: [llength $candidates] candidate cells"

proc count_flavours {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {$flavour ne "" && ![[$inst getMaster] isFiller]
        && ![regexp {^(TAPCELL|DECAP|FILLER)} [[$inst getMaster] getName]]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc worst_by_clock {} {
  set result {}
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1]
    set setup [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
    set path [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1]
    set hold [expr {[llength $path] ? [format %.1f [get_property [lindex $path 0] slack]] : "-"}]
    lappend result "$clock $setup/$hold"
  }
  return [join $result ", "]
}

proc limit_pins {} {
  set path $::env(REPORTS_DIR)/6_0_recover_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex [regexp -all -inline {\S+} $line] 0]
    }
  }
  return $pins
}

# Mean and spread of the clock arrival at the registers of each clock
proc clock_arrivals {} {
  set result {}
  foreach clock {lclk lclk_div2 lclk_div4 bbclk} {
    set values {}
    foreach pin [get_pins -quiet -of_objects [all_registers -clock $clock] -filter "is_clock"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} { lappend values $arrival }
    }
    if {[llength $values] == 0} continue
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend result [format "%s %.1f (%.1f to %.1f)" $clock $mean [lindex $values 0] [lindex $values end]]
  }
  return [join $result ", "]
}

set ::limit_pins_before [llength [limit_pins]]
utl::info FLW 1168 "recover: clock arrival ps at the registers, slow corner: [clock_arrivals]"
utl::info FLW 1162 "recover: before, flavours [count_flavours]; setup/hold ps by clock [worst_by_clock]"

# ------------------------------------------------------------------------------
# Leaf buffers of the register trees
# ------------------------------------------------------------------------------

# The leaf buffers of the trees drive most of the clock load and take the
# flavour given. The RF-DAC registers hang on their own branch buffers, which
# keep theirs, and the table clock copies follow the leaves beside them.
set leaf_flavour $::env(RECOVER_CLOCK_LEAF_FLAVOUR)
set leaf_changes [dict create]
if {$leaf_flavour ne ""} {
  foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^clkbuf_leaf_} $name] && ![regexp {_leaf$} $name]} continue
    set flavour [flavour_of $master]
    if {$flavour eq "" || $flavour eq $leaf_flavour} continue
    if {$flavour eq "R" || ($flavour eq "L" && $leaf_flavour eq "SL")} continue
    set target [swapped_name $master $flavour $leaf_flavour]
    replace_cell $name $target
    dict set leaf_changes $name $master
  }
  utl::info FLW 1169 "recover: [dict size $leaf_changes] leaf buffers to $leaf_flavour; clock arrival ps\
    at the registers, slow corner: [clock_arrivals]"
}

# ------------------------------------------------------------------------------
# Swaps in rounds of falling slack
# ------------------------------------------------------------------------------

# A round swaps every candidate whose slack clears its threshold, then takes
# back the swaps on each path that fell below the margin. Thresholds fall
# towards the margin, so that each round sees the slack the last one left.
set changed [dict create]

proc take_back {paths round_swaps_var} {
  upvar $round_swaps_var round_swaps
  set taken 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [get_property [get_property $point pin] instance]
      if {$inst eq ""} continue
      set name [db_name $inst]
      if {[dict exists $round_swaps $name]} {
        replace_cell $name [dict get $round_swaps $name]
        dict unset round_swaps $name
        incr taken
      }
    }
  }
  return $taken
}

foreach {from to} {SL L L R} {
  foreach step $::env(RECOVER_STEPS) {
    set threshold [expr {$setup_margin + $step}]
    set round_swaps [dict create]
    foreach name $candidates {
      set inst   [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[flavour_of $master] ne $from} continue
      if {[cell_slack $name] <= $threshold} continue
      set target [swapped_name $master $from $to]
      if {[get_lib_cells -quiet */$target] eq ""} continue
      dict set round_swaps $name $master
    }
    dict for {name master} $round_swaps {
      replace_cell $name [swapped_name $master $from $to]
    }
    set swapped [dict size $round_swaps]

    # Setup below the margin
    set taken 0
    for {set pass 0} {$pass < 50} {incr pass} {
      set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
                   -group_path_count 100000 -endpoint_path_count 1]
      if {[llength $paths] == 0} break
      set back [take_back $paths round_swaps]
      if {$back == 0} break
      incr taken $back
    }

    # Hold below the margin: swapped capture registers go back
    for {set pass 0} {$pass < 20} {incr pass} {
      set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
                   -group_path_count 100000 -endpoint_path_count 1]
      set back 0
      foreach path $paths {
        set name [db_name [get_property [get_property $path endpoint] instance]]
        if {[dict exists $round_swaps $name]} {
          replace_cell $name [dict get $round_swaps $name]
          dict unset round_swaps $name
          incr back
        }
      }
      if {$back == 0} break
      incr taken $back
    }

    dict for {name master} $round_swaps {
      if {![dict exists $changed $name]} { dict set changed $name $master }
    }
    utl::info FLW 1163 "recover: $from to $to above [expr {$setup_margin + $step}] ps,\
      $swapped swapped, $taken taken back"
  }
}

# Load changes of later rounds can still pull a path below the margin. Every
# swap on such a path goes back.
for {set pass 0} {$pass < 20} {incr pass} {
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin \
               -group_path_count 100000 -endpoint_path_count 1]
  set back [take_back $paths changed]
  if {$back == 0} break
  utl::info FLW 1167 "recover: $back swaps taken back on paths below the margin"
}

# A swapped register also moves its leaf's load and so the clock of its
# neighbours. A swapped capture register on a hold path below the margin
# goes back, and what stays below it is reported.
for {set pass 0} {$pass < 20} {incr pass} {
  set back 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [db_name [get_property [get_property $path endpoint] instance]]
    if {[dict exists $changed $name]} {
      replace_cell $name [dict get $changed $name]
      dict unset changed $name
      incr back
    }
  }
  if {$back == 0} break
  utl::info FLW 1170 "recover: $back capture registers taken back for hold"
}
set short [llength [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1]]
if {$short > 0} {
  utl::warn FLW 1171 "recover: $short ends keep less than $hold_margin ps of hold"
}

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

# A slower driver can break a limit. The swap of the net's driver is taken
# back, and a limit broken before the stage stops it.
set limit_before $::limit_pins_before
for {set pass 0} {$pass < 10} {incr pass} {
  set back 0
  foreach pin_name [limit_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set name [db_name [get_property $driver instance]]
      if {[dict exists $changed $name]} {
        replace_cell $name [dict get $changed $name]
        dict unset changed $name
        incr back
      }
    }
  }
  if {$back == 0} break
  utl::info FLW 1165 "recover: $back swaps taken back for slew, capacitance or fanout"
}
set limit_after [llength [limit_pins]]
if {$limit_after > $limit_before} {
  utl::error FLW 1166 "recover: $limit_after pins break a limit, $limit_before before the stage"
}

utl::info FLW 1164 "recover: [dict size $changed] cells changed; after, flavours [count_flavours];\
  setup/hold ps by clock [worst_by_clock]"

set report [open $::env(REPORTS_DIR)/6_0_recover.rpt w]
puts $report "cell\tbefore\tafter"
set changed [dict merge $leaf_changes $changed]
foreach name [lsort [dict keys $changed]] {
  puts $report "$name\t[dict get $changed $name]\t[[[$block findInst $name] getMaster] getName]"
}
close $report

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
