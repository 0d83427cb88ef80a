# ==============================================================================
# eco1_unit.tcl  Unit swap and placement on the routed top
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_ODB) $::env(ECO_START_SDC)

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix "$::env(ECO_UNIT)."
set work   $::env(ECO_DIR)
set touched [dict create]

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

# ------------------------------------------------------------------------------
# Cells of the release netlist and of the flow
# ------------------------------------------------------------------------------

set synthesized [dict create]
foreach name [read_lines $::env(ECO_NAMES)] {
  dict set synthesized $name 1
}

# The release's own driver of each net that the unit drives, and the net of
# each input pin outside the unit
set release_driver [dict create]
foreach line [read_lines $::env(ECO_DRIVERS)] {
  dict set release_driver [lindex $line 0] [lindex $line 1]
}
set release_pin [dict create]
foreach line [read_lines $::env(ECO_PINS)] {
  dict set release_pin "[lindex $line 0]/[lindex $line 1]" [lindex $line 2]
}

proc physical_only {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

proc added_by_flow {inst} {
  global synthesized
  if {[dict exists $synthesized [$inst getName]] || [physical_only $inst]} {
    return 0
  }
  return [expr {![[$inst getMaster] isBlock]}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] \
          && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# The release's connections, before any change
# ------------------------------------------------------------------------------

# Each cell's master and input nets, and each net's driver, as the release
# left them. The ECO's edits are checked against this below, so that logic
# that stays as the release built it keeps reading the values it was built on.
set release_inputs [dict create]
set release_master [dict create]
set release_source [dict create]
set release_outputs [dict create]
foreach inst [$block getInsts] {
  if {[physical_only $inst]} {
    continue
  }
  set name [$inst getName]
  dict set release_master $name [[$inst getMaster] getName]
  set inputs {}
  foreach iterm [signal_iterms $inst] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      dict set release_source [[$iterm getNet] getName] [list $name $pin]
      dict lappend release_outputs $name $pin [[$iterm getNet] getName]
    } else {
      lappend inputs $pin [[$iterm getNet] getName]
    }
  }
  dict set release_inputs $name $inputs
}

# ------------------------------------------------------------------------------
# Cells to remove
# ------------------------------------------------------------------------------

# The unit's own cells, and every cell the flow added whose whole fan-in and
# fan-out lie in the unit. Clock tree cells stay, since their fan-in is the
# tree. A gate that the flow's logic repair made goes with the unit when its
# whole fan-out does, even if an input comes from outside, because it is the
# unit's logic. The set is the largest one closed under that rule.
set removed [dict create]
set candidates [dict create]
foreach inst [$block getInsts] {
  if {[string match $prefix* [$inst getName]]} {
    dict set removed $inst 1
  } elseif {[added_by_flow $inst]} {
    dict set candidates $inst 1
  }
}
set unit_cells [dict size $removed]

proc inside {inst} {
  global removed candidates
  return [expr {[dict exists $removed $inst] || [dict exists $candidates $inst]}]
}

set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $candidates] {
    set keep 0
    foreach iterm [signal_iterms $inst] {
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
        set keep 1
        break
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {$load ne $iterm && ![inside [$load getInst]]} {
            set keep 1
            break
          }
        }
      } elseif {[is_buffer $inst]} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![inside [$driver getInst]]} {
          set keep 1
        }
      }
      if {$keep} {
        break
      }
    }
    if {$keep} {
      dict unset candidates $inst
      set changed 1
    }
  }
}
dict for {inst one} $candidates {
  dict set removed $inst 1
}
utl::info FLW 1001 "eco1: $unit_cells unit cells and [dict size $candidates] flow cells on its own nets"

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set new_cells {}
set masters   [dict create]
set pins      {}
set internal  {}
set borders   {}
set outside   {}
foreach line [read_lines $::env(ECO_PATCH)] {
  switch [lindex $line 0] {
    cell     { lappend new_cells [lindex $line 1]; dict set masters [lindex $line 1] [lindex $line 2] }
    pin      { lappend pins [lrange $line 1 3] }
    internal { lappend internal [lindex $line 1] }
    border   { lappend borders [lrange $line 1 3] }
    outside  { lappend outside [lrange $line 1 3] }
    default  { utl::error FLW 1002 "eco1: patch line '$line' not understood" }
  }
}

set outside_pins   [dict create]
set outside_driver [dict create]
set outside_cell   [dict create]
foreach entry $outside {
  lassign $entry cell master connections
  dict set outside_cell $cell [list $master $connections]
  foreach {pin net} $connections {
    dict lappend outside_pins $net "$cell/$pin"
    if {$pin in {Y QN Q CON SN GCLK H L}} {
      dict set outside_driver $net $cell
    }
  }
}

# ------------------------------------------------------------------------------
# Border nets in the routed layout
# ------------------------------------------------------------------------------

