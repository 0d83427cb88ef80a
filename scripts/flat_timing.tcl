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
set lanes      [setting LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set sdc(func)  [setting SDC_FUNC constraints/$top.func.sdc]
set sdc(shift) [setting SDC_SHIFT constraints/$top.shift.sdc]
set kit_lib    [setting KIT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set reports    [setting REPORT_DIR build/flat]
set session    [setting FLAT_SESSION ""]

# ==============================================================================
# Parasitics across the lane boundary
# ==============================================================================
# A net that crosses a lane's edge has its top part in the top's SPEF and its
# lane part in the lane's, each ending at the lane's pin. The timer annotates
# neither part of such a net, so it would be timed without its wire. Each of
# these nets is joined here into one under the top's name, and the lanes are
# read from a copy of their SPEF without them.

set joined_spef $reports/[file rootname [file tail $spef]].joined.spef
set inner_spef  $reports/[file rootname [file tail $lane_spef]].inner.spef

proc spef_lines {path} {
  set channel [open $path]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  return $lines
}

# Node of a lane's net, named from the top. The lane's own port becomes the
# joint, and its inner nodes move above an offset, clear of the top's nodes.
proc lane_node {node instance port net target offset} {
  global lane_map
  set colon [string last : $node]
  if {$colon < 0} {
    return [expr {$node eq $port ? "$target:$offset" : "$instance:$node"}]
  }
  set head [string range $node 0 $colon-1]
  set tail [string range $node $colon+1 end]
  set name [expr {[dict exists $lane_map $head] ? [dict get $lane_map $head] : $head}]
  if {[string is digit -strict $tail] && $head eq $net} {
    return "$target:[expr {$offset + $tail}]"
  }
  return "$instance/$name:$tail"
}

# Connections, capacitances and resistances of a lane's port net, renamed
proc lane_part {block instance target offset} {
  global lane_map
  lassign [split [lindex $block 0]] - net total
  set port [lindex [split [lsearch -inline -glob $block "\\*P *"]] 1]
  set part [dict create conn {} cap {} res {} total $total]
  set section ""
  foreach line [lrange $block 1 end] {
    set fields [split [string trim $line]]
    switch -- [lindex $fields 0] {
      *CONN - *CAP - *RES {
        set section [string tolower [string range [lindex $fields 0] 1 end]]
        continue
      }
      *P - *END - "" {
        continue
      }
    }
    if {$section eq "conn"} {
      lset fields 1 [lane_node [lindex $fields 1] $instance $port $net $target $offset]
      dict lappend part conn [join $fields]
    } else {
      set nodes [lmap node [lrange $fields 1 end-1] {lane_node $node $instance $port $net $target $offset}]
      dict lappend part $section [concat $nodes [lindex $fields end]]
    }
  }
  return $part
}

proc write_net {channel name total conn cap res} {
  puts $channel "*D_NET $name $total\n*CONN\n[join $conn \n]\n*CAP"
  set index 0
  foreach entry $cap {
    puts $channel "[incr index] [join $entry]"
  }
  puts $channel *RES
  set index 0
  foreach entry $res {
    puts $channel "[incr index] [join $entry]"
  }
  puts $channel "*END\n"
}

proc join_boundary_nets {} {
  global spef lane_spef joined_spef inner_spef lanes lane_map

  # Lane: nets on a port are set aside, the rest are copied
  set lane_map [dict create]
  set port_nets [dict create]
  set inner [open $inner_spef w]
  set block {}
  foreach line [spef_lines $lane_spef] {
    if {[llength $block] || [string match "\\*D_NET *" $line]} {
      lappend block $line
      if {[string match "\\*END*" $line]} {
        set port_line [lsearch -inline -glob $block "\\*P *"]
        if {$port_line eq ""} {
          puts $inner [join $block \n]
        } else {
          dict set port_nets [lindex [split $port_line] 1] $block
        }
        set block {}
      }
      continue
    }
    if {[string match "\\*DESIGN *" $line]} {
      set lane_design [string trim [lindex $line 1] \"]
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set lane_map $index $name
    }
    puts $inner $line
  }
  close $inner

  # Top: each net on a lane's pin takes in that lane's part of the net
  set top_map [dict create]
  set joined [open $joined_spef w]
  set done [dict create]
  set block {}
  foreach line [spef_lines $spef] {
    if {[llength $block] || [string match "\\*D_NET *" $line]} {
      lappend block $line
      if {![string match "\\*END*" $line]} {
        continue
      }
      if {[lsearch -glob $block "\\*I * \\*D $lane_design"] < 0} {
        puts $joined [join $block \n]
        set block {}
        continue
      }
      lassign [split [lindex $block 0]] - net total
      set conn {}
      set cap {}
      set res {}
      set rename [dict create]
      set parts {}
      set section ""
      foreach line [lrange $block 1 end] {
        set fields [split [string trim $line]]
        switch -- [lindex $fields 0] {
          *CONN - *CAP - *RES {
            set section [string tolower [string range [lindex $fields 0] 1 end]]
            continue
          }
          *END - "" {
            continue
          }
        }
        if {$section eq "conn"} {
          if {[lindex $fields end] ne $lane_design} {
            lappend conn $line
            continue
          }
          set pin [lindex $fields 1]
          set colon [string last : $pin]
          set instance [dict get $top_map [string range $pin 0 $colon-1]]
          set port [string range $pin $colon+1 end]
          set offset [expr {1000000 * ([llength $parts] + 1)}]
          dict set rename $pin $net:$offset
          lappend parts [list $instance $port $offset]
        } else {
          set nodes [lmap node [lrange $fields 1 end-1] {
            expr {[dict exists $rename $node] ? [dict get $rename $node] : $node}
          }]
          lappend $section [concat $nodes [lindex $fields end]]
        }
      }
      foreach part $parts {
        lassign $part instance port offset
        if {![dict exists $port_nets $port]} {
          continue
        }
        set lane_part [lane_part [dict get $port_nets $port] $instance $net $offset]
        lappend conn {*}[dict get $lane_part conn]
        lappend cap {*}[dict get $lane_part cap]
        lappend res {*}[dict get $lane_part res]
        set total [expr {$total + [dict get $lane_part total]}]
        dict set done $instance $port 1
      }
      write_net $joined $net $total $conn $cap $res
      set block {}
      continue
    }
    if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set top_map $index $name
    }
    puts $joined $line
  }

  # Lane port nets that the top leaves open keep their own wire
  foreach instance $lanes {
    dict for {port block} $port_nets {
      if {![dict exists $done $instance $port]} {
        set net [dict get $lane_map [lindex [split [lindex $block 0]] 1]]
        set lane_part [lane_part $block $instance $instance/$net 1000000]
        write_net $joined $instance/$net [dict get $lane_part total] \
          [dict get $lane_part conn] [dict get $lane_part cap] [dict get $lane_part res]
      }
    }
  }
  close $joined
}

# ==============================================================================
# Sessions
# ==============================================================================
# Each mode and corner is timed in a session of its own. With several corners
# loaded, a divided clock takes the slow corner's latency up to its gate at the
# fast corner as well, which shows hold misses that are not there.

if {$session eq ""} {
  foreach file [list $spef $lane_spef] {
    if {![file readable $file]} {
      cannot_run "no file $file"
    }
  }
  file mkdir $reports
  if {[catch join_boundary_nets message]} {
    cannot_run "joining the nets across the lane boundary: $message"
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
