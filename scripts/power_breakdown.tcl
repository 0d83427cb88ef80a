# ==============================================================================
# power_breakdown.tcl  Instance power of a sign-off run, with what-ifs
# ==============================================================================

proc cannot_run {message} {
  puts stderr "power_breakdown: cannot run: $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

# Inputs come from the environment, since openroad takes no script arguments
set signoff_out [file normalize [setting SIGNOFF_OUT]]
set table_file  [setting TABLE]
set corner      [setting CORNER]
if {$corner ni {TT SS}} {
  cannot_run "CORNER is $corner, not TT or SS"
}

# ------------------------------------------------------------------------------
# Inputs of the sign-off power check
# ------------------------------------------------------------------------------

# The check's own script names its libraries, database, parasitics and
# activity. Its steps are matched too, so that a changed check stops here.
set check_dir    $signoff_out/power
set check_script $check_dir/power.tcl
if {![file readable $check_script]} {
  cannot_run "no file $check_script"
}
set channel [open $check_script]
set check_text [read $channel]
close $channel

set patterns {
  libs     {set ::so::libs \[list ([^\]]*)\]}
  odb      {set ::so::odb "([^"]*)"}
  spef     {set ::so::spef "([^"]*)"}
  activity {set ::so::annotate "([^"]*)"}
}
foreach {key pattern} $patterns {
  if {![regexp $pattern $check_text -> value]} {
    cannot_run "no $key in $check_script"
  }
  set input($key) $value
}
foreach step {{read_db $::so::odb} {source ports.sdc} {source $::so::annotate} {sta::instance_power $inst}} {
  if {[string first $step $check_text] < 0} {
    cannot_run "$check_script no longer holds '$step'"
  }
}

# At SS the kit's SS libraries stand in for the TT ones, name for name. Macro
# views are kept as they are, since macros are reported at their own figures.
set libraries {}
foreach library $input(libs) {
  if {$corner eq "SS" && [regexp {_TT_} [file tail $library]]} {
    set library [file join [file dirname $library] [string map {_TT_ _SS_} [file tail $library]]]
  }
  lappend libraries $library
}

# The SS pass times the design on the run's SS extraction, where it has one
set parasitics $input(spef)
if {$corner eq "SS" && $parasitics ne ""} {
  set slow_parasitics [file join [file dirname $parasitics] SS.spef]
  if {[file exists $slow_parasitics]} {
    set parasitics $slow_parasitics
  }
}

set mode_sdc $check_dir/mode.sdc
set files [concat $libraries [list $input(odb) $input(activity) $check_dir/ports.sdc $check_dir/instances.tsv]]
if {$parasitics ne ""} {
  lappend files $parasitics
}
if {$corner eq "SS"} {
  lappend files $mode_sdc
}
foreach file $files {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

# ------------------------------------------------------------------------------
# Design and activity
# ------------------------------------------------------------------------------

suppress_message STA 1212
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  read_db $input(odb)
  if {$parasitics ne ""} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
    read_spef $parasitics
    sta::set_path_divider /
  }
  set_cmd_units -time ns -capacitance pF -resistance kOhm
  source $check_dir/ports.sdc
  namespace eval ::so {}
} message]} {
  cannot_run $message
}

# The workload's activity on every pin, as the check annotates it
proc annotate {} {
  if {[catch {uplevel #0 [list source $::input(activity)]} message]} {
    cannot_run $message
  }
}
annotate

proc plain_name {object} {
  return [string map {\\ {}} [get_full_name $object]]
}

proc pin_activity {pin} {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    return $::so::activity($name)
  }
  return [lrange [get_property $pin activity] 0 1]
}

set instances [sta::network_leaf_instances]

# ------------------------------------------------------------------------------
# Instance facts
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_facts {cell} {
  if {![info exists ::master_cache($cell)]} {
    set master [$::db findMaster $cell]
    if {$master eq "NULL"} {
      cannot_run "no LEF master $cell in the database"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
      set kind physical
    } else {
      set kind cell
    }
    set ::master_cache($cell) [list $kind $area]
  }
  return $::master_cache($cell)
}

# The database escapes brackets in names that the timer gives plain
foreach db_inst [$block getInsts] {
  set database_inst([string map {\\ {}} [$db_inst getName]]) $db_inst
}

set standard_cells {}
foreach inst $instances {
  set name [plain_name $inst]
  if {![info exists database_inst($name)]} {
    cannot_run "no instance $name in the database"
  }
  set cell [get_property $inst ref_name]
  lassign [master_facts $cell] kind area
  set facts($name) [list $cell $kind $area]
  if {$kind eq "cell"} {
    lappend standard_cells $inst
  }
}

# Clock gates belong to the clock network, so they are no registers here
set registers {}
foreach inst [all_registers -cells] {
  set name [plain_name $inst]
  if {[lindex $facts($name) 1] eq "cell" && ![get_property $inst is_clock_gate]} {
    lappend registers $inst
    set register($name) 1
  }
}

# Cells on the net of a signal port
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set port_tied([string map {\\ {}} [[$iterm getInst] getName]]) 1
  }
}

