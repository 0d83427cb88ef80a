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

set top       [setting TOP dtx_top]
set netlists  [setting NETLISTS "build/dtx_lane/final/dtx_lane.v build/$top/final/$top.v"]
set spef      [setting SPEF build/$top/final/$top.spef]
set lane_spef [setting LANE_SPEF build/dtx_lane/final/dtx_lane.spef]
set lanes     [setting LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set sdc_func  [setting SDC_FUNC constraints/$top.func.sdc]
set sdc_shift [setting SDC_SHIFT constraints/$top.shift.sdc]
set kit_lib   [setting KIT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]

# Cells at each corner, and macros with their one typical view at both
foreach corner {SS FF} {
  set libraries($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend libraries($corner) {*}[glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
    lappend libraries($corner) $kit_lib/$macro.lib
  }
  set libraries($corner) [setting LIBERTY_$corner $libraries($corner)]
}

foreach file [concat $netlists $spef $lane_spef $sdc_func $sdc_shift $libraries(SS) $libraries(FF)] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

# ------------------------------------------------------------------------------
# Design, parasitics and modes
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {
  foreach file [concat $libraries(SS) $libraries(FF)] {
    read_liberty $file
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top

  foreach lane $lanes {
    read_spef -name extracted -path $lane $lane_spef
  }
  read_spef -name extracted $spef

  read_sdc -mode func $sdc_func
  read_sdc -mode shift $sdc_shift
  foreach mode {func shift} {
    define_scene ${mode}_ss -mode $mode -liberty $libraries(SS) -spef extracted
    define_scene ${mode}_ff -mode $mode -liberty $libraries(FF) -spef extracted
  }
} message]} {
  cannot_run $message
}

# ------------------------------------------------------------------------------
# Slack by capture clock
# ------------------------------------------------------------------------------

set picoseconds [sta::time_sta_ui 1e-12]
set failed 0
set lines  {}

proc slack_by_clock {scene delay} {
  global picoseconds
  set worst [dict create]
  set total [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [expr {[sta::time_sta_ui [$path_end slack]] / $picoseconds}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
    dict set total $name 0.0
  }
  foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [$path_end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    set slack [expr {[sta::time_sta_ui [$path_end slack]] / $picoseconds}]
    if {$slack < 0} {
      dict set total $name [expr {[dict get $total $name] + $slack}]
    }
  }
  return [list $worst $total]
}

# set_mode and set_scene leave the command mode as it was after define_scene,
# so the scene is set through the command that they stand on
foreach mode {func shift} {
  sta::set_cmd_scene ${mode}_ss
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

  foreach {scene delay check} [list ${mode}_ss max setup ${mode}_ss min hold ${mode}_ff min hold] {
    if {[catch {slack_by_clock $scene $delay} result]} {
      cannot_run "$scene $check: $result"
    }
    lassign $result worst total
    if {[dict size $worst] == 0} {
      cannot_run "no timed path in $scene for $check"
    }
    foreach clock [lsort [dict keys $worst]] {
      foreach kind {wns tns} figures [list $worst $total] {
        set value [dict get $figures $clock]
        set verdict [expr {$value < 0 ? "FAIL" : "PASS"}]
        if {$verdict eq "FAIL"} {
          set failed 1
        }
        lappend lines [format "FIGURE %s_%s_%s_%s %.1f ps limit 0 %s" $kind $check $scene $clock $value $verdict]
      }
    }
  }
}

puts [join $lines \n]
exit $failed
