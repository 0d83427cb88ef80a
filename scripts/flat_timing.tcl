# ==============================================================================
# flat_timing.tcl  Setup and hold across the hierarchy, both modes
# ==============================================================================

# Inputs come from the environment, since sta takes no script arguments
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts stderr "flat_timing: cannot run: $message"
  puts "FIGURE flat_timing - ps limit 0 FAIL"
  exit 2
}

set top        [setting TOP dtx_top]
set netlists   [setting NETLISTS "build/dtx_lane/final/dtx_lane.v build/$top/final/$top.v"]
set spef       [setting SPEF build/$top/final/$top.spef]
set lane_spef  [setting LANE_SPEF build/dtx_lane/final/dtx_lane.spef]
set parasitics(SS) [list $spef $lane_spef]
set parasitics(FF) [list [setting SPEF_FF $spef] [setting LANE_SPEF_FF $lane_spef]]
set lanes      [setting LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set sdc(func)  [setting SDC_FUNC constraints/$top.func.sdc]
set sdc(shift) [setting SDC_SHIFT constraints/$top.shift.sdc]
set kit_lib    [setting KIT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set reports    [setting REPORT_DIR build/flat]
set session    [setting FLAT_SESSION ""]

# ==============================================================================
# Parasitics across the lane boundary
# ==============================================================================
# A fast corner with parasitics of its own gets joined copies of its own
proc joined_files {corner} {
  global parasitics reports
  lassign $parasitics($corner) top_file lane_file
  set tag [expr {$corner eq "FF" && $parasitics(FF) ne $parasitics(SS) ? ".ff" : ""}]
  return [list $reports/[file rootname [file tail $top_file]]$tag.joined.spef \
               $reports/[file rootname [file tail $lane_file]]$tag.inner.spef]
}

source [file join [file dirname [info script]] spef_join.tcl]

# ==============================================================================
# Sessions
# ==============================================================================
# Each mode and corner is timed in a session of its own. With several corners
# loaded, a divided clock takes the slow corner's latency up to its gate at the
# fast corner as well, which shows hold misses that are not there.

if {$session eq ""} {
  foreach file [concat $parasitics(SS) $parasitics(FF)] {
    if {![file readable $file]} {
      cannot_run "no file $file"
    }
  }
  file mkdir $reports
  foreach corner {SS FF} {
    if {$corner eq "FF" && $parasitics(FF) eq $parasitics(SS)} {
      continue
    }
    lassign $parasitics($corner) spef lane_spef
    lassign [joined_files $corner] joined_spef inner_spef
    if {[catch join_boundary_nets message]} {
      cannot_run "joining the nets across the lane boundary: $message"
    }
  }
  set at_once [setting FLAT_JOBS 3]
  set pending {{func SS} {func FF} {shift SS} {shift FF}}
  set running 0

  proc collect {channel name} {
    global running status log
    puts -nonewline $log($name) [read $channel]
    if {![eof $channel]} {
      return
    }
    fconfigure $channel -blocking 1
    set status($name) 0
    if {[catch {close $channel} message options]} {
      set code [dict get $options -errorcode]
      set status($name) [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : 2}]
    }
    close $log($name)
    incr running -1
  }

  set order {}
  while {[llength $pending] || $running} {
    while {[llength $pending] && $running < $at_once} {
      set pending [lassign $pending next]
      set name [string tolower [join $next _]]
      lappend order $name
      set ::env(FLAT_SESSION) $next
      set log($name) [open $reports/$name.log w]
      set channel [open "|[list [info nameofexecutable] -no_init -exit [info script] 2>@1]" r]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list collect $channel $name]
      incr running
    }
    vwait running
  }

  set failed 0
  foreach name $order {
    set channel [open $reports/$name.log]
    set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^(FIGURE|flat_timing:) }]
    close $channel
    puts [join $lines \n]
    if {$status($name) > 1 || ![llength [lsearch -all $lines "FIGURE *"]]} {
      puts "flat_timing: session $name did not finish, see $reports/$name.log"
      set failed 2
    } elseif {$status($name) && !$failed} {
      set failed 1
    }
  }
  exit $failed
}

# ==============================================================================
# One mode at one corner
# ==============================================================================

lassign $session mode corner
set name ${mode}_[string tolower $corner]
lassign [joined_files $corner] joined_spef inner_spef

