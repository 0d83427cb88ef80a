# ==============================================================================
# dac_paths.tcl  RF-DAC paths of the flat top, split at the lanes
# ==============================================================================

# Inputs come from the environment, since sta takes no script arguments
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts stderr "dac_paths: cannot run: $message"
  puts "FIGURE dac_paths - ps limit 0 FAIL"
  exit 2
}

set corner [setting CORNER SS]
if {$corner ni {SS FF}} {
  cannot_run "CORNER must be SS or FF, not '$corner'"
}
set top       [setting TOP dtx_top]
set netlists  [setting NETLISTS "build/dtx_lane/final/dtx_lane.v build/$top/final/$top.v"]
set spef      [setting SPEF build/$top/final/$top.spef]
set lane_spef [setting LANE_SPEF build/dtx_lane/final/dtx_lane.spef]
set lanes     [setting LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set sdc       [setting SDC constraints/$top.flat.func.sdc]
set kit_lib   [setting KIT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set reports   [setting REPORT_DIR build/dac_paths]/[string tolower $corner]

# ------------------------------------------------------------------------------
# Design at this corner
# ------------------------------------------------------------------------------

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
foreach file [concat $netlists $spef $lane_spef $sdc $libraries] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

file mkdir $reports
set joined_spef $reports/[file rootname [file tail $spef]].joined.spef
set inner_spef  $reports/[file rootname [file tail $lane_spef]].inner.spef
source [file join [file dirname [info script]] spef_join.tcl]
if {[catch join_boundary_nets message]} {
  cannot_run "joining the nets across the lane boundary: $message"
}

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
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
} message]} {
  cannot_run $message
}

# ------------------------------------------------------------------------------
# Worst path of each lane
# ------------------------------------------------------------------------------
# The arrival of the path's first pin inside the lane ends the top's lclk
# feed, and that of its last pin inside the lane starts the top's output
# buffers and wire. The wire from the lane's output driver to the top's first
# load is timed on that load, so it counts as the top's.

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set report [open $reports/dac_paths.rpt w]
set failed 0
foreach lane $lanes {
  if {![regexp {(\d+)$} $lane -> index]} {
    cannot_run "lane instance $lane has no index"
  }
  set ports [get_ports -quiet dac${index}_*]
  if {[llength $ports] == 0} {
    cannot_run "no dac${index} outputs"
  }
  with_output_to_variable text [list report_checks -path_delay $delay -to $ports \
                                  -format full_clock_expanded -fields {input_pins} -digits 1]
  puts $report $text

  set first ""
  set last  ""
  set end   ""
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> step time pin] && $end eq ""} {
      if {[string match $lane/* $pin]} {
        if {$first eq ""} {
          set first $time
        }
        set last $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && $end eq ""} {
      set end $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      set slack $value
    }
  }
  if {$first eq "" || $end eq "" || $slack eq ""} {
    cannot_run "the $check path of dac$index could not be read"
  }
  set top_part [expr {$first + $end - $last}]
  puts [format "dac_paths: %s %s dac%d slack %.1f feed %.1f lane %.1f output %.1f top %.1f ps" \
          $corner $check $index $slack $first [expr {$last - $first}] [expr {$end - $last}] $top_part]
  set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "FIGURE dac%d_%s_slack_%s %.1f ps limit 0 %s" $index $check [string tolower $corner] $slack $verdict]
}
close $report
exit $failed