# Clock pin load and activity of each register, and its busiest output
foreach inst $registers {
  set clock_density 0.0
  set clock_cap 0.0
  set output_density 0.0
  foreach pin [get_pins -of_objects $inst] {
    set port [$pin liberty_port]
    if {$port eq "NULL" || [$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"} {
      continue
    }
    set density [lindex [pin_activity $pin] 0]
    if {[get_property $port is_clock]} {
      set clock_density [expr {max($clock_density, $density)}]
      set clock_cap [expr {$clock_cap + [get_property $port capacitance] * 1e3}]
    } elseif {[get_property $pin direction] eq "output"} {
      set output_density [expr {max($output_density, $density)}]
    }
  }
  set register_facts([plain_name $inst]) [list $clock_density $clock_cap $output_density]
}

# Loads and drivers of cells that the flow inserted with names outside every
# unit, so that the tables can give each one to the unit that it serves
proc neighbours {name direction} {
  set found {}
  set other [expr {$direction eq "OUTPUT" ? "INPUT" : "OUTPUT"}]
  foreach iterm [$::database_inst($name) getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne $direction || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach far [$net getITerms] {
      set far_name [string map {\\ {}} [[$far getInst] getName]]
      if {[$far getIoType] eq $other && $far_name ni $found} {
        lappend found $far_name
      }
    }
  }
  return $found
}

if {$corner eq "TT"} {
  foreach inst $standard_cells {
    set name [plain_name $inst]
    if {[string first . $name] < 0} {
      set loads($name)   [neighbours $name OUTPUT]
      set drivers($name) [neighbours $name INPUT]
    }
  }
}

# Clock network: the cells that drive a clock pin, found backwards from every
# clock pin through buffers, inverters and the clock pins of clock gates. The
# logic that a clock reaches through the RAMs' read arcs stays out.
if {$corner eq "TT"} {
  set pending {}
  foreach inst $instances {
    if {[lindex $facts([plain_name $inst]) 1] eq "physical"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $port is_clock]} {
        lappend pending $pin
      }
    }
  }
  set clock_pins [llength $pending]
  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [info exists walked([get_full_name $net])]} {
      continue
    }
    set walked([get_full_name $net]) 1
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -quiet -of_objects $driver]
      set name [plain_name $inst]
      if {![info exists facts($name)] || [lindex $facts($name) 1] ne "cell" || [info exists register($name)]} {
        continue
      }
      set gate [get_property $inst is_clock_gate]
      if {!$gate && ![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
        continue
      }
      set clock_network($name) 1
      foreach upstream [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        set port [$upstream liberty_port]
        if {$port ne "NULL" && ![$upstream is_pwr_gnd] && (!$gate || [get_property $port is_clock])} {
          lappend pending $upstream
        }
      }
    }
  }
  puts "power_breakdown: $clock_pins clock pins, [array size clock_network] clock network cells"
}

# Port buffers: the buffers and inverters that the flow inserted at the ports
# (input and output followed by a number), and any other buffer or inverter
# with a pin on a port's net, unless it is part of the clock network
if {$corner eq "TT"} {
  foreach inst $standard_cells {
    set name [plain_name $inst]
    if {[info exists clock_network($name)] || [info exists register($name)]} {
      continue
    }
    if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
      continue
    }
    if {[regexp {^(input|output)[0-9]+$} $name] || [info exists port_tied($name)]} {
      set port_buffer($name) 1
    }
  }
}

# ------------------------------------------------------------------------------
# Evaluation as signed off
# ------------------------------------------------------------------------------

# Each change of activity or cells makes the next power call propagate
# activity over the whole design again, so every evaluation below is one
# batch of changes followed by one pass over the instances.
set evaluations {}
proc evaluate {label instances} {
  foreach inst $instances {
    set ::power($label,[plain_name $inst]) [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
  }
  lappend ::evaluations $label
}

evaluate base $instances

# Flop clock pins: every other pin of each register is held still at its own
# duty, so that the register's internal power is what its clock costs
if {$corner eq "TT"} {
  foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
      set port [$pin liberty_port]
      if {$port eq "NULL" || [$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"
          || [get_property $port is_clock]} {
        continue
      }
      sta::set_power_pin_activity $pin 0.0 [lindex [pin_activity $pin] 1]
    }
  }
  evaluate clock_only $registers
  annotate
}

# ------------------------------------------------------------------------------
# What-ifs
# ------------------------------------------------------------------------------

proc library_cell {name} {
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq "" || [$::db findMaster $name] eq "NULL"} {
    return ""
  }
  return $cell
}

# One size down: the largest cell of the same family and threshold that is
# smaller than the cell itself
proc smaller_cell {cell} {
  if {![regexp {^([A-Z]+)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $cell -> family vt]} {
    return ""
  }
  set area [get_property [library_cell $cell] area]
  set best ""
  set best_area 0.0
  foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set candidate_name [get_name $candidate]
    set candidate_area [get_property $candidate area]
    if {![regexp "^${family}x\[0-9p\]+f?_" $candidate_name] || [library_cell $candidate_name] eq ""} {
      continue
    }
    if {$candidate_area < $area && $candidate_area > $best_area} {
      set best $candidate
      set best_area $candidate_area
    }
  }
  return $best
}

