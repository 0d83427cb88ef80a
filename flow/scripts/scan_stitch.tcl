# ==============================================================================
# scan_stitch.tcl  Scan chains by location, one shift clock each
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_of {inst pin_names} {
  foreach name $pin_names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Walks back from a pin through buffers, inverters and clock gates to the
# port that drives it, or returns the cell where the walk ends
proc source_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV|ICG)} $master]} {
      set iterm [input_of $inst {A CLK}]
    } else {
      return "cell:[$inst getName]"
    }
  }
  return ""
}

# ------------------------------------------------------------------------------
# Scan flops by shift clock
# ------------------------------------------------------------------------------

set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_of [$inst findITerm CLK]]
  if {$clock eq "" || [string match cell:* $clock]} {
    utl::error FLW 931 "scan_stitch: [$inst getName] has no clock port ($clock)"
  }
  dict lappend domains $clock $inst
  dict set domain_of $inst $clock
}
set flop_count [dict size $domain_of]

# A flop whose data comes from a port or from another shift clock is a
# synchronizer's first stage, and no chain may end on one, because the scan
# output would then carry an unsynchronized crossing
set first_stage [dict create]
dict for {inst clock} $domain_of {
  set source [source_of [$inst findITerm D]]
  if {[string match cell:* $source]} {
    set cell [$block findInst [string range $source 5 end]]
    if {[dict exists $domain_of $cell] && [dict get $domain_of $cell] ne $clock} {
      dict set first_stage $inst 1
    }
  } elseif {$source ne ""} {
    dict set first_stage $inst 1
  }
}

# ------------------------------------------------------------------------------
# Free scan ports
# ------------------------------------------------------------------------------

# Scan ports that already reach a hardened block carry that block's chains
proc reaches_block {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set free_ports {}
for {set index 0} {$index < 4096} {incr index} {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    break
  }
  if {![reaches_block $scan_in] && ![reaches_block $scan_out]} {
    lappend free_ports [list $scan_in $scan_out]
  }
}
if {[llength $free_ports] != $chain_count} {
  utl::error FLW 932 "scan_stitch: [llength $free_ports] free scan port pairs,\
    $chain_count chains asked for"
}

# ------------------------------------------------------------------------------
# Chains for each clock
# ------------------------------------------------------------------------------

# Every clock gets at least one chain, and the rest go by flop count
set clocks [lsort [dict keys $domains]]
if {[llength $clocks] > $chain_count} {
  utl::error FLW 933 "scan_stitch: [llength $clocks] shift clocks, $chain_count chains"
}
set chains_of [dict create]
set assigned 0
foreach clock $clocks {
  set share [expr {max(1, int(double($chain_count) * [llength [dict get $domains $clock]] / $flop_count))}]
  dict set chains_of $clock $share
  incr assigned $share
}
while {$assigned != $chain_count} {
  set best ""
  set best_load 0
  foreach clock $clocks {
    set load [expr {double([llength [dict get $domains $clock]]) / [dict get $chains_of $clock]}]
    if {$assigned < $chain_count && $load > $best_load} {
      set best $clock
      set best_load $load
    }
    if {$assigned > $chain_count && [dict get $chains_of $clock] > 1 && ($best eq "" || $load < $best_load)} {
      set best $clock
      set best_load $load
    }
  }
  dict incr chains_of $best [expr {$assigned < $chain_count ? 1 : -1}]
  incr assigned [expr {$assigned < $chain_count ? 1 : -1}]
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Flops are taken in a serpentine over bands of 10 um, so that each piece of
# the sequence is a compact patch of the floorplan
set band  [expr {10 * $dbu}]
set width [expr {[[$block getDieArea] xMax] + 1}]
proc serpentine {insts band width} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? $width - $x : $x}]
    lappend keyed [list [expr {$row * $width + $along}] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
}

set chains {}
foreach clock $clocks {
  set ordered [serpentine [dict get $domains $clock] $band $width]
  set pieces  [dict get $chains_of $clock]
  set total   [llength $ordered]
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * $total / $pieces}]
    set last  [expr {($piece + 1) * $total / $pieces - 1}]
    set chain [lrange $ordered $first $last]

    # Move the nearest flop that is no synchronizer stage to the end
    for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![dict exists $first_stage [lindex $chain $tail]]} {
        break
      }
    }
    if {$tail < 0} {
      utl::error FLW 934 "scan_stitch: a chain of $clock holds only synchronizer stages"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
    lappend chains [list $clock $chain]
  }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {block inst} {
  set qn  [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $qn connect $net
  }
  return $net
}

set index 0
foreach entry $chains {
  lassign $entry clock chain
  lassign [lindex $free_ports $index] scan_in scan_out

  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The port's tie-off goes, and the last flop drives the port
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  set loads 0
  set ties {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $old_net
  }

  utl::info FLW 935 "scan_stitch: [$scan_in getName] to [$scan_out getName],\
    [llength $chain] flops on $clock"
  incr index
}