# Walks back from a net through buffers and inverters that the flow added,
# to the net that the synthesized driver sits on. Returns each net on the way
# with its polarity against the first.
proc walk_back {net} {
  global removed
  set parity 0
  set path {}
  for {set depth 0} {$depth < 64} {incr depth} {
    lappend path [list $net $parity]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $path
    }
    set inst [$driver getInst]
    if {[dict exists $removed $inst] || ![added_by_flow $inst] || ![is_buffer $inst]} {
      return $path
    }
    if {[is_inverter $inst]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 1003 "eco1: no driver found behind [$net getName]"
}

proc anchor_net {anchor} {
  global block
  if {[string match port:* $anchor]} {
    set bterm [$block findBTerm [string range $anchor 5 end]]
    return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  }
  set split [string last / $anchor]
  set inst  [$block findInst [string range $anchor 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $anchor [expr {$split + 1}] end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Nets of the same polarity in the tree of buffers below a root, with the
# removed loads that each of them had
proc sinks_below {root} {
  global removed
  set sinks {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    set count 0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $removed $inst]} {
        incr count
        lassign [location $inst] cx cy
        incr x $cx
        incr y $cy
      } elseif {[added_by_flow $inst] && [is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {[is_inverter $inst] ? 1 - $parity : $parity}]]
          }
        }
      }
    }
    if {$count > 0 && $parity == 0} {
      set driver [driver_of $net]
      if {[$net getSigType] eq "CLOCK" && $driver ne "NULL"} {
        lassign [location [$driver getInst]] x y
      } else {
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
      }
      lappend sinks [list $net $count $x $y]
    }
  }
  return $sinks
}

# Repair may have merged a gate outside the unit with an equal one inside it,
# so that outside loads now hang on a unit cell. That cell and its fan-in
# back to the border stay where they are, under a name outside the unit.
set kept {}
proc keep_cone {inst} {
  global removed kept
  if {![dict exists $removed $inst]} {
    return
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    utl::error FLW 1016 "eco1: outside logic depends on the unit's flop [$inst getName]"
  }
  dict unset removed $inst
  lappend kept $inst
  foreach iterm [signal_iterms $inst] {
    if {![$iterm isOutputSignal]} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "NULL"} {
        keep_cone [$driver getInst]
      }
    }
  }
}

# A net outside the unit, found by the outside pins that it reaches. Where
# repair merged its driver away and no outside pin is left, the driver is
# made again from the netlist.
set border_net  [dict create]
set border_sink [dict create]
set restore_queue {}
set detached    {}
set restored    [dict create]

