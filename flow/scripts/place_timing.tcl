# ==============================================================================
# place_timing.tcl  Placed timing by clock, with the slowest paths
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_place_timing.rpt
set report [open $report_file w]

# Slacks in the library's time unit, worst first
proc slacks {args} {
  set values {}
  foreach path [find_timing_paths {*}$args -group_path_count 1000000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    lappend values [get_property $path slack]
  }
  return $values
}

proc summary {values} {
  if {[llength $values] == 0} {
    return [list - - 0]
  }
  set total 0.0
  set failing 0
  foreach value $values {
    if {$value < 0} {
      set total [expr {$total + $value}]
      incr failing
    }
  }
  return [list [format %.1f [lindex $values 0]] [format %.1f $total] $failing]
}

# ------------------------------------------------------------------------------
# Slack by capturing clock
# ------------------------------------------------------------------------------

puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" \
  clock setup_wns setup_tns failing hold_wns hold_tns failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set setup [summary [slacks -path_delay max -to [get_clocks $clock] -corner slow]]
  set hold  [summary [slacks -path_delay min -to [get_clocks $clock] -corner fast]]
  puts $report [format "%-12s %10s %10s %8s %10s %10s %8s" $clock {*}$setup {*}$hold]
}
puts $report "\nTimes in ps. Setup at the slow corner, hold at the fast one, on placement\
  parasitics and the constraints' ideal clock latencies."

# ------------------------------------------------------------------------------
# Slowest paths
# ------------------------------------------------------------------------------

puts $report "\nSlowest endpoints\n"
close $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report_file

if {[info exists ::env(PLACE_REPORT_HOOK)]} {
  source $::env(PLACE_REPORT_HOOK)
}
puts "place_timing: [file tail $report_file] written"
