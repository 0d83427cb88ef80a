# ==============================================================================
# port_slacks.tcl  Port slacks of the flat top by pin group
# ==============================================================================

# Inputs come from the environment, since sta takes no script arguments
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts stderr "port_slacks: cannot run: $message"
  exit 2
}

set corner [setting CORNER ""]
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  cannot_run "CORNER must be slow or fast, not '$corner'"
}
set code [dict get $corner_codes $corner]
set mode [setting MODE func]
if {$mode ni {func shift}} {
  cannot_run "MODE must be func or shift, not '$mode'"
}

set top       [setting TOP dtx_top]
set netlists  [setting NETLISTS "build/dtx_lane/final/dtx_lane.v build/$top/final/$top.v"]
set spef      [setting SPEF build/$top/final/$top.spef]
set lane_spef [setting LANE_SPEF build/dtx_lane/final/dtx_lane.spef]
set lanes     [setting LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set sdc       [setting SDC constraints/$top.flat.$mode.sdc]
set kit_lib   [setting KIT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set reports   [setting REPORT_DIR build/port_slacks]
set commit    [setting COMMIT "not recorded"]

set session    ${mode}_$corner
set work       $reports/$session
set table_file $reports/${top}_port_slacks_$session.csv

# ==============================================================================
# Design at this corner
# ==============================================================================

set versions {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set libraries {}
foreach vt {RVT LVT SLVT} {
  dict for {group version} $versions {
    set matches [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${vt}_${code}_nldm_$version.lib*]
    if {[llength $matches] != 1} {
      cannot_run "no single $group $vt $code library of version $version in $kit_lib"
    }
    lappend libraries {*}$matches
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
  lappend libraries $kit_lib/$macro.lib
}

foreach file [concat $netlists $spef $lane_spef $sdc $libraries] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

# Every session joins its own copy, so that sessions can run side by side
file mkdir $work
set joined_spef $work/[file rootname [file tail $spef]].joined.spef
set inner_spef  $work/[file rootname [file tail $lane_spef]].inner.spef
source [file join [file dirname [info script]] spef_join.tcl]
if {[catch join_boundary_nets message]} {
  cannot_run "joining the nets across the lane boundary: $message"
}

# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read, so the parasitics and the built tree come first.
suppress_msg 1212
sta::set_thread_count [setting THREADS 1]
if {[catch {
  foreach file $libraries {
    read_liberty $file
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top

  foreach lane $lanes {
    read_spef -path $lane $inner_spef
  }
  read_spef $joined_spef

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
} message]} {
  cannot_run $message
}

# Nets with loads but no parasitics would give early arrivals
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set driver 0
foreach line [split $text \n] {
  if {$driver && [string match "  *" $line]} {
    incr unannotated
  }
  set driver [regexp {^ \S} $line]
}
if {$unannotated} {
  cannot_run "$unannotated nets have no parasitics"
}

# ==============================================================================
# Port constraints as the timer holds them
# ==============================================================================
# The constraints build their budgets with procs and reference pins, so they
# are read back from the timer's own SDC rather than from the source files.
# Only the commands below matter here, and the rest of the file is skipped.

set written_sdc $work/written.sdc
write_sdc -no_timestamp $written_sdc

set reader [interp create -safe]
foreach {command kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_nets net} {
  $reader alias $command apply {{kind args} {
    return [lmap name [lindex $args end] {string cat $kind: $name}]
  }} $kind
}
$reader eval {
  proc unknown {args} {}
  proc port_names {objects} {
    set names {}
    foreach object [concat {*}$objects] {
      if {[string match port:* $object]} {
        lappend names [string range $object 5 end]
      }
    }
    return $names
  }
  proc option {arguments name} {
    set index [lsearch -exact $arguments $name]
    return [expr {$index < 0 ? "" : [lindex $arguments $index+1]}]
  }
  proc set_input_delay {args} {
    port_delay input $args
  }
  proc set_output_delay {args} {
    port_delay output $args
  }
  proc port_delay {direction arguments} {
    set clock [string range [lindex [option $arguments -clock] 0] 6 end]
    set sides [expr {"-max" in $arguments ? "max" : "-min" in $arguments ? "min" : "max min"}]
    foreach port [port_names [lindex $arguments end]] {
      foreach side $sides {
        reported delay $direction $port $side $clock [lindex $arguments 0]
      }
    }
  }
  proc set_max_delay {args} {
    if {[option $args -to] eq "" && [option $args -through] eq ""} {
      foreach port [port_names [option $args -from]] {
        reported max_delay $port [lindex $args end]
      }
    }
  }
  proc set_false_path {args} {
    set sides [expr {"-setup" in $args ? "max" : "-hold" in $args ? "min" : "max min"}]
    if {[option $args -to] eq "" && [option $args -through] eq ""} {
      foreach port [port_names [option $args -from]] {
        foreach side $sides {
          reported false_path $port $side
        }
      }
    }
  }
  proc set_case_analysis {value objects} {
    foreach port [port_names $objects] {
      reported constant $port $value
    }
  }
}

set budgets [dict create]
$reader alias reported apply {{kind args} {
  global budgets
  switch -- $kind {
    delay {
      lassign $args direction port side clock value
      if {[dict exists $budgets $port clock] && [dict get $budgets $port clock] ne $clock} {
        error "$port has budgets on [dict get $budgets $port clock] and $clock"
      }
      dict set budgets $port direction $direction
      dict set budgets $port clock $clock
      dict set budgets $port $side [format %.1f $value]
    }
    max_delay {
      lassign $args port value
      dict set budgets $port max_delay [format %.1f $value]
    }
    false_path {
      lassign $args port side
      dict set budgets $port false_$side 1
    }
    constant {
      lassign $args port value
      dict set budgets $port constant $value
    }
  }
}}

set channel [open $written_sdc]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
  cannot_run "reading back $written_sdc: $message"
}
interp delete $reader

# ==============================================================================
# Pin groups
# ==============================================================================
# Scan ports are grouped by the clock of their budget, so a chain end that the
# constraints move to another clock moves with it.

set groups {
  bbin0  {bbin0_*}
  bbin1  {bbin1_*}
  bbin2  {bbin2_*}
  bbin3  {bbin3_*}
  fbin   {fbin_*}
  apb    {apb_* pclk}
  dac0   {dac0_* lclk0}
  dac1   {dac1_* lclk1}
  dac2   {dac2_* lclk2}
  dac3   {dac3_* lclk3}
  scan   {scan_in* scan_out*}
  test   {scan_en test_mode}
  resets {presetn bbrst_n lrst*_n}
  bbclk  {bbclk}
}

set clock_ports {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
  }
}

set ports [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]]
if {![llength $ports]} {
  cannot_run "$top has no ports"
}
set members [dict create]
foreach port $ports {
  set found {}
  dict for {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $group
        break
      }
    }
  }
  if {[llength $found] != 1} {
    cannot_run "port $port falls in [llength $found] pin groups ([join $found {, }]), not one"
  }
  set group [lindex $found 0]
  if {$group eq "scan"} {
    if {![dict exists $budgets $port clock]} {
      cannot_run "scan port $port has no budget, so it has no shift clock"
    }
    set group scan_[dict get $budgets $port clock]
  }
  dict lappend members $group $port
}
dict for {group patterns} $groups {
  if {$group ne "scan" && ![dict exists $members $group]} {
    cannot_run "no port of $top falls in pin group $group"
  }
}