# A driver outside the unit still gives its synthesized net when it is a
# register or a block, or a gate whose inputs all lie on their synthesized
# nets behind drivers of that kind. Repair may have moved a gate's input
# onto a net of the other polarity and flipped the gate's loads to match.
proc driver_trusted {inst depth} {
  global outside_cell
  if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return 1
  }
  set cell [$inst getName]
  if {$depth > 16 || ![dict exists $outside_cell $cell]} {
    return 0
  }
  lassign [dict get $outside_cell $cell] master_name connections
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [lindex [walk_back [$iterm getNet]] end] root parity
    if {$parity != 0 || [$root getName] ne $net_name} {
      return 0
    }
    if {[llength [$root getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $root]
    if {$driver eq "NULL" || ![driver_trusted [$driver getInst] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

proc resolve_in {name depth} {
  global block border_net outside_pins outside_driver outside_cell removed restored db touched
  if {[dict exists $border_net $name]} {
    return [dict get $border_net $name]
  }
  set anchors {}
  if {[$block findBTerm $name] ne "NULL"} {
    lappend anchors port:$name
  }
  if {[dict exists $outside_pins $name]} {
    lappend anchors {*}[dict get $outside_pins $name]
  }
  # Only the port or the synthesized driver tells the net for sure, because
  # repair may have moved a load onto a net of the other polarity and
  # changed the load to match
  foreach anchor $anchors {
    if {![string match port:* $anchor]} {
      set split  [string last / $anchor]
      set anchor_inst [$block findInst [string range $anchor 0 [expr {$split - 1}]]]
      if {$anchor_inst eq "NULL"} {
        continue
      }
      set anchor_iterm [$anchor_inst findITerm [string range $anchor [expr {$split + 1}] end]]
      if {$anchor_iterm eq "NULL" || ![$anchor_iterm isOutputSignal] || ![driver_trusted $anchor_inst 0]} {
        continue
      }
    }
    set net [anchor_net $anchor]
    if {$net eq "NULL"} {
      continue
    }
    lassign [lindex [walk_back $net] end] root parity
    if {$parity != 0} {
      continue
    }
    set driver [driver_of $root]
    if {$driver ne "NULL" && [dict exists $removed [$driver getInst]]} {
      keep_cone [$driver getInst]
    }
    dict set border_net $name $root
    return $root
  }

  if {![dict exists $outside_driver $name] || $depth > 16} {
    utl::error FLW 1004 "eco1: net $name not found in the layout ([join $anchors { }])"
  }
  set cell [dict get $outside_driver $name]
  lassign [dict get $outside_cell $cell] master_name connections

  # A cell made again already for its other output gives this one too
  if {[dict exists $restored $cell]} {
    set inst [dict get $restored $cell]
    foreach {pin net_name} $connections {
      if {$net_name eq $name} {
        set output_net [odb::dbNet_create $block $net_name]
        if {$output_net eq "NULL"} {
          set output_net [odb::dbNet_create $block ${net_name}_eco1]
        }
        [$inst findITerm $pin] connect $output_net
        dict set touched [$output_net getName] 1
        dict set border_net $name $output_net
        return $output_net
      }
    }
  }
  # A gate that is still there under its name, with its inputs moved, is
  # made again beside it
  set made_name $cell
  if {[$block findInst $cell] ne "NULL"} {
    set made_name ${cell}_eco1
  }
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $made_name]
  if {$inst eq "NULL"} {
    utl::error FLW 1018 "eco1: cannot make $cell again"
  }
  dict set restored $cell $inst
  set output_net NULL
  foreach {pin net_name} $connections {
    if {$net_name eq $name} {
      set output_net [odb::dbNet_create $block $net_name]
      if {$output_net eq "NULL"} {
        set output_net [odb::dbNet_create $block ${net_name}_eco1]
      }
      [$inst findITerm $pin] connect $output_net
      dict set touched [$output_net getName] 1
      dict set border_net $name $output_net
    }
  }
  foreach {pin net_name} $connections {
    if {$net_name ne $name} {
      set input_net [resolve_in $net_name [expr {$depth + 1}]]
      [$inst findITerm $pin] connect $input_net
      dict set touched [$input_net getName] 1
    }
  }
  utl::info FLW 1019 "eco1: $cell ($master_name) made again for $name"
  return $output_net
}

foreach entry $borders {
  lassign $entry name direction anchors
  if {$direction eq "in"} {
    set found [resolve_in $name 0]
    set sinks [sinks_below $found]
    if {[llength $sinks] == 0} {
      set driver [driver_of $found]
      if {$driver ne "NULL"} {
        lassign [location [$driver getInst]] x y
      } else {
        set x 0
        set y 0
      }
      set sinks [list [list $found 1 $x $y]]
    }
    dict set border_sink $name $sinks
    continue
  }

  # An output is taken on the last net of its own polarity before the unit.
  # An inverter that the flow put behind that net goes with the unit. A pin
  # that repair moved off the release's driver (onto a net of the other
  # polarity or of another cell) is taken back onto that net, as synthesized.
  set found NULL
  set tried {}
  set moved_pins {}
  foreach anchor $anchors {
    set net [anchor_net $anchor]
    if {$net eq "NULL"} {
      continue
    }
    set path [walk_back $net]
    lassign [lindex $path end] root parity
    set driver [driver_of $root]
    lappend tried "$anchor: [$root getName] parity $parity driver\
      [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]"
    set own [expr {$driver ne "NULL" && [dict exists $release_driver $name]
                   && [[$driver getInst] getName] eq [dict get $release_driver $name]}]
    if {!$own && ![string match port:* $anchor]} {
      lappend moved_pins $anchor
    }
    if {!$own || ![dict exists $removed [$driver getInst]]} {
      continue
    }
    for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
      if {[lindex $path $index 1] == 0} {
        break
      }
    }
    if {$index < 0} {
      continue
    }
    set found [lindex $path $index 0]
    if {$index < [llength $path] - 1} {
      lappend detached [driver_of $found]
    }
    break
  }
  if {$found eq "NULL"} {
    set found [odb::dbNet_create $block $name]
    if {$found eq "NULL"} {
      set found [odb::dbNet_create $block ${name}_eco1]
    }
    utl::info FLW 1042 "eco1: output $name gets a net of its own ([join $tried {; }])"
  }
  foreach anchor $moved_pins {
    lappend restore_queue [string range $anchor 0 [expr {[string last / $anchor] - 1}]]
  }
  dict set border_net $name $found
}

# ------------------------------------------------------------------------------
# Outside cells that the release's repair joined to the unit
# ------------------------------------------------------------------------------

# A cell whose pins repair moved across the border gets every input back on
# the net that synthesis gave it, and so does its fan-in, since repair may
# have flipped a net further up. Its output then carries the synthesized
# value again; loads that repair had built on the release's value are put
# back on that value further below.
set restored_cells [dict create]

# True when every input of a synthesized cell still lies on its synthesized
# net, behind the flow's buffers only
proc as_synthesized {inst} {
  global outside_cell
  set cell [$inst getName]
  if {![dict exists $outside_cell $cell]} {
    return 1
  }
  lassign [dict get $outside_cell $cell] master_name connections
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm isOutputSignal] || $pin eq "CLK"} {
      continue
    }
    lassign [lindex [walk_back [$iterm getNet]] end] root parity
    if {$parity || [$root getName] ne $net_name} {
      return 0
    }
  }
  return 1
}

proc restore_cell {cell} {
  global block border_net outside_cell outside_driver release_pin restored_cells removed touched restore_queue
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [dict exists $restored_cells $cell] || [dict exists $removed $inst]
      || ![dict exists $outside_cell $cell]} {
    return
  }
  dict set restored_cells $cell 1
  lassign [dict get $outside_cell $cell] master_name connections
  set changed 0
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $pin eq "CLK" || [$iterm isOutputSignal]} {
      continue
    }
    lassign [lindex [walk_back [$iterm getNet]] end] root parity
    if {[dict exists $border_net $net_name]} {
      set target [dict get $border_net $net_name]
    } elseif {!$parity && [$root getName] eq $net_name} {
      set target $root
    } else {
      set target [$block findNet $net_name]
      set source [expr {$target eq "NULL" ? "NULL" : [driver_of $target]}]
      if {$target eq "NULL" || $source eq "NULL" || [dict exists $removed [$source getInst]]
          || ![dict exists $outside_driver $net_name]
          || [[$source getInst] getName] ne [dict get $outside_driver $net_name]} {
        set target [resolve_in $net_name 0]
      }
    }

    # The whole fan-in back to registers, ports and blocks is taken back as
    # well, because repair may have flipped a net further up and changed its
    # loads to match
    set source [driver_of $target]
    if {$source ne "NULL" && [$source getInst] ni [list $inst]
        && [[$source getInst] findITerm CLK] eq "NULL" && ![[[$source getInst] getMaster] isBlock]} {
      lappend restore_queue [[$source getInst] getName]
    }
    if {$root ne $target || $parity} {
      dict set touched [[$iterm getNet] getName] 1
      dict set touched [$target getName] 1
      $iterm disconnect
      $iterm connect $target
      set changed 1
      utl::info FLW 1043 "eco1: $cell/$pin taken back onto [$target getName]"
    }
  }
}