# Buffers and inverters of the clock network and at the ports, one size down.
# Skew, slew and timing are not looked at.
if {$corner eq "TT"} {
  set resized {}
  foreach inst $standard_cells {
    set name [plain_name $inst]
    if {![info exists clock_network($name)] && ![info exists port_buffer($name)]} {
      continue
    }
    if {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
      continue
    }
    set cell [get_property $inst ref_name]
    set smaller [smaller_cell $cell]
    if {$smaller ne ""} {
      replace_cell $inst $smaller
      lappend resized $inst $cell
    }
  }
  evaluate smaller $instances
  foreach {inst cell} $resized {
    replace_cell $inst [library_cell $cell]
  }
  puts "power_breakdown: [expr {[llength $resized] / 2}] clock and port buffers one size down"
}

# Every SLVT cell to LVT, then the same cells to RVT
proc swap_threshold {instances from to} {
  set swapped {}
  foreach inst $instances {
    set cell [get_property $inst ref_name]
    if {![regsub "_ASAP7_75t_${from}\$" $cell "_ASAP7_75t_${to}" target]} {
      continue
    }
    set target_cell [library_cell $target]
    if {$target_cell eq ""} {
      cannot_run "no $to cell $target for [plain_name $inst]"
    }
    replace_cell $inst $target_cell
    lappend swapped $inst
  }
  return $swapped
}

set swapped [swap_threshold $standard_cells SL L]
evaluate lvt $instances
swap_threshold $swapped L R
evaluate rvt $instances
puts "power_breakdown: [llength $swapped] SLVT cells swapped"

# Setup slack at SS of every standard cell as signed off, the worst of its
# pins, in the mode that the check's clocks session wrote. It comes after the
# evaluations, since a clock takes the place of a pin's annotated activity.
# A RAM's read and a hardened lane's outputs are combinational arcs from a
# clock pin, which the timer would carry on into the logic as a clock. Those
# arcs are disabled, so paths from a macro's outputs go untimed here.
if {$corner eq "SS"} {
  swap_threshold $swapped R SL
  if {[catch {read_sdc $mode_sdc} message]} {
    cannot_run $message
  }
  set macro_cells {}
  foreach name [array names facts] {
    lassign $facts($name) cell kind
    if {$kind eq "macro" && $cell ni $macro_cells} {
      lappend macro_cells $cell
    }
  }
  set disabled 0
  foreach cell $macro_cells {
    set library_cell [lindex [get_lib_cells */$cell] 0]
    foreach arc_set [$library_cell timing_arc_sets] {
      set from [$arc_set from]
      if {[$arc_set role] eq "combinational" && [get_property $from is_clock]} {
        set_disable_timing -from [$from bus_name] -to [[$arc_set to] bus_name] $library_cell
        incr disabled
      }
    }
  }
  puts "power_breakdown: $disabled clock arcs of macros disabled"
  foreach inst $standard_cells {
    set worst ""
    foreach pin [get_pins -quiet -of_objects $inst] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      set setup_slack([plain_name $inst]) $worst
    }
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc flag {array_name name} {
  upvar #0 $array_name array
  return [expr {[info exists array($name)] ? 1 : 0}]
}

proc listed {array_name name} {
  upvar #0 $array_name array
  if {[info exists array($name)] && [llength $array($name)]} {
    return [join $array($name) " "]
  }
  return -
}

set table [open $table_file w]
puts $table "# power_breakdown corner $corner"
puts $table "# signoff_out $::env(SIGNOFF_OUT)"
foreach library $libraries {
  puts $table "# library $library"
}
set columns {instance cell kind area_um2 register clock_network port_buffer}
foreach label $evaluations {
  lappend columns ${label}_internal_w ${label}_switching_w ${label}_leakage_w
}
lappend columns clock_density clock_pin_ff output_density setup_slack_ns loads drivers
puts $table [join $columns \t]

foreach name [lsort [array names facts]] {
  lassign $facts($name) cell kind area
  set row [list $name $cell $kind [format %.6f $area] [flag register $name] [flag clock_network $name] \
             [flag port_buffer $name]]
  foreach label $evaluations {
    if {[info exists power($label,$name)]} {
      lappend row {*}$power($label,$name)
    } else {
      lappend row - - -
    }
  }
  if {[info exists register_facts($name)]} {
    lappend row {*}$register_facts($name)
  } else {
    lappend row - - -
  }
  lappend row [expr {[info exists setup_slack($name)] ? $setup_slack($name) : "-"}]
  lappend row [listed loads $name] [listed drivers $name]
  puts $table [join $row \t]
}
close $table
puts "power_breakdown: $corner table of [array size facts] instances in $table_file"
