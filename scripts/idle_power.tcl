# ==============================================================================
# idle_power.tcl  Standard-cell power of one activity at typical
# ==============================================================================

# Inputs come from the environment, since openroad takes no script arguments
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts stderr "idle_power: cannot run: $message"
  exit 2
}

set top      [setting TOP dtx_lane]
set netlists [setting NETLISTS build/$top/final/$top.v]
set spef     [setting SPEF build/$top/final/$top.spef]
set sdc      [setting SDC constraints/$top.func.sdc]
set saif     [setting SAIF ""]
set lclk_ns  [setting LCLK_NS 0.678168]
set scope    [setting SCOPE ${top}_tb/dut]
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set liberty {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend liberty {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
  lappend liberty $platform/lib/NLDM/$macro.lib
}

# A run on a netlist without parasitics must say so with SPEF=none
set inputs [concat $lefs $liberty $netlists $sdc $saif]
if {$spef ne "none"} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

# ------------------------------------------------------------------------------
# Design and activity
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach file $liberty {
    read_liberty $file
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
  if {$spef ne "none"} {
    read_spef $spef
  }
  read_sdc $sdc
  read_saif -scope $scope $saif
} message]} {
  cannot_run $message
}

# The constraints' LO clocks must run at the bench's period, within 1 ps
set lo_clocks [get_clocks -quiet {lclk lclk0 lclk1 lclk2 lclk3}]
if {[llength $lo_clocks] == 0} {
  cannot_run "no lclk clock in $sdc"
}
foreach clock $lo_clocks {
  set period [expr {[get_property $clock period] / [sta::time_sta_ui 1e-9]}]
  if {abs($period - $lclk_ns) > 0.001} {
    cannot_run [format "%s has a period of %.6f ns in %s, the bench ran at %s ns" \
                  [get_name $clock] $period $sdc $lclk_ns]
  }
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

with_output_to_variable report {report_power -format json}
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp "\"$group\":\\s*\{\[^\}\]*\"total\":\\s*(\[-+0-9.eE\]+)" $report -> watts]} {
    cannot_run "no $group total in the power report"
  }
  dict set groups $group $watts
}
set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
puts $report
puts [format "idle_power: standard_cells %.6e macros %.6e total %.6e W" \
        $cells [dict get $groups Macro] [dict get $groups Total]]