while {[llength $restore_queue] > 0} {
  set cell [lindex $restore_queue 0]
  set restore_queue [lrange $restore_queue 1 end]
  restore_cell $cell
}
utl::info FLW 1045 "eco1: [dict size $restored_cells] outside cells taken back to their synthesized inputs"

# Repair may also have moved an outside cell's input onto a net inside the
# unit that carries the same value. Such a pin goes back onto the net that
# synthesis gave it, where that net is still driven outside the unit or is
# one of the unit's outputs. Otherwise the net's driver and its fan-in stay,
# as for merged gates. Scan links are stitched again below.
set border_names [dict create]
dict for {name net} $border_net {
  dict set border_names [$net getName] 1
}
foreach inst [$block getInsts] {
  if {[dict exists $removed $inst] || [physical_only $inst]} {
    continue
  }
  foreach iterm [signal_iterms $inst] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || [$net getSigType] eq "CLOCK" || [dict exists $border_names [$net getName]]
        || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![dict exists $removed [$driver getInst]]} {
      continue
    }

    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $outside_cell [$inst getName]]} {
      lappend restore_queue [$inst getName]
      continue
    }
    set target NULL
    if {[dict exists $release_pin $pin]} {
      set synthesized_net [dict get $release_pin $pin]
      if {[dict exists $border_net $synthesized_net]} {
        set target [dict get $border_net $synthesized_net]
      } else {
        set candidate [$block findNet $synthesized_net]
        if {$candidate ne "NULL"} {
          set source [driver_of $candidate]
          if {[llength [$candidate getBTerms]] > 0
              || ($source ne "NULL" && ![dict exists $removed [$source getInst]])} {
            set target $candidate
          }
        }
      }
    }
    if {$target ne "NULL"} {
      dict set touched [$net getName] 1
      dict set touched [$target getName] 1
      $iterm disconnect
      $iterm connect $target
      utl::info FLW 1040 "eco1: $pin goes back from [$net getName] onto [$target getName]"
    } elseif {[[$driver getInst] findITerm CLK] eq "NULL"} {
      utl::info FLW 1044 "eco1: $pin reads [$net getName] inside the unit, whose driver stays"
      keep_cone [$driver getInst]
    }
  }
}
while {[llength $restore_queue] > 0} {
  set cell [lindex $restore_queue 0]
  set restore_queue [lrange $restore_queue 1 end]
  restore_cell $cell
}
utl::info FLW 1045 "eco1: [dict size $restored_cells] outside cells taken back to their synthesized inputs"

# ------------------------------------------------------------------------------
# Logic that stays as the release built it
# ------------------------------------------------------------------------------

# Taking outside cells back to their synthesized inputs changes the value on
# their output nets back to the synthesized one. Logic that the release's
# repair built (its remapped gates), the unit's cells kept for outside loads,
# and outside cells that are not on their synthesized nets were built on the
# release's values. Where such a cell reads a net whose value changed, it
# reads instead a copy of the release's fan-in of that net, made from the
# release's own cells and connections, back to where the values agree.
set meaning_changed [dict create]
proc release_changed {net_name} {
  global meaning_changed release_source release_inputs block removed
  if {[dict exists $meaning_changed $net_name]} {
    return [dict get $meaning_changed $net_name]
  }
  dict set meaning_changed $net_name 0
  if {![dict exists $release_source $net_name]} {
    return 0
  }
  lassign [dict get $release_source $net_name] cell pin
  set inst [$block findInst $cell]
  if {$inst eq "NULL" || [dict exists $removed $inst]
      || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  set changed 0
  set output [$inst findITerm $pin]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getName] ne $net_name} {
    set changed 1
  } elseif {[release_reader $inst]} {
    # Its inputs are put back on the release's values below
    return 0
  }
  foreach {input input_net} [dict get $release_inputs $cell] {
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $input_net} {
      set changed 1
      break
    }
  }
  if {!$changed} {
    foreach {input input_net} [dict get $release_inputs $cell] {
      if {[release_changed $input_net]} {
        set changed 1
        break
      }
    }
  }
  dict set meaning_changed $net_name $changed
  return $changed
}

set release_copies [dict create]
set copy_count 0
proc release_net {net_name} {
  global removed border_names release_copies release_source release_inputs release_outputs release_master block db restored touched copy_count
  if {![release_changed $net_name]} {
    return [$block findNet $net_name]
  }
  if {[dict exists $release_copies $net_name]} {
    return [dict get $release_copies $net_name]
  }
  lassign [dict get $release_source $net_name] cell pin
  set inst [odb::dbInst_create $block [$db findMaster [dict get $release_master $cell]] ${cell}_rel]
  if {$inst eq "NULL"} {
    utl::error FLW 1046 "eco1: cannot copy $cell"
  }
  dict set restored ${cell}_rel $inst
  incr copy_count
  foreach {output out_name} [dict get $release_outputs $cell] {
    set copy_net [odb::dbNet_create $block ${out_name}_rel]
    [$inst findITerm $output] connect $copy_net
    dict set touched [$copy_net getName] 1
    dict set release_copies $out_name $copy_net
  }
  foreach {input input_net} [dict get $release_inputs $cell] {
    set source_net [release_net $input_net]
    set driver [driver_of $source_net]
    if {$driver ne "NULL" && [dict exists $removed [$driver getInst]]
        && ![dict exists $border_names [$source_net getName]]} {
      keep_cone [$driver getInst]
    }
    [$inst findITerm $input] connect $source_net
    dict set touched [$source_net getName] 1
  }
  utl::info FLW 1047 "eco1: $cell copied as the release built it, for $net_name"
  return [dict get $release_copies $net_name]
}

