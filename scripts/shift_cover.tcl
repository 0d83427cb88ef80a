# ==============================================================================
# shift_cover.tcl  Every register timed under the shift constraints
# ==============================================================================

# Inputs come from the environment, since openroad takes no script arguments
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts stderr "shift_cover: cannot run: $message"
  puts "FIGURE shift_untimed_registers - limit 0 FAIL"
  exit 2
}

set level     [setting LEVEL dtx_lane]
set netlist   [setting NETLIST ""]
set def       [setting DEF ""]
set sdc       [setting SDC constraints/$level.shift.sdc]
set lefs      [setting LEFS ""]
set libraries [setting LIBERTY ""]
set reports   [setting REPORT_DIR build/shift_cover]
set shown     [setting SHOW 10]
set tag       [setting TAG $level]

if {($netlist eq "") == ($def eq "")} {
  cannot_run "give exactly one of NETLIST and DEF"
}
if {![llength $libraries]} {
  cannot_run "LIBERTY names no library"
}
if {![llength $lefs]} {
  cannot_run "LEFS names no LEF"
}
foreach file [concat $lefs $libraries $netlist $def $sdc] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
# A routed DEF is timed with its tree, as sign-off times it, so the
# constraints see a built clock tree there.

suppress_msg 1212
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach library $libraries {
    read_liberty $library
  }
  if {$netlist ne ""} {
    read_verilog $netlist
    link_design $level
    set ::clock_tree_built 0
  } else {
    read_def $def
    set ::clock_tree_built 1
  }
  read_sdc $sdc
} message]} {
  cannot_run $message
}

# Every cell with a signal pin must have a timing model, or its registers
# and arcs are silently missing from the count below. Fill, decap and tap
# cells have none.
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {![llength [get_pins -of_objects $cell]]} {
    continue
  }
  if {[catch {get_lib_cells -of_objects $cell} lib_cell] || $lib_cell in {{} NULL}} {
    lappend unmodelled [get_full_name $cell]
  }
}
if {[llength $unmodelled]} {
  cannot_run "[llength $unmodelled] cells have no library model, first [lindex $unmodelled 0]"
}
if {![llength [all_clocks]]} {
  cannot_run "$sdc defines no clock"
}

# ------------------------------------------------------------------------------
# Clock and data pins by register
# ------------------------------------------------------------------------------

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e29}]
}

proc owner {pin} {
  return [get_full_name [get_cells -of_objects $pin]]
}

set registers [lsort [lmap cell [all_registers] {get_full_name $cell}]]
if {![llength $registers]} {
  cannot_run "no register found in $level"
}
foreach register $registers {
  set clock_pins($register) {}
  set data_pins($register) {}
}
foreach pin [all_registers -clock_pins] {
  lappend clock_pins([owner $pin]) $pin
}
foreach pin [all_registers -data_pins] {
  lappend data_pins([owner $pin]) $pin
}

