# ==============================================================================
# check_floorplan.tcl  Placed layout against floorplan and scan targets
# ==============================================================================

set level  $::env(LEVEL)
set failed 0

proc fail {text} {
  global failed
  puts "FAIL: $text"
  incr failed
}

proc pass {text} {
  puts "ok:   $text"
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The lane's outline is what 64% utilization gave release 1.0's netlist, and
# its settings now hold it. The 1.6 GHz grade's lane keeps the release's die,
# core, pins and tables, read from the release's placed DEF.
set targets [dict create \
  dtx_lane      [dict create utilization 64 outline {84.223 96.556} max_utilization 80 top_layer M6 \
                   supply_layer M6 chains 16] \
  dtx_lane_1600 [dict create design dtx_lane die {84.223 96.556} release RELEASE_DEF keepout {2 1} \
                   max_utilization 80 top_layer M6 supply_layer M6 chains 16] \
  dtx_top       [dict create aspect 2.4 aspect_tolerance 0.2 channel 12 edge 6 top_layer M7 chains 8]]
if {![dict exists $targets $level]} {
  puts "FAIL: no targets for level '$level'"
  exit 1
}
set target [dict get $targets $level]
set design $level
if {[dict exists $target design]} {
  set design [dict get $target design]
}

# ------------------------------------------------------------------------------
# Settings and layout
# ------------------------------------------------------------------------------

# CONFIG may list several files, each of which overrides the ones before it
set settings [dict create]
foreach config_file $::env(CONFIG) {
  if {![file exists $config_file]} {
    puts "FAIL: settings $config_file are missing"
    exit 1
  }
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  return [dict get $settings $name]
}

foreach lef $::env(LEFS) {
  if {![file exists $lef]} {
    puts "FAIL: LEF $lef is missing"
    exit 1
  }
  read_lef $lef
}
if {![file exists $::env(DEF)]} {
  puts "FAIL: DEF $::env(DEF) is missing"
  exit 1
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set slack [expr {$dbu / 100}]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc mid_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Side of a macro on which its signal pins lie, from the placed pin shapes
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [$iterm getBBox]
      set sum [expr {$sum + [mid_x $pin]}]
      incr count
    }
  }
  return [expr {$sum / $count < [mid_x $box] ? "west" : "east"}]
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]

if {[dict exists $target utilization]} {
  set wanted [dict get $target utilization]
  lassign [dict get $target outline] outline_x outline_y
  set die_setting [list 0 0 $outline_x $outline_y]
  if {[regexp -all -inline {\S+} [setting DIE_AREA]] ne $die_setting} {
    fail "DIE_AREA is '[setting DIE_AREA]', the outline sized for $wanted% is $die_setting"
  } elseif {[$die xMin] != 0 || [$die yMin] != 0 || [$die xMax] != round($outline_x * $dbu)
            || [$die yMax] != round($outline_y * $dbu)} {
    fail "die [um [$die dx]] x [um [$die dy]] um is not the outline sized for $wanted%"
  } else {
    pass "die [um [$die dx]] x [um [$die dy]] um, the outline sized for $wanted% at the floorplan"
  }
  if {$utilization < $wanted || $utilization > [dict get $target max_utilization]} {
    fail [format "placed utilization %.1f%% is outside %d%% to %d%%" \
      $utilization $wanted [dict get $target max_utilization]]
  } else {
    pass [format "placed utilization %.1f%%" $utilization]
  }
}

if {[dict exists $target release]} {
  if {[setting CORE_UTILIZATION] ne ""} {
    fail "CORE_UTILIZATION is '[setting CORE_UTILIZATION]', but the core is the release's"
  }
  if {$utilization > [dict get $target max_utilization]} {
    fail [format "placed utilization %.1f%% is above %d%%" $utilization [dict get $target max_utilization]]
  } else {
    pass [format "placed utilization %.1f%% in the release's core" $utilization]
  }
}

# ------------------------------------------------------------------------------
# Die, core, pins and tables against the release
# ------------------------------------------------------------------------------