proc release_reader {inst} {
  global removed restored_cells release_inputs kept
  if {[dict exists $removed $inst] || [physical_only $inst] || [$inst findITerm CLK] ne "NULL"
      || [[$inst getMaster] isBlock]} {
    return 0
  }
  set name [$inst getName]
  if {[dict exists $restored_cells $name] || ![dict exists $release_inputs $name]} {
    return 0
  }
  return [expr {$inst in $kept || ([added_by_flow $inst] && ![is_buffer $inst]) || ![as_synthesized $inst]}]
}

set release_readers {}
foreach inst [$block getInsts] {
  if {[release_reader $inst]} {
    lappend release_readers $inst
  }
}
set moved_readers 0
set checked [dict create]
while {[llength $release_readers] > 0} {
  set release_readers [lassign $release_readers inst]
  if {[dict exists $checked $inst]} {
    continue
  }
  dict set checked $inst 1
  foreach {input input_net} [dict get $release_inputs [$inst getName]] {
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $input_net} {
      continue
    }
    if {![release_changed $input_net]} {
      continue
    }
    set target [release_net $input_net]
    dict set touched $input_net 1
    $iterm disconnect
    $iterm connect $target
    incr moved_readers
    utl::info FLW 1048 "eco1: [$inst getName]/$input reads [$target getName], the release's value of $input_net"
  }
  # Unit cells that the copies read stay, and are checked in turn
  foreach kept_inst $kept {
    if {![dict exists $checked $kept_inst]} {
      lappend release_readers $kept_inst
    }
  }
}
utl::info FLW 1049 "eco1: [dict size $checked] cells built on the release's values,\
  $moved_readers of their pins moved onto $copy_count copied cells"

# Scan enable nets of the removed flops
set enable_sinks [dict create]
dict for {inst one} $removed {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set net [$enable getNet]
    lassign [location $inst] x y
    if {[dict exists $enable_sinks $net]} {
      lassign [dict get $enable_sinks $net] count sum_x sum_y
      dict set enable_sinks $net [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
      dict set enable_sinks $net [list 1 $x $y]
    }
  }
}
set scan_enable_sinks {}
dict for {net figures} $enable_sinks {
  lassign $figures count sum_x sum_y
  lappend scan_enable_sinks [list $net $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ------------------------------------------------------------------------------
# Scan chains before the change
# ------------------------------------------------------------------------------

# Each chain is traced from its scan_out port back to its scan_in port. The
# sink of a flop is the pin that its predecessor's output reaches.
set chains {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net  [$scan_out getNet]
  set sink [list port $scan_out]
  set end_sink ""
  set flops {}
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      if {$end_sink eq ""} {
        set end_sink $sink
      }
      set flops [linsert $flops 0 [$inst getName]]
      set sink [list pin [$inst findITerm SI]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_buffer $inst]} {
      set sink [list pin [$inst findITerm A]]
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 1005 "eco1: chain $index passes [$inst getName]"
    }
  }
  set head_net [[[$block findInst [lindex $flops 0]] findITerm SI] getNet]
  lappend chains [dict create index $index flops $flops end_sink $end_sink head_net $head_net]
}

# ------------------------------------------------------------------------------
# Removal
# ------------------------------------------------------------------------------

# Start cells outside the unit that the ECO takes away or renames, each with
# its reason, for the frozen check's exceptions
set flow_changed [dict create]

set index 0
foreach inst $kept {
  utl::info FLW 1017 "eco1: [$inst getName] serves outside loads and stays as eco1_kept_$index"
  if {![string match $prefix* [$inst getName]]} {
    dict set flow_changed [$inst getName] "renamed eco1_kept_$index, since it drives outside loads"
  }
  $inst rename eco1_kept_$index
  incr index
}

set start_places [open $work/eco1_start_places.txt w]
set restored_insts [dict values $restored]
foreach inst [$block getInsts] {
  if {![dict exists $removed $inst] && $inst ni $restored_insts} {
    lassign [$inst getLocation] x y
    puts $start_places "[$inst getName] $x $y [$inst getOrient] [[$inst getMaster] getName]"
  }
}
close $start_places

