# ==============================================================================
# clock_tree.tcl  Clock skew and insertion delay at the slow corner
# ==============================================================================

# Inputs come from the environment, since sta and openroad take no script
# arguments. LEVEL dtx_top makes a flat run through the lanes' netlists.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level     [setting LEVEL dtx_lane]
set flat      [expr {$level eq "dtx_top"}]
set lanes     [setting LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set kit_lib   [setting KIT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]

set skew_limit_lane  [setting SKEW_LIMIT_LANE 60]
set skew_limit_bbclk [setting SKEW_LIMIT_BBCLK 120]
set insertion_limit  [setting INSERTION_LIMIT 650]
set divided_limit    [setting INSERTION_LIMIT_DIVIDED 765]

set figures {}
set failed  0

proc figure {name value limit} {
  global figures failed
  if {$value eq "-"} {
    set verdict FAIL
  } else {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    set value [format %.1f $value]
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  lappend figures "FIGURE $name $value ps limit $limit $verdict"
}

proc cannot_run {message} {
  puts stderr "clock_tree: cannot run: $message"
  puts "FIGURE clock_tree - ps limit - FAIL"
  exit 2
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# The flat run takes the flat constraints, which define each lane's divided
# clocks, so that every tree gets its own figure as in the lane alone.
if {$flat} {
  set netlists [setting NETLISTS "build/dtx_lane/final/dtx_lane.v build/dtx_top/final/dtx_top.v"]
  set macros   {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64}
  set sdc      [setting SDC constraints/$level.flat.func.sdc]
} else {
  set netlists [setting NETLISTS "build/$level/final/$level.v"]
  set macros   {fakeregfile_128x64}
  set sdc      [setting SDC constraints/$level.func.sdc]
}
set top       [setting TOP $level]
set spef      [setting SPEF build/$level/final/$level.spef]
set lane_spef [setting LANE_SPEF build/dtx_lane/final/dtx_lane.spef]
set database  [setting ODB ""]

set liberty [setting LIBERTY ""]
if {$liberty eq ""} {
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      lappend liberty {*}[glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
  }
  foreach macro $macros {
    lappend liberty $kit_lib/$macro.lib
  }
}

set inputs [concat $liberty $sdc $spef]
if {$database ne ""} {
  lappend inputs $database
} else {
  lappend inputs {*}$netlists
}
if {$flat} {
  lappend inputs $lane_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

# The timer annotates neither part of a net that crosses a lane's pin, so the
# lane's lclk and bbclk feeds from its pins to its root buffers would be timed
# without their wire. They are joined into one net each, as in flat timing.
if {$flat} {
  set reports [setting REPORT_DIR build/clock_tree]
  file mkdir $reports
  set joined_spef $reports/[file rootname [file tail $spef]].joined.spef
  set inner_spef  $reports/[file rootname [file tail $lane_spef]].inner.spef
  source [file join [file dirname [info script]] spef_join.tcl]
  if {[catch join_boundary_nets message]} {
    cannot_run "joining the nets across the lane boundary: $message"
  }
}

set ::clock_tree_built 1
if {[catch {
  foreach file $liberty {
    read_liberty $file
  }
  if {$database ne ""} {
    read_db $database
  } else {
    foreach netlist $netlists {
      read_verilog $netlist
    }
    link_design $top
  }
  if {$flat} {
    foreach lane $lanes {
      read_spef -path $lane $inner_spef
    }
    read_spef $joined_spef
  } else {
    read_spef $spef
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  cannot_run $message
}

# ------------------------------------------------------------------------------
# Register clock pins
# ------------------------------------------------------------------------------

# Latest arrival of each register's active edge, measured from its clock's
# port. A pin reached by a clock and by one generated from it belongs to the
# generated one. Macros and clock gates are no sinks of the tree.
set picoseconds [sta::time_sta_ui 1e-12]

proc is_sink {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_lib_cells -of_objects $cell]
  if {[get_property $cell is_macro] || [get_property $master is_memory]} {
    return 0
  }
  return [expr {![string match ICG* [get_name $master]]}]
}

set owner   [dict create]
set arrival [dict create]
set ordered [lsort -command {apply {{a b} {
  expr {[get_property $a is_generated] - [get_property $b is_generated]}
}}} [all_clocks]]
foreach clock $ordered {
  set name [get_name $clock]
  lassign [lmap time [$clock waveform] {sta::time_sta_ui $time}] rise fall
  foreach edge {rise fall} offset [list $rise $fall] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
      if {![is_sink $pin]} {
        continue
      }
      set time [get_property $pin arrival_max_$edge]
      if {![string is double -strict $time]} {
        cannot_run "no $edge arrival of $name at [get_full_name $pin] ($time)"
      }
      set key [get_full_name $pin]
      dict set owner $key $name
      dict set arrival $key [expr {($time - $offset) / $picoseconds}]
    }
  }
}
if {[dict size $owner] == 0} {
  cannot_run "no register clock pin found"
}

proc pins_of {clocks {prefix ""}} {
  global owner
  set pins {}
  dict for {pin clock} $owner {
    if {$clock in $clocks && [string match "$prefix*" $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc spread {pins} {
  global arrival
  if {[llength $pins] == 0} {
    return -
  }
  set times [lmap pin $pins {dict get $arrival $pin}]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc latest {pins} {
  global arrival
  if {[llength $pins] == 0} {
    return -
  }
  return [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrival $pin}]]
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

if {$flat} {
  foreach lane $lanes {
    set index [string index $lane end]
    set family [list lclk$index]
    foreach clock [all_clocks] {
      if {[get_property $clock is_generated] && [string match $lane/* [get_full_name [lindex [get_property $clock sources] 0]]]} {
        lappend family [get_name $clock]
      }
    }
    figure clock_skew_lclk_trees_$lane [spread [pins_of $family $lane/]] $skew_limit_lane
    foreach clock $family {
      set limit [expr {$clock eq "lclk$index" ? $insertion_limit : $divided_limit}]
      figure insertion_$clock [latest [pins_of [list $clock] $lane/]] $limit
    }
  }
} else {
  set family {lclk lclk_div2 lclk_div4}
  figure clock_skew_lclk_trees [spread [pins_of $family]] $skew_limit_lane
  figure insertion_lclk [latest [pins_of lclk]] $insertion_limit
  figure insertion_lclk_div2 [latest [pins_of lclk_div2]] $divided_limit
  figure insertion_lclk_div4 [latest [pins_of lclk_div4]] $divided_limit
}
figure clock_skew_bbclk [spread [pins_of bbclk]] $skew_limit_bbclk
figure insertion_bbclk [latest [pins_of bbclk]] $insertion_limit

set counts [lmap clock [lsort -unique [dict values $owner]] {
  format "%s %d" $clock [llength [pins_of [list $clock]]]
}]
puts "clock_tree: $level, register clock pins by clock: [join $counts {, }]"
puts [join $figures \n]
exit $failed
