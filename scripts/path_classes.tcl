# ==============================================================================
# path_classes.tcl  Worst lane paths by class at one corner
# ==============================================================================

# Inputs come from the environment, since sta takes no script arguments
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts stderr "path_classes: cannot run: $message"
  exit 2
}

set corner [setting CORNER ""]
if {$corner ni {SS FF}} {
  cannot_run "CORNER must be SS or FF, not '$corner'"
}
set netlist [setting NETLIST build/g1600/dtx_lane/final/dtx_lane.v]
set spef    [setting SPEF build/g1600/dtx_lane/final/dtx_lane.spef]
set sdc     [setting SDC constraints/dtx_lane_1600.func.sdc]
set out     [setting OUT build/g1600/path_classes/[string tolower $corner].csv]
set kit_lib [setting KIT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]

# ==============================================================================
# Design at this corner
# ==============================================================================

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
lappend libraries $kit_lib/fakeregfile_128x64.lib

foreach file [concat $netlist $spef $sdc $libraries] {
  if {![file readable $file]} {
    cannot_run "no file $file"
  }
}

# The port budgets count from the mean clock arrival, which the constraints
# measure as they are read, so the parasitics come first.
suppress_msg 1212 1010
sta::set_thread_count [setting THREADS 2]
if {[catch {
  foreach file $libraries {
    read_liberty $file
  }
  read_verilog $netlist
  link_design dtx_lane
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
} message]} {
  cannot_run $message
}

# ==============================================================================
# Path classes
# ==============================================================================
# A class is named by its endpoints: the D pins of registers, or output ports,
# whose names match the pattern. The table read also names its launch, since
# the guard word reaches the same registers from bbclk. The divided class takes
# every register but keeps only paths from lclk_div2 and lclk_div4 that lclk
# captures.

#  class          capture  launch                                   endpoints
set classes {
  sequencer       {}       {}                                       {^u_sector_seq\.dac_}
  table_read      {}       {cells {^g_path\[\d\]\.u_table\.u_ram$}}  {^g_path\[\d\]\.u_path\.word\[}
  envelope        {}       {}                                       {^g_path\[\d\]\.u_path\.(square_|power_|sector_|table_addr|table_frac)}
  interpolation   {}       {}                                       {^g_path\[\d\]\.u_path\.(step_|gain_)}
  multiply        {}       {}                                       {^g_path\[\d\]\.u_path\.(ii|qq|iq|qi|real_part|imag_part|product_[iq])\[}
  polar_map       {}       {}                                       {^g_path\[\d\]\.u_path\.(polar_|lower|octant|difference|smaller|scaled_|out_)}
  divided         lclk     {clocks lclk_div2 lclk_div4}             {^(u_|g_path)}
  dac_outputs     {}       {}                                       {^dac_}
  half_bands      {}       {}                                       {^u_hb[12]\.}
}
set clocks {lclk lclk_div2 lclk_div4 bbclk}

# Worst path among path ends, as {endpoints slack end_pin start_pin}
proc worst {path_ends} {
  set slacks {}
  set worst {}
  foreach path_end $path_ends {
    set end [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
    if {$worst eq "" || $slack < [sta::time_sta_ui [$worst slack]]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set start [[[$worst path] start_path] pin]
  return [list [dict size $slacks] [format %.1f [sta::time_sta_ui [$worst slack]]] [$worst pin] $start]
}

# ==============================================================================
# Worst paths
# ==============================================================================

set delay [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set rows {}
set reports {}

if {[catch {
  # Only D pins count as register endpoints. The scan inputs are still checked
  # in functional mode, and their hops along the chain would double every
  # count without changing a worst path.
  set endpoints {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set endpoints [get_full_name [$pin instance]] $pin
    }
  }
  foreach port [all_outputs] {
    dict set endpoints [get_full_name $port] $port
  }
  set instances [lmap cell [get_cells *] {get_full_name $cell}]

  foreach {class capture launch pattern} $classes {
    set pins [dict values [dict filter $endpoints script {name pin} {regexp $pattern $name}]]
    if {![llength $pins]} {
      cannot_run "class $class matches no endpoint"
    }

    set from {}
    switch -- [lindex $launch 0] {
      clocks {
        set from [list -from [get_clocks [lrange $launch 1 end]]]
      }
      cells {
        set starts [lsearch -all -inline -regexp $instances [lindex $launch 1]]
        if {![llength $starts]} {
          cannot_run "class $class matches no launching instance"
        }
        set from [list -from [get_cells $starts]]
      }
    }

    set path_ends [find_timing_paths -path_delay $delay {*}$from -to $pins \
                     -group_path_count [llength $pins] -endpoint_path_count 1 \
                     -unique_paths_to_endpoint]
    if {$capture ne ""} {
      set path_ends [lmap path_end $path_ends {
        expr {[get_name [$path_end target_clk]] eq $capture ? $path_end : [continue]}
      }]
    }
    set found [worst $path_ends]
    if {$found eq ""} {
      cannot_run "class $class has no timed $check path"
    }
    lassign $found count slack end start
    lappend rows [list class $class $check $slack $count [get_full_name $end] [get_full_name $start]]
    lappend reports "$class: $check $slack ps, $count endpoints" $start $end
  }

  foreach clock $clocks {
    set found [worst [find_timing_paths -path_delay $delay -to [get_clocks $clock] \
                        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
    if {$found eq ""} {
      cannot_run "clock $clock has no timed $check path"
    }
    lassign $found count slack end start
    lappend rows [list clock $clock $check $slack $count [get_full_name $end] [get_full_name $start]]
    lappend reports "$clock: $check $slack ps, $count endpoints" $start $end
  }
} message]} {
  cannot_run $message
}

# ==============================================================================
# Table and reports
# ==============================================================================

file mkdir [file dirname $out]
set channel [open $out w]
puts $channel "kind,name,check,slack_ps,endpoints,worst_endpoint,startpoint"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel

set channel [open [file rootname $out].rpt w]
foreach {title start end} $reports {
  with_output_to_variable text [list report_checks -path_delay $delay -through $start -to $end \
                                  -format full_clock_expanded -fields {input_pins fanout} -digits 1]
  puts $channel "$title\n$text"
}
close $channel

foreach row $rows {
  lassign $row kind name check slack count end
  puts [format "path_classes: %s %-5s %-14s %-5s %8s ps %6d endpoints  %s" \
          $corner $kind $name $check $slack $count $end]
}
puts "path_classes: wrote $out"