# Pins, die, core rows and tables of a DEF written by the flow, as a dict
proc read_release_def {path} {
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found [dict create pins [dict create] tables [dict create] rows {}]

  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "no UNITS in $path"
  }
  dict set found units $units
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x0 y0 x1 y1]} {
    error "no rectangular DIEAREA in $path"
  }
  dict set found die [list $x0 $y0 $x1 $y1]

  foreach {line site x y} [regexp -all -inline -line {^ROW \S+ (\S+) (-?\d+) (-?\d+) .*$} $text] {
    dict lappend found rows [list $x $y]
  }

  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins_text]} {
    error "no PINS section in $path"
  }
  foreach statement [lrange [split $pins_text ";"] 0 end-1] {
    if {![regexp {^\s*- (\S+) } $statement -> name]} {
      error "unparsed pin statement '[string range [string trim $statement] 0 60]'"
    }
    if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> px py orient]} {
      error "pin $name has no place in $path"
    }
    if {$orient ne "N"} {
      error "pin $name is placed $orient, only N is read"
    }
    set shapes {}
    foreach {all layer x0 y0 x1 y1} [regexp -all -inline \
        {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement] {
      lappend shapes [list $layer [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]]
    }
    if {[llength $shapes] == 0} {
      error "pin $name has no shape in $path"
    }
    dict set found pins $name [lsort $shapes]
  }

  foreach {line name x y orient} [regexp -all -inline -line \
      {^\s*- (\S+) fakeregfile_128x64 \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;$} $text] {
    dict set found tables $name [list $x $y [dict get $orients $orient]]
  }
  return $found
}

if {[dict exists $target release]} {
  set variable [dict get $target release]
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL: $variable must name the release's placed DEF"
    exit 1
  }
  if {[catch {read_release_def $::env($variable)} release]} {
    puts "FAIL: release DEF $::env($variable) could not be read: $release"
    exit 1
  }
  if {[dict get $release units] != $dbu} {
    fail "the release's DEF has [dict get $release units] units per micron, this layout $dbu"
  }

  # Die
  lassign [dict get $target die] die_x die_y
  set die_now [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set die_wanted [list 0 0 [expr {round($die_x * $dbu)}] [expr {round($die_y * $dbu)}]]
  if {$die_now ne [dict get $release die]} {
    fail "die $die_now differs from the release's [dict get $release die]"
  } elseif {$die_now ne $die_wanted} {
    fail "die $die_now is not the outline of $die_x x $die_y um"
  } else {
    pass "die [um [$die dx]] x [um [$die dy]] um, the release's"
  }
  set die_setting [list 0 0 $die_x $die_y]
  if {[regexp -all -inline {\S+} [setting DIE_AREA]] ne $die_setting} {
    fail "DIE_AREA is '[setting DIE_AREA]', the release's outline is $die_setting"
  }

  # Core, as the rows span it
  set rows_now [lsort [lmap row [$block getRows] {
    lassign [$row getOrigin] x y
    list $x $y
  }]]
  if {$rows_now ne [lsort [dict get $release rows]]} {
    fail "[llength $rows_now] rows, not at the release's [llength [dict get $release rows]] row origins"
  } else {
    pass "core [um [$core dx]] x [um [$core dy]] um at ([um [$core xMin]], [um [$core yMin]]), the release's rows"
  }

  # Pins by name, layer and place
  set release_pins [dict get $release pins]
  set moved {}
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend names $name
    set shapes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $release_pins $name]} {
      lappend moved "$name (not in the release)"
    } elseif {[lsort $shapes] ne [dict get $release_pins $name]} {
      set was [lindex [dict get $release_pins $name] 0]
      set now [lindex [lsort $shapes] 0]
      lappend moved [format "%s (%s at %s %s um, release %s at %s %s um)" $name \
        [lindex $now 0] [um [lindex $now 1]] [um [lindex $now 2]] [lindex $was 0] [um [lindex $was 1]] [um [lindex $was 2]]]
    }
  }
  foreach name [dict keys $release_pins] {
    if {$name ni $names} {
      lappend moved "$name (missing)"
    }
  }
  if {[llength $moved] > 0} {
    fail "[llength $moved] pins differ from the release's, such as [lrange $moved 0 3]"
  } else {
    pass "[llength $names] pins on the release's layers and places"
  }

  # Tables where the release has them
  set tables_now [dict create]
  foreach inst [instances_of fakeregfile_128x64] {
    lassign [$inst getLocation] x y
    dict set tables_now [$inst getName] [list $x $y [$inst getOrient]]
  }
  if {[lsort -stride 2 $tables_now] ne [lsort -stride 2 [dict get $release tables]]} {
    fail "tables at '$tables_now', the release has '[dict get $release tables]'"
  } else {
    pass "tables at the release's places and orientations"
  }

  # Keep-out: no cell within the rows' halo around a table
  lassign [dict get $target keepout] halo_x halo_y
  foreach table [instances_of fakeregfile_128x64] {
    set box [$table getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    set inside {}
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {$inst ne $table && [$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend inside [$inst getName]
      }
    }
    if {[llength $inside] > 0} {
      fail "[llength $inside] cells within $halo_x x $halo_y um of [$table getName], such as [lrange $inside 0 3]"
    } else {
      pass "keep-out of $halo_x x $halo_y um around [$table getName] clear"
    }
  }
}