# The edge that a clock pin acts on, from its clock-to-output arc or, for a
# macro's write clock, from its setup check
proc active_edge {pin} {
  global edge_of
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if {![info exists edge_of($key)]} {
    set edge_of($key) ""
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in {{Reg Clk to Q} {Latch En to Q} setup hold}} {
        set edge_of($key) [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $edge_of($key)
}

# ------------------------------------------------------------------------------
# Hold checks removed by exceptions
# ------------------------------------------------------------------------------
# Crossings and raw resets keep a setup bound and no hold check in shift. A
# data pin without a hold check is accepted only where its register has its
# clock edge and the pin's worst setup path starts at an input port or on
# another clock.

# A block pin in FLAT_HOLD has a setup arc and no hold arc in its view, since
# the block constrains it as asynchronous. Its hold is left to the flat run,
# which times the path into the block's own register.
set flat_hold_patterns [expr {[info exists ::env(FLAT_HOLD)] ? $::env(FLAT_HOLD) : {}}]
proc flat_hold {pin} {
  global flat_hold_patterns
  foreach pattern $flat_hold_patterns {
    if {[string match $pattern [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

proc excepted_hold {pin} {
  set name [get_full_name $pin]
  if {[catch {with_output_to_variable text [list report_checks -path_delay max -to $pin -fields {}]} message]} {
    cannot_run "report_checks to $name: $message"
  }
  if {![regexp {Startpoint: \S+\s+\(([^)]*)\)} $text -> start]
      || ![regexp {Endpoint: \S+\s+\(([^)]*)\)} $text -> end]
      || ![regexp {clocked by (\S+)$} $end -> end_clock]} {
    cannot_run "cannot read the start and end of the setup path to $name"
  }
  if {[string match "input port*" $start]} {
    return 1
  }
  return [expr {[regexp {clocked by (\S+)$} $start -> start_clock] && $start_clock ne $end_clock}]
}

# ------------------------------------------------------------------------------
# Registers without a clock edge or a checked data path
# ------------------------------------------------------------------------------
# A data pin held constant by case analysis or a tie needs no path, and a
# register whose data pins are all constant needs only its clock edge.

set untimed {}
set sample_failed ""
set sample_timed ""
set reasons [dict create]
set constant_registers 0
set waived {}
set left_to_flat {}
foreach register $registers {
  set faults {}
  set clocked [llength $clock_pins($register)]
  foreach pin $clock_pins($register) {
    set edge [active_edge $pin]
    if {$edge eq ""} {
      lappend faults "no clock arc at [get_property $pin lib_pin_name]"
      set clocked 0
    } elseif {![llength [get_property $pin clocks]]
              || ![finite [get_property $pin arrival_max_$edge]]
              || ![finite [get_property $pin arrival_min_$edge]]} {
      lappend faults "no $edge clock edge at [get_property $pin lib_pin_name]"
      set clocked 0
    }
  }
  if {![llength $clock_pins($register)]} {
    lappend faults "no clock pin"
  }

  set switching {}
  foreach pin $data_pins($register) {
    if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
      lappend switching $pin
    }
  }
  if {![llength $switching]} {
    incr constant_registers
  }
  set no_setup {}
  set no_hold {}
  foreach pin $switching {
    set setup [finite [get_property $pin slack_max]]
    if {!$setup} {
      lappend no_setup [get_property $pin lib_pin_name]
      if {$sample_failed eq ""} {
        set sample_failed $pin
      }
    } elseif {$sample_timed eq ""} {
      set sample_timed $pin
    }
    if {![finite [get_property $pin slack_min]]} {
      if {$setup && $clocked && [flat_hold $pin]} {
        lappend left_to_flat [get_full_name $pin]
      } elseif {$setup && $clocked && [excepted_hold $pin]} {
        lappend waived [get_full_name $pin]
      } else {
        lappend no_hold [get_property $pin lib_pin_name]
      }
    }
  }
  foreach {check names} [list setup $no_setup hold $no_hold] {
    if {[llength $names] && [llength $names] <= 3} {
      lappend faults "no $check check at [join $names { and }]"
    } elseif {[llength $names] > 3} {
      lappend faults "no $check check at [llength $names] data pins, first [lindex $names 0]"
    }
  }

  if {[llength $faults]} {
    lappend untimed [list $register $faults]
    set counted {}
    foreach fault $faults {
      set reason [regsub { at .*$} $fault ""]
      if {$reason ni $counted} {
        lappend counted $reason
        dict incr reasons $reason
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Agreement with the timing report
# ------------------------------------------------------------------------------
# The pin properties above must agree with report_checks on one data pin of
# each kind, so that a change in how the timer marks an unchecked pin cannot
# turn this check into a pass.

proc path_report {pin} {
  if {[catch {with_output_to_variable text [list report_checks -path_delay max -to $pin -format end]} message]} {
    cannot_run "report_checks to [get_full_name $pin]: $message"
  }
  if {[string match "*No paths found*" $text]} {
    return none
  }
  if {[regexp {\(MET\)|\(VIOLATED\)} $text]} {
    return path
  }
  cannot_run "report_checks to [get_full_name $pin] gave neither a path nor 'No paths found'"
}

if {$sample_failed ne "" && [path_report $sample_failed] ne "none"} {
  cannot_run "report_checks finds a path to [get_full_name $sample_failed], which has no setup slack"
}
if {$sample_timed eq ""} {
  cannot_run "no data pin of $level has a setup check"
}
if {[path_report $sample_timed] ne "path"} {
  cannot_run "report_checks finds no path to [get_full_name $sample_timed], which has a setup slack"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set list_file $reports/$tag.untimed.txt
if {[catch {
  file mkdir $reports
  set channel [open $list_file w]
  foreach entry $untimed {
    puts $channel "[lindex $entry 0]  [join [lindex $entry 1] {, }]"
  }
  close $channel
  set channel [open $reports/$tag.hold_excepted.txt w]
  puts $channel [join $waived \n]
  close $channel
} message]} {
  cannot_run "writing the lists in $reports: $message"
}

set count [llength $untimed]
puts "shift_cover: $tag: [llength $registers] registers, $count without a timed clock edge or data path"
dict for {reason number} $reasons {
  puts [format "shift_cover: %8d %s" $number $reason]
}
puts "shift_cover: $constant_registers registers have only constant data pins"
puts "shift_cover: [llength $waived] data pins of crossings and raw resets have no hold check"
puts "shift_cover: [llength $left_to_flat] block pins leave their hold to the flat run: [lsort $left_to_flat]"
foreach entry [lrange $untimed 0 [expr {$shown - 1}]] {
  puts "shift_cover:   [lindex $entry 0]  ([join [lindex $entry 1] {, }])"
}
if {$count > $shown} {
  puts "shift_cover:   and [expr {$count - $shown}] more in $list_file"
}
if {$sample_failed ne ""} {
  puts "shift_cover: report_checks -to [get_full_name $sample_failed]: No paths found"
}
puts [format "FIGURE shift_untimed_registers_%s %d limit 0 %s" $tag $count [expr {$count ? "FAIL" : "PASS"}]]
exit [expr {$count > 0}]