# ==============================================================================
# Worst path of every port
# ==============================================================================
# Setup is taken at the slow corner and hold at the fast one. An input is timed
# to its first registers and an output from its last. A port without a timed
# path must be a clock, a constant of this mode, an input that drives nothing
# (APB address bits 1:0 and write data bits 31:16) or cut by a false path, and
# any other port without one stops the run.

set picoseconds [sta::time_sta_ui 1e-12]
proc ps {time} {
  global picoseconds
  return [expr {[sta::time_sta_ui $time] / $picoseconds}]
}

set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set table_fields {corner mode check group direction port clock budget_max budget_min max_delay
                  status slack register}
set rows {}

foreach group [lsort -dictionary [dict keys $members]] {
  foreach port [dict get $members $group] {
    set direction [get_property [get_ports $port] direction]
    set row [dict create corner $corner mode $mode check $check group $group direction $direction \
               port $port clock {} budget_max {} budget_min {} max_delay {} status {} slack {} register {}]
    foreach field {clock max min max_delay} {
      set column [expr {$field in {max min} ? "budget_$field" : $field}]
      if {[dict exists $budgets $port $field]} {
        dict set row $column [dict get $budgets $port $field]
      }
    }

    if {$port in $clock_ports} {
      dict set row status clock
      lappend rows $row
      continue
    }
    if {[dict exists $budgets $port constant]} {
      dict set row status constant_[dict get $budgets $port constant]
      lappend rows $row
      continue
    }

    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set path_ends [find_timing_paths -path_delay $delay $side [get_ports $port] \
                     -group_path_count 1 -endpoint_path_count 1 -unconstrained]
    set worst {}
    set unconstrained 0
    foreach path_end $path_ends {
      if {[$path_end is_unconstrained]} {
        incr unconstrained
      } elseif {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }

    if {$worst eq ""} {
      if {[dict exists $budgets $port false_$delay]} {
        dict set row status false_path
        lappend rows $row
        continue
      }
      set net [get_nets -quiet $port]
      set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
      if {$direction eq "input" && ![llength $loads]} {
        dict set row status unloaded
        lappend rows $row
        continue
      }
      set reason [expr {$unconstrained ? "only unconstrained paths" : "no path"}]
      cannot_run "$port has $reason for $check in $mode mode"
    }

    if {$direction eq "input"} {
      set register [get_full_name [$worst pin]]
    } else {
      set register [get_full_name [[[$worst path] start_path] pin]]
    }
    dict set row status timed
    dict set row slack [format %.1f [ps [$worst slack]]]
    dict set row register $register
    lappend rows $row
  }
}

# ==============================================================================
# Table
# ==============================================================================

set channel [open $table_file w]
puts $channel "# Generated by scripts/port_slacks.tcl, $mode mode at the $corner corner ($code), $check.\
  Times in ps. Commit: $commit"
puts $channel [join $table_fields ,]
foreach row $rows {
  puts $channel [join [lmap field $table_fields {dict get $row $field}] ,]
}
close $channel

# ==============================================================================
# Summary
# ==============================================================================

set statuses [dict create]
foreach row $rows {
  dict incr statuses [dict get $row status]
}
puts "port_slacks: $mode mode, $corner corner, $check, [llength $rows] ports in [dict size $members] groups"
dict for {status count} $statuses {
  puts [format "port_slacks: %-12s %4d ports" $status $count]
}
foreach group [lsort -dictionary [dict keys $members]] {
  set worst {}
  foreach row $rows {
    if {[dict get $row group] eq $group && [dict get $row status] eq "timed"} {
      if {$worst eq "" || [dict get $row slack] < [dict get $worst slack]} {
        set worst $row
      }
    }
  }
  if {$worst ne ""} {
    puts [format "port_slacks: %-12s worst %s slack %8.1f ps at %s" $group $check \
            [dict get $worst slack] [dict get $worst port]]
  }
}
puts "port_slacks: wrote $table_file"