# ------------------------------------------------------------------------------
# Outline, macros and keep-outs
# ------------------------------------------------------------------------------

if {$design eq "dtx_lane"} {
  set tables [instances_of fakeregfile_128x64]
  if {[llength $tables] != 2} {
    fail "[llength $tables] tables, 2 expected"
  } else {
    lassign $tables west east
    if {abs([[$west getBBox] xMin] - [$core xMin]) > $slack} {
      fail "[$west getName] is not flush with the west core edge"
    } elseif {[pin_side $west] ne "east"} {
      fail "[$west getName] ([$west getOrient]) has its pins away from the logic"
    } else {
      pass "[$west getName] flush west, [$west getOrient], pins east"
    }
    if {abs([[$east getBBox] xMax] - [$core xMax]) > $slack} {
      fail "[$east getName] is not flush with the east core edge"
    } elseif {[pin_side $east] ne "west"} {
      fail "[$east getName] ([$east getOrient]) has its pins away from the logic"
    } else {
      pass "[$east getName] flush east, [$east getOrient], pins west"
    }
  }
}

if {$level eq "dtx_top"} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - [dict get $target aspect]) > [dict get $target aspect_tolerance]} {
    fail [format "outline %s x %s um is %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
  } else {
    pass [format "outline %s x %s um, %.2f:1" [um [$die dx]] [um [$die dy]] $aspect]
  }

  set lanes [instances_of dtx_lane]
  set lane_top [$die yMin]
  set lane_bottom [$die yMax]
  if {[llength $lanes] != 4} {
    fail "[llength $lanes] lanes, 4 expected"
  }
  set previous ""
  foreach lane $lanes {
    set box [$lane getBBox]
    set lane_top [expr {max($lane_top, [$box yMax])}]
    set lane_bottom [expr {min($lane_bottom, [$box yMin])}]
    if {[$lane getOrient] ne "R0"} {
      fail "[$lane getName] is [$lane getOrient], not R0"
    }
    if {[$box yMin] - [$die yMin] > [dict get $target edge] * $dbu} {
      fail "[$lane getName] stands [um [expr {[$box yMin] - [$die yMin]}]] um from the south edge"
    }
    if {$previous ne ""} {
      set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      if {$gap <= 0} {
        fail "[$lane getName] is not east of [$previous getName]"
      } elseif {$gap > [dict get $target channel] * $dbu + $slack} {
        fail "channel of [um $gap] um between [$previous getName] and [$lane getName]"
      } else {
        pass "[$previous getName] to [$lane getName]: channel of [um $gap] um"
      }

      # Keep-out: nothing but the supply grid between two lanes
      set x0 [[$previous getBBox] xMax]
      set x1 [$box xMin]
      foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 &&
            [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
          fail "[$inst getName] stands in the channel east of [$previous getName]"
        }
      }
    }
    set previous $lane
  }

  set rams [concat [instances_of fakeram_256x64] [instances_of fakeram7_128x64]]
  if {[llength $rams] != 8} {
    fail "[llength $rams] RAMs, 8 expected"
  }
  set centre [$die xCenter]
  foreach ram $rams {
    set box [$ram getBBox]
    set facing [expr {[mid_x $box] < $centre ? "east" : "west"}]
    if {[$box yMin] < $lane_top} {
      fail "[$ram getName] reaches below the lanes' north edge"
    } elseif {[$die yMax] - [$box yMax] - ([$box yMax] - [$box yMin]) > [dict get $target edge] * $dbu} {
      fail "[$ram getName] is neither against the north edge nor under a RAM there"
    } elseif {[pin_side $ram] ne $facing} {
      fail "[$ram getName] ([$ram getOrient]) has its pins away from the logic"
    } else {
      pass "[$ram getName] in the north band, [$ram getOrient], pins $facing"
    }
  }

  # Only the south ports' buffers stand below the lanes
  set stray 0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$cell yMin] < $lane_top && [$cell yMax] > $lane_bottom} {
      incr stray
    }
  }
  if {$stray > 0} {
    fail "$stray cells stand beside the lanes, outside the band and the port rows"
  } else {
    pass "all cells in the band north of the lanes or in the port rows under them"
  }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc edge_of {bterm} {
  global die slack
  set box [$bterm getBBox]
  if {abs([$box yMax] - [$die yMax]) <= $slack} { return north }
  if {abs([$box yMin] - [$die yMin]) <= $slack} { return south }
  if {abs([$box xMin] - [$die xMin]) <= $slack} { return west }
  return east
}