# Cells of this corner in the versions that the platform names, and the macros
# with their one typical view
set versions {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set libraries {}
foreach vt {RVT LVT SLVT} {
  dict for {group version} $versions {
    set matches [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version.lib*]
    if {[llength $matches] != 1} {
      cannot_run "no single $group $vt $corner library of version $version in $kit_lib"
    }
    lappend libraries {*}$matches
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
  lappend libraries $kit_lib/$macro.lib
}
set libraries [setting LIBERTY_$corner $libraries]

foreach file [concat $netlists $joined_spef $inner_spef $sdc($mode) $libraries] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

# ------------------------------------------------------------------------------
# Design, parasitics, then constraints
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read: the parasitics and a built tree must be in place by
# then, or the port checks count from an ideal clock edge at 0.

suppress_msg 1212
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
  read_sdc $sdc($mode)
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1
} message]} {
  cannot_run $message
}

foreach lane [expr {$mode eq "func" ? $lanes : {}}] {
  set generated 0
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated] && [string match $lane/* [get_full_name [lindex [get_property $clock sources] 0]]]} {
      set generated 1
    }
  }
  if {!$generated} {
    puts "flat_timing: no clock is defined inside $lane, so its divided trees are timed at the lclk period"
  }
}

# ------------------------------------------------------------------------------
# Registers and nets left out
# ------------------------------------------------------------------------------
# A clock that reaches a register only on its inactive edge leaves it untimed
# without a warning, so such registers are counted.

set untimed 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {![info exists trigger($master)]} {
    set trigger($master) rise
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq "Reg Clk to Q"} {
        set trigger($master) [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
  }
  set time [get_property $pin arrival_max_$trigger($master)]
  if {![string is double -strict $time] || $time < -1e30} {
    incr untimed
  }
}

# Nets with loads but no parasitics. A full adder's unused carry output has no
# load and is not counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set driver 0
foreach line [split $text \n] {
  if {$driver && [string match "  *" $line]} {
    incr unannotated
  }
  set driver [regexp {^ \S} $line]
}

set lines {}
foreach {figure value} [list untimed_registers $untimed unannotated_nets $unannotated] {
  lappend lines [format "FIGURE %s_%s %d limit 0 %s" $figure $name $value [expr {$value ? "FAIL" : "PASS"}]]
}
set failed [expr {$untimed + $unannotated > 0}]

# ------------------------------------------------------------------------------
# Slack by capture clock
# ------------------------------------------------------------------------------

set picoseconds [sta::time_sta_ui 1e-12]

proc clock_name {path_end} {
  set clock [$path_end target_clk]
  return [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
}

proc slack_by_clock {delay} {
  global picoseconds
  set worst [dict create]
  set total [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [clock_name $path_end]
    set slack [expr {[sta::time_sta_ui [$path_end slack]] / $picoseconds}]
    if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
      dict set worst $clock $slack
    }
    dict set total $clock 0.0
  }
  foreach path_end [find_timing_paths -path_delay $delay -slack_max 0 \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [clock_name $path_end]
    set slack [expr {[sta::time_sta_ui [$path_end slack]] / $picoseconds}]
    if {$slack < 0} {
      dict set total $clock [expr {[dict get $total $clock] + $slack}]
    }
  }
  return [list $worst $total]
}

set checks [expr {$corner eq "SS" ? {max setup min hold} : {min hold}}]
set report [open $reports/$name.rpt w]
foreach {delay check} $checks {
  if {[catch {slack_by_clock $delay} result]} {
    cannot_run "$name $check: $result"
  }
  lassign $result worst total
  if {[dict size $worst] == 0} {
    cannot_run "no timed path in $name for $check"
  }

  foreach clock [lsort [dict keys $worst]] {
    foreach kind {wns tns} figures [list $worst $total] {
      set value [dict get $figures $clock]
      set verdict [expr {$value < 0 ? "FAIL" : "PASS"}]
      if {$verdict eq "FAIL"} {
        set failed 1
      }
      lappend lines [format "FIGURE %s_%s_%s_%s %.1f ps limit 0 %s" $kind $check $name $clock $value $verdict]
    }

    # Failing paths of this clock for the layout
    if {[dict get $worst $clock] < 0 && $clock ne "unclocked"} {
      set to [get_clocks $clock]
      with_output_to_variable text [list report_checks -path_delay $delay -to $to -slack_max 0 \
                                      -group_path_count 50 -endpoint_path_count 1 -format end]
      puts $report $text
      with_output_to_variable text [list report_checks -path_delay $delay -to $to -slack_max 0 \
                                      -group_path_count 3 -endpoint_path_count 1 \
                                      -fields {slew cap input_pins} -format full_clock_expanded -digits 1]
      puts $report $text
    }
  }
}
close $report

puts [join $lines \n]
exit $failed