set record [open $work/eco1_cells.csv w]
puts $record "change,cell,master,x_um,y_um"
proc record {change inst} {
  global record dbu
  lassign [$inst getLocation] x y
  puts $record [format "%s,%s,%s,%.3f,%.3f" $change [$inst getName] [[$inst getMaster] getName] \
                  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set region_x0 1e12
set region_y0 1e12
set region_x1 -1e12
set region_y1 -1e12
set removed_names [dict create]
set clock_net_of  [dict create]
set flop_place    [dict create]
set flop_output   [dict create]
dict for {inst one} $removed {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    dict set clock_net_of [$inst getName] [[$clock getNet] getName]
    dict set flop_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    foreach iterm [signal_iterms $inst] {
      if {[$iterm isOutputSignal]} {
        dict set flop_output [[$iterm getNet] getName] [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  set box [$inst getBBox]
  set region_x0 [expr {min($region_x0, [$box xMin])}]
  set region_y0 [expr {min($region_y0, [$box yMin])}]
  set region_x1 [expr {max($region_x1, [$box xMax])}]
  set region_y1 [expr {max($region_y1, [$box yMax])}]
  foreach iterm [signal_iterms $inst] {
    dict set touched [[$iterm getNet] getName] 1
  }
  dict set removed_names [$inst getName] 1
  if {![string match $prefix* [$inst getName]]} {
    dict set flow_changed [$inst getName] "[[$inst getMaster] getName] on the unit's own nets"
  }
  record removed $inst
  odb::dbInst_destroy $inst
}
set removed_count [dict size $removed]
set removed [dict create]

# Fill and decap cells give way only inside the unit's own area. Their
# places are kept, so that they can go back wherever the change leaves room.
set fill_removed 0
set fill_places [open $work/eco1_fill_places.txt w]
puts $fill_places "region $region_x0 $region_y0 $region_x1 $region_y1"
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $region_x0 && [$box xMin] < $region_x1 && [$box yMax] > $region_y0 && [$box yMin] < $region_y1} {
    lassign [$inst getLocation] x y
    puts $fill_places "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
close $fill_places
utl::info FLW 1006 "eco1: $removed_count cells removed, $fill_removed fill cells cleared in\
  ([expr {$region_x0 / $dbu}] [expr {$region_y0 / $dbu}]) ([expr {$region_x1 / $dbu}] [expr {$region_y1 / $dbu}]) um"

# Flow inverters that fed an output of the unit from inside it
foreach iterm $detached {
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
}

# Nets left with no pin
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ------------------------------------------------------------------------------
# New cells
# ------------------------------------------------------------------------------

# Flops become their scan twins as at the floorplan, under their own names
set scan_enable_net [[$block findBTerm scan_en] getNet]
set new_insts [dict create]
foreach name $new_cells {
  set master_name [dict get $masters $name]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    set master_name SDFHx${size}_ASAP7_75t_$vt
  } elseif {[regexp {^DFF} $master_name]} {
    utl::error FLW 1007 "eco1: no scan twin for $name ($master_name)"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1008 "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1009 "eco1: cell $name exists already"
  }
  dict set new_insts $name $inst
}

dict for {name inst} $restored {
  dict set new_insts [$inst getName] $inst
}

# Registers keep their names through synthesis, so a new flop of the same
# name and cell takes the old flop's place and holds it through placement.
# The rest of the unit then grows around the release's register layout.
set anchored [dict create]
dict for {name inst} $new_insts {
  if {![dict exists $flop_place $name]} {
    continue
  }
  lassign [dict get $flop_place $name] x y orient master_name
  if {[[$inst getMaster] getName] ne $master_name} {
    continue
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  dict set anchored $name 1
}
utl::info FLW 1023 "eco1: [dict size $anchored] new flops take the places of the release's flops"

set nets [dict create]
foreach name $internal {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    set net [odb::dbNet_create $block "${name}_eco1"]
  } else {
    set net [odb::dbNet_create $block $name]
  }
  dict set nets $name $net
  dict set touched [$net getName] 1
}

# Pins of a border net with several sink nets wait for placement
set pending [dict create]
set taken   [dict create]
foreach entry $pins {
  lassign $entry cell pin name
  set iterm [[dict get $new_insts $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1010 "eco1: $cell has no pin $pin"
  }
  if {[dict exists $nets $name]} {
    $iterm connect [dict get $nets $name]
  } elseif {[dict exists $border_sink $name] && [llength [dict get $border_sink $name]] > 1} {
    # A flop in its old place goes back on its old clock leaf
    set leaf NULL
    if {$pin eq "CLK" && [dict exists $anchored $cell]} {
      set leaf [$block findNet [dict get $clock_net_of $cell]]
    }
    if {$leaf ne "NULL" && [lsearch -index 0 [dict get $border_sink $name] $leaf] >= 0} {
      $iterm connect $leaf
      dict incr taken [$leaf getName]
      dict set touched [$leaf getName] 1
    } else {
      dict lappend pending $name $iterm
    }
  } elseif {[dict exists $border_sink $name]} {
    set net [lindex [dict get $border_sink $name] 0 0]
    $iterm connect $net
    dict set touched [$net getName] 1
  } else {
    set net [dict get $border_net $name]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}
global_connect

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Every other cell is locked while the new cells are placed, and gets its
# own status back afterwards
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_insts [$inst getName]]} {
    continue
  }
  dict set statuses $inst [$inst getPlacementStatus]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

global_placement -skip_io -density $::env(ECO_PLACE_DENSITY)
dict for {name one} $anchored {
  [dict get $new_insts $name] setPlacementStatus PLACED
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement

# ------------------------------------------------------------------------------
# Sink nets by location
# ------------------------------------------------------------------------------

# Pins and sink nets are paired shortest distance first, over all pairs, so
# that no pin is left for a far sink once the near ones are full. A sink
# takes as many pins as it lost, scaled by the change in their number.
proc distribute {pins sinks} {
  global touched
  set lost 0
  foreach sink $sinks {
    incr lost [lindex $sink 1]
  }
  set room {}
  if {$lost == 0} {
    foreach sink $sinks {
      lappend room [expr {int(ceil(double([llength $pins]) / [llength $sinks]))}]
    }
  } else {
    set scale [expr {double([llength $pins]) / $lost}]
    foreach sink $sinks {
      lappend room [expr {int(ceil([lindex $sink 1] * $scale))}]
    }
  }

  set pairs {}
  set pin_index 0
  foreach iterm $pins {
    lassign [location [$iterm getInst]] x y
    set sink_index 0
    foreach sink $sinks {
      lassign $sink net count sink_x sink_y
      lappend pairs [list [expr {abs($x - $sink_x) + abs($y - $sink_y)}] $pin_index $sink_index]
      incr sink_index
    }
    incr pin_index
  }

  set chosen [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance pin_index sink_index
    if {[dict exists $chosen $pin_index] || [lindex $room $sink_index] <= 0} {
      continue
    }
    dict set chosen $pin_index $sink_index
    lset room $sink_index [expr {[lindex $room $sink_index] - 1}]
  }

  set pin_index 0
  foreach iterm $pins {
    set net [lindex $sinks [dict get $chosen $pin_index] 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    incr pin_index
  }
}

dict for {name iterms} $pending {
  set sinks {}
  foreach sink [dict get $border_sink $name] {
    lassign $sink net count x y
    set count [expr {[dict exists $taken [$net getName]] ? $count - [dict get $taken [$net getName]] : $count}]
    lappend sinks [list $net [expr {max(0, $count)}] $x $y]
  }
  distribute $iterms $sinks
}

# A clock leaf's slew grows with its wire. Sharing the leaves out by the
# counts that the unit had can leave a new flop far from its leaf's buffer,
# where the unit's flops now sit elsewhere. Such a clock pin moves to the
# nearest leaf of the same clock whose buffer has room, since the leaves of
# one clock stand at the same depth of the tree.
set leaf_reach [expr {30 * $dbu}]
set leaf_room  50
set leaf_moves 0
dict for {name iterms} $pending {
  set leaves {}
  foreach sink [dict get $border_sink $name] {
    lassign $sink net count x y
    if {[$net getSigType] eq "CLOCK" && [driver_of $net] ne "NULL"} {
      lappend leaves [list $net $x $y]
    }
  }
  if {[llength $leaves] < 2} {
    continue
  }
  foreach iterm $iterms {
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [location [$iterm getInst]] px py
    set net [$iterm getNet]
    set here [lsearch -index 0 -inline $leaves $net]
    if {$here eq ""} {
      continue
    }
    set distance [expr {abs($px - [lindex $here 1]) + abs($py - [lindex $here 2])}]
    if {$distance <= $leaf_reach} {
      continue
    }
    set best NULL
    set best_distance [expr {$distance - 10 * $dbu}]
    foreach leaf $leaves {
      lassign $leaf other x y
      set other_distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$other ne $net && $other_distance < $best_distance && [llength [$other getITerms]] <= $leaf_room} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$best getName] 1
      incr leaf_moves
    }
  }
}
utl::info FLW 1050 "eco1: $leaf_moves clock pins moved to a nearer leaf"

set enable_pins {}
dict for {name inst} $new_insts {
  set enable [$inst findITerm SE]
  if {$enable ne "NULL"} {
    lappend enable_pins $enable
  }
}
if {[llength $enable_pins] > 0 && [llength $scan_enable_sinks] == 0} {
  set scan_enable_sinks [list [list $scan_enable_net 1 0 0]]
}
if {[llength $enable_pins] > 0} {
  distribute $enable_pins $scan_enable_sinks
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc serpentine_key {x y} {
  global dbu block
  set band  [expr {10 * $dbu}]
  set width [expr {[[$block getDieArea] xMax] + 1}]
  set row [expr {$y / $band}]
  return [expr {$row * $width + ($row % 2 ? $width - $x : $x)}]
}

proc output_net {inst} {
  global block touched
  set qn  [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $qn connect $net
  }
  return $net
}

proc distance {first second} {
  lassign [location $first] x0 y0
  lassign [location $second] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# New flops in the order of the placement's serpentine
set keyed {}
dict for {name inst} $new_insts {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [location $inst] x y
    lappend keyed [list [serpentine_key $x $y] $inst]
  }
}
set new_flops [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]

# Chains that lost flops take the new ones, ordered by where they lost them,
# and each is brought to the same length
set hosts {}
set total [llength $new_flops]
foreach chain $chains {
  set kept {}
  set lost_keys {}
  foreach name [dict get $chain flops] {
    if {[dict exists $removed_names $name]} {
      lappend lost_keys $name
    } else {
      lappend kept [$block findInst $name]
    }
  }
  if {[llength $lost_keys] == 0} {
    continue
  }
  dict set chain kept $kept
  dict set chain lost [llength $lost_keys]
  incr total [llength $kept]
  lappend hosts $chain
}
set stitched 0
if {[llength $new_flops] > 0 && [llength $hosts] == 0} {
  utl::error FLW 1011 "eco1: new flops but no chain lost a flop"
}
set target [expr {double($total) / max(1, [llength $hosts])}]
set next 0
set host_index 0
foreach chain $hosts {
  incr host_index
  set kept [dict get $chain kept]
  set count [expr {$host_index == [llength $hosts] ? [llength $new_flops] - $next \
                     : max(0, int(round($target)) - [llength $kept])}]
  set count [expr {min($count, [llength $new_flops] - $next)}]
  set piece [lrange $new_flops $next [expr {$next + $count - 1}]]
  incr next $count

  # The piece goes where it adds the least wire, never after the last flop
  set best_position 0
  set best_cost -1
  set best_piece $piece
  if {[llength $piece] > 0} {
    foreach candidate [list $piece [lreverse $piece]] {
      for {set position 0} {$position < [llength $kept]} {incr position} {
        set cost [distance [lindex $candidate end] [lindex $kept $position]]
        if {$position > 0} {
          set previous [lindex $kept [expr {$position - 1}]]
          set cost [expr {$cost + [distance $previous [lindex $candidate 0]] - [distance $previous [lindex $kept $position]]}]
        }
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_cost $cost
          set best_position $position
          set best_piece $candidate
        }
      }
    }
  }
  if {[llength $kept] == 0} {
    utl::error FLW 1012 "eco1: chain [dict get $chain index] holds only removed flops"
  }
  set order [concat [lrange $kept 0 [expr {$best_position - 1}]] $best_piece [lrange $kept $best_position end]]

  # Links that changed are made again from the previous flop's output
  set old_flops [dict get $chain flops]
  set previous_of [dict create]
  for {set index 1} {$index < [llength $old_flops]} {incr index} {
    dict set previous_of [lindex $old_flops $index] [lindex $old_flops [expr {$index - 1}]]
  }
  set previous ""
  foreach inst $order {
    set name [$inst getName]
    set same [expr {[dict exists $new_insts $name] ? 0 \
                      : $previous eq "" ? [lindex $old_flops 0] eq $name \
                      : [dict exists $new_insts [$previous getName]] ? 0 \
                      : [dict exists $previous_of $name] && [dict get $previous_of $name] eq [$previous getName]}]
    if {!$same} {
      set source [expr {$previous eq "" ? [dict get $chain head_net] : [output_net $previous]}]
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        dict set touched [[$scan_in getNet] getName] 1
        $scan_in disconnect
      }
      $scan_in connect $source
      dict set touched [$source getName] 1
    }
    set previous $inst
  }
  set last [lindex $order end]
  if {[lindex $old_flops end] ne [$last getName] || [dict exists $new_insts [$last getName]]} {
    lassign [dict get $chain end_sink] kind sink
    set source [output_net $last]
    if {[$sink getNet] ne "NULL"} {
      dict set touched [[$sink getNet] getName] 1
    }
    $sink disconnect
    $sink connect $source
    dict set touched [$source getName] 1
  }
  incr stitched [llength $best_piece]
  utl::info FLW 1013 "eco1: chain [dict get $chain index] lost [dict get $chain lost] flops and took\
    [llength $best_piece], now [llength $order]"
}
if {$stitched != [llength $new_flops]} {
  utl::error FLW 1014 "eco1: $stitched of [llength $new_flops] new flops stitched"
}

# ------------------------------------------------------------------------------
# Cells and nets left without loads
# ------------------------------------------------------------------------------

set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![added_by_flow $inst] || ![is_buffer $inst]} {
      continue
    }
    set loads 0
    foreach iterm [signal_iterms $inst] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [signal_iterms $inst] {
        dict set touched [[$iterm getNet] getName] 1
      }
      dict set flow_changed [$inst getName] "[[$inst getMaster] getName] left without loads"
      record removed $inst
      incr removed_count
      odb::dbInst_destroy $inst
      set changed 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}

dict for {name inst} $new_insts {
  record added $inst
}
close $record

set frozen [open $work/eco1_frozen.toml w]
puts $frozen "\[frozen\]"
puts $frozen "except = \["
puts $frozen "  \"$prefix*\","
foreach name [lsort -dictionary [dict keys $flow_changed]] {
  set quoted "\"[string map {\\ \\\\ \" \\\"} $name]\","
  puts $frozen [format "  %-24s # %s" $quoted [dict get $flow_changed $name]]
}
puts $frozen "\]"
close $frozen

# Touched nets lose their wires, and routing takes them again
set touched_file [open $work/eco1_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  puts $touched_file $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $touched_file

utl::info FLW 1015 "eco1: [dict size $new_insts] cells added, $removed_count removed,\
  [dict size $touched] nets touched"

# A copy of a release cell can still read a removed flop through the flow's
# buffers. Its loads go over to the output of the new flop of the same name,
# which holds the same register.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0
      || [driver_of $net] ne "NULL" || ![dict exists $flop_output $name]} {
    continue
  }
  lassign [dict get $flop_output $name] flop pin
  if {![dict exists $new_insts $flop]} {
    continue
  }
  set output [[dict get $new_insts $flop] findITerm $pin]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set target [$output getNet]
  foreach iterm [$net getITerms] {
    set reader "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    $iterm disconnect
    $iterm connect $target
    utl::info FLW 1051 "eco1: $reader goes from the removed $flop/$pin onto [$target getName]"
  }
  dict set touched $name 1
  dict set touched [$target getName] 1
}

# Every net with a load must have a driver or an input port
set undriven {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 && [driver_of $net] eq "NULL"} {
    set readers {}
    foreach iterm [$net getITerms] {
      lappend readers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lappend undriven "[$net getName] (read by [lrange $readers 0 4])"
  }
}
if {[llength $undriven] > 0} {
  utl::error FLW 1041 "eco1: [llength $undriven] nets without a driver: [lrange $undriven 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/eco1_1_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/eco1_1_place.sdc