set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', the target is $top_layer"
} else {
  pass "routing to $top_layer"
}

set misplaced {}
set high {}
set width [$die dx]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend high $name
      }
    }
  }
  set edge [edge_of $bterm]
  set x [mid_x [$bterm getBBox]]
  if {$design eq "dtx_lane"} {
    switch -glob -- $name {
      lclk      { set ok [expr {$edge eq "south" && abs($x - [$die xCenter]) <= $width / 10}] }
      dac_*     { set ok [expr {$edge eq "south" && abs($x - [$die xCenter]) <= $width / 4}] }
      lrst_n    { set ok [expr {$edge eq "south"}] }
      default   { set ok [expr {$edge eq "north"}] }
    }
  } else {
    if {[regexp {^(?:dac(\d)_|lclk(\d)$|lrst(\d)_n$)} $name -> d c r]} {
      set lane [$block findInst "u_lane$d$c$r"]
      set ok [expr {$edge eq "south" && $lane ne "NULL" &&
                    $x >= [[$lane getBBox] xMin] && $x <= [[$lane getBBox] xMax]}]
    } else {
      set ok [expr {$edge eq "north"}]
    }
  }
  if {!$ok} {
    lappend misplaced "$name ($edge)"
  }
}
if {[llength $misplaced] > 0} {
  fail "[llength $misplaced] ports off their side, such as [lrange $misplaced 0 5]"
} else {
  pass "every port on its side"
}
if {[llength $high] > 0} {
  fail "[llength $high] ports above $top_layer, such as [lrange $high 0 5]"
}

if {[dict exists $target supply_layer]} {
  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          lappend supply_layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  if {$supply_layers ne [list [dict get $target supply_layer]]} {
    fail "supply pins on '$supply_layers', the target is [dict get $target supply_layer]"
  } else {
    pass "supply pins on $supply_layers"
  }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The scan output port that a net reaches through buffers, or the flop whose
# SI it reaches
proc next_in_chain {net} {
  set queue [list $net]
  for {set index 0} {$index < [llength $queue] && $index < 256} {incr index} {
    set net [lindex $queue $index]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[is_buffer $inst] && [$iterm isInputSignal]} {
        set onward [[output_pin $inst] getNet]
        if {$onward ne "NULL"} {
          lappend queue $onward
        }
      }
    }
  }
  return [list none ""]
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[is_buffer $driver]} {
      set iterm [input_pin $driver]
    } else {
      return "cell [$driver getName]"
    }
  }
  return ""
}

set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flops without scan, such as [lrange $plain 0 3]"
}

if {[setting SCAN_CHAINS] != [dict get $target chains]} {
  fail "SCAN_CHAINS is '[setting SCAN_CHAINS]', the target is [dict get $target chains]"
}

set chains 0
set on_chain [dict create]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  lassign [next_in_chain [$bterm getNet]] kind item
  if {$kind ne "flop"} {
    continue
  }
  set clocks {}
  set length 0
  while {$kind eq "flop"} {
    if {[dict exists $on_chain $item]} {
      fail "[$item getName] is on two chains"
      break
    }
    dict set on_chain $item 1
    lappend clocks [clock_root $item]
    incr length
    lassign [next_in_chain [[$item findITerm QN] getNet]] kind item
  }
  incr chains
  set clocks [lsort -unique $clocks]
  if {$kind ne "port"} {
    fail "chain from [$bterm getName] ends in no scan output"
  } elseif {[llength $clocks] != 1 || [string match "cell *" $clocks] || $clocks eq ""} {
    fail "chain [$bterm getName] to $item has shift clocks '$clocks'"
  } else {
    pass "chain [$bterm getName] to $item: $length flops on $clocks"
  }
}
if {$chains != [dict get $target chains]} {
  fail "$chains scan chains, the target is [dict get $target chains]"
}
set loose [expr {[llength $flops] - [dict size $on_chain]}]
if {$loose > 0} {
  fail "$loose scan flops on no chain"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failed > 0} {
  puts "check_floorplan: $level FAIL ($failed)"
  exit 1
}
puts "check_floorplan: $level PASS"
