# ==============================================================================
# g1600_top_repair.tcl  Grade lanes in the ECO'd top, timing and repair
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ------------------------------------------------------------------------------
# Lane abstract
# ------------------------------------------------------------------------------

# The routed top keeps the release lane's master, so the grade's abstract must
# have exactly its size and pins: every pin with its direction, use, layers
# and shapes. Anything else stops the stage.
proc lef_outline {path} {
  set width  ""
  set height ""
  set pins   [dict create]
  set pin    ""
  foreach line [split [read_text $path] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {$pin ne ""} {
      if {[llength $words] == 2 && [lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
        set pin ""
      } else {
        dict lappend pins $pin [join $words]
      }
    } elseif {[lindex $words 0] eq "SIZE"} {
      lassign $words - width - height
    } elseif {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
      dict set pins $pin {}
    }
  }
  if {$width eq "" || [dict size $pins] == 0} {
    utl::error FLW 1140 "g1600: no SIZE or no PIN in $path"
  }
  return [list $width $height $pins]
}

lassign [lef_outline $::env(G1600_RELEASE_LEF)] release_width release_height release_pins
lassign [lef_outline $::env(G1600_LANE_LEF)] lane_width lane_height lane_pins
if {$lane_width != $release_width || $lane_height != $release_height} {
  utl::error FLW 1142 "g1600: lane abstract is $lane_width x $lane_height um, the release's\
    $release_width x $release_height um"
}
set differing {}
foreach name [lsort -unique [concat [dict keys $release_pins] [dict keys $lane_pins]]] {
  if {![dict exists $lane_pins $name] || ![dict exists $release_pins $name]
      || [dict get $lane_pins $name] ne [dict get $release_pins $name]} {
    lappend differing $name
  }
}
if {[llength $differing]} {
  utl::error FLW 1143 "g1600: [llength $differing] lane pins differ from the release's,\
    first [lrange $differing 0 4]"
}
utl::info FLW 1144 "g1600: lane abstract $::env(G1600_LANE_LEF) has the release's size\
  ($lane_width x $lane_height um) and its [dict size $lane_pins] pins"

# ------------------------------------------------------------------------------
# Design, parasitics and constraints
# ------------------------------------------------------------------------------

# The grade lane's Liberty comes in through the corners' library lists. Port
# budgets count from the built tree, so the parasitics are read before the
# constraints.
read_db $::env(G1600_START_ODB)
set block [ord::get_db_block]
set lane_master [[ord::get_db] findMaster dtx_lane]
if {$lane_master eq "NULL"} {
  utl::error FLW 1145 "g1600: the start database has no dtx_lane master"
}
set dbu [$block getDbUnitsPerMicron]
if {[$lane_master getWidth] != round($lane_width * $dbu) || [$lane_master getHeight] != round($lane_height * $dbu)} {
  utl::error FLW 1146 "g1600: the start database's lane master differs in size from the abstract"
}

source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(G1600_START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing figures
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/g1600_timing.rpt w]
set picoseconds [sta::time_sta_ui 1e-12]
proc ps {time} {
  global picoseconds
  return [expr {[sta::time_sta_ui $time] / $picoseconds}]
}

proc note {line} {
  global report
  puts $report $line
  puts "g1600: $line"
}

# Worst and total negative slack by capture clock: setup at the slow corner,
# hold at both
proc clock_figures {label} {
  set worst_all 1e30
  foreach {check delay corner} {setup max slow hold min slow hold min fast} {
    set worst [dict create]
    set total [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 \
                        -endpoint_path_count 1] {
      set clock [expr {[$path_end target_clk] eq "NULL" ? "unclocked" : [get_name [$path_end target_clk]]}]
      set slack [ps [$path_end slack]]
      if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
        dict set worst $clock $slack
      }
      dict set total $clock 0.0
    }
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set clock [expr {[$path_end target_clk] eq "NULL" ? "unclocked" : [get_name [$path_end target_clk]]}]
      dict set total $clock [expr {[dict get $total $clock] + min(0.0, [ps [$path_end slack]])}]
    }
    foreach clock [lsort [dict keys $worst]] {
      note [format "%-7s %-6s %-5s %-10s wns %8.1f tns %9.1f ps" $label $check $corner $clock \
              [dict get $worst $clock] [dict get $total $clock]]
      set worst_all [expr {min($worst_all, [dict get $worst $clock])}]
    }
  }
  return $worst_all
}

# Each lane's worst RF-DAC path, split at the lane's pins: the top's lclk feed
# up to the lane's lclk pin, the lane's own arc to its dac_ pin, and the top's
# buffers and wire to the dacN pin
proc dac_figures {label} {
  foreach {check delay corner property} {setup max slow arrival_max_rise hold min fast arrival_min_rise} {
    foreach lane {0 1 2 3} {
      set path_end [lindex [find_timing_paths -to [get_ports dac${lane}_*] -path_delay $delay \
                              -corner $corner] 0]
      set points [$path_end points]
      set feed   [get_property [get_pins u_lane$lane/lclk] $property]
      set lane_pin [ps [[lindex $points 0] arrival]]
      set port_pin [ps [[lindex $points end] arrival]]
      note [format "%-7s %-6s %-5s dac%d %-20s slack %7.1f feed %5.1f lane %6.1f output %5.1f top %5.1f ps" \
              $label $check $corner $lane [get_full_name [$path_end pin]] [ps [$path_end slack]] $feed \
              [expr {$lane_pin - $feed}] [expr {$port_pin - $lane_pin}] [expr {$feed + $port_pin - $lane_pin}]]
    }
  }
}

clock_figures before
dac_figures before

# ------------------------------------------------------------------------------
# Repair of the top's buffers
# ------------------------------------------------------------------------------

# Each buffer on a late path of the top is tried as every buffer of the kit
# that layout may use, up to twice its own area so that the rows around it
# can take it. Of the cells that bring every end through it to its setup
# target, it keeps the one with the most hold slack, so that a hold buffer
# gives up no more delay than it must. Where none reaches the target, it
# keeps the fastest, or a smaller one within 1 ps of it. Hold keeps its
# margin at both corners in either case.
set setup_margin [expr {$::env(G1600_SETUP_MARGIN) * $picoseconds}]
set hold_margin  $::env(G1600_HOLD_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

# The lanes' views time their inputs against the lane's lclk pin, while a
# scan chain's first register inside the lane may sit on lclk/4, whose setup
# uncertainty is 61.4 ps larger, and the lane's own cells take their 5%
# derate only in flat timing. Paths from the top into a lane on an lclk
# therefore keep a larger setup target.
set lane_margin [expr {$::env(G1600_LANE_INPUT_MARGIN) * $picoseconds}]
set lane_inputs [get_pins -of_objects [get_cells u_lane*] -filter "direction == input"]

proc setup_target {path_end} {
  set target $::env(G1600_SETUP_MARGIN)
  set clock [$path_end target_clk]
  if {$clock ne "NULL" && [string match lclk* [get_name $clock]]
      && [regexp {^u_lane[0-9]+/} [get_full_name [$path_end pin]]]} {
    set target [expr {$target + $::env(G1600_LANE_INPUT_MARGIN)}]
  }
  return $target
}

set candidates {}
foreach cell [get_lib_cells *_SS_*/BUFx*] {
  if {![get_property $cell dont_use]} {
    lappend candidates $cell
  }
}
if {[llength $candidates] == 0} {
  utl::error FLW 1147 "g1600: no buffer of the slow corner's libraries to size with"
}

proc worst_slack {pins delay corner} {
  set worst 1e30
  foreach path_end [find_timing_paths -through $pins -path_delay $delay -corner $corner \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [ps [$path_end slack]])}]
  }
  return $worst
}

# Least setup slack over the setup target of the ends through the pins
proc setup_excess {pins} {
  set worst 1e30
  foreach path_end [find_timing_paths -through $pins -path_delay max -corner slow \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set worst [expr {min($worst, [ps [$path_end slack]] - [setup_target $path_end])}]
  }
  return $worst
}

proc size_buffer {inst original} {
  global candidates hold_margin
  set pins  [get_pins -of_objects $inst -filter "direction == output"]
  set start [get_lib_cells -of_objects $inst]
  set limit [expr {2.0 * [get_property [lindex [get_lib_cells */$original] 0] area] + 1e-6}]
  set met   ""
  set best  ""
  foreach cell $candidates {
    if {[get_property $cell area] > $limit} {
      continue
    }
    replace_cell $inst $cell
    set hold [expr {min([worst_slack $pins min slow], [worst_slack $pins min fast])}]
    if {$hold < $hold_margin} {
      continue
    }
    set excess [setup_excess $pins]
    set area   [get_property $cell area]
    if {$excess >= 0 && ($met eq "" || $hold > [lindex $met 1] + 1.0
                          || ($hold > [lindex $met 1] - 1.0 && $area < [lindex $met 2]))} {
      set met [list $cell $hold $area]
    }
    if {$best eq "" || $excess > [lindex $best 1] + 1.0
        || ($excess > [lindex $best 1] - 1.0 && $area < [lindex $best 2])} {
      set best [list $cell $excess $area]
    }
  }
  set chosen [expr {$met ne "" ? [lindex $met 0] : [lindex $best 0]}]
  replace_cell $inst [expr {$chosen eq "" ? $start : $chosen}]
  return [expr {$chosen eq "" ? "" : [get_name $chosen]}]
}

# The router keeps the layout's wires and routes again only what changes
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A buffer's best size depends on its neighbours', so the first round
# speeds up the late paths buffer by buffer, from each end backwards, and two
# more rounds try every resized buffer again, which gives back the hold that
# the target leaves. Paths go stale once a cell changes, so the buffers of
# each round are named first.
set resized [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set names [dict create]
  foreach name [dict keys $resized] {
    dict set names $name 1
  }
  foreach path_end [concat \
      [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
         -group_path_count 100000 -endpoint_path_count 1] \
      [find_timing_paths -to $lane_inputs -path_delay max -corner slow \
         -slack_max [expr {$setup_margin + $lane_margin}] -group_path_count 100000 -endpoint_path_count 1]] {
    if {[ps [$path_end slack]] >= [setup_target $path_end]} {
      continue
    }
    foreach point [lreverse [$path_end points]] {
      set pin [$point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
  }
  if {[dict size $names] == 0} {
    break
  }
  foreach name [dict keys $names] {
    set inst [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    if {![regexp {^BUFx} $master]} {
      continue
    }
    if {![dict exists $resized $name]} {
      dict set resized $name start $master
    }
    set cell [size_buffer $inst [dict get $resized $name start]]
    dict set resized $name now [expr {$cell eq "" ? $master : $cell}]
  }
}

note "[dict size $resized] buffers on late paths tried"

# ------------------------------------------------------------------------------
# RF-DAC port buffers
# ------------------------------------------------------------------------------

# The window at the dacN pins is split between the lane and the top, and the
# top's part (the lclk feed to the lane's pin, and the buffer and wire from
# the lane's dac_ pin to the top's) must stay within G1600_DAC_TOP_BUDGET.
# Where it does not, the port's buffer takes the size that gives the least
# top part, up to twice its own area.
proc dac_top_part {port} {
  set path_end [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0]
  set points   [$path_end points]
  set lane     [lindex [split [get_full_name [$path_end startpoint]] /] 0]
  set feed     [get_property [get_pins $lane/lclk] arrival_max_rise]
  return [expr {$feed + [ps [[lindex $points end] arrival]] - [ps [[lindex $points 0] arrival]]}]
}

set dac_budget $::env(G1600_DAC_TOP_BUDGET)
set dac_sized  0
foreach port [get_ports dac*] {
  if {[dac_top_part $port] <= $dac_budget} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  set inst   [get_cells -of_objects $driver]
  set name   [get_full_name $inst]
  set master [get_name [get_lib_cells -of_objects $inst]]
  if {![regexp {^BUFx} $master]} {
    continue
  }
  set limit [expr {2.0 * [get_property [lindex [get_lib_cells */$master] 0] area] + 1e-6}]
  set best  [list $master [dac_top_part $port]]
  foreach cell $candidates {
    if {[get_property $cell area] > $limit} {
      continue
    }
    replace_cell $inst $cell
    if {min([worst_slack $driver min slow], [worst_slack $driver min fast]) < $hold_margin} {
      continue
    }
    set part [dac_top_part $port]
    if {$part < [lindex $best 1] - 0.5} {
      set best [list [get_name $cell] $part]
    }
  }
  replace_cell $inst [lindex [get_lib_cells */[lindex $best 0]] 0]
  if {![dict exists $resized $name]} {
    dict set resized $name start $master
  }
  dict set resized $name now [lindex $best 0]
  incr dac_sized
}
note "$dac_sized RF-DAC port buffers sized for the top's part of the window"

# ------------------------------------------------------------------------------
# Repair of slew and load
# ------------------------------------------------------------------------------

# A lane's input can load the top's net more than the release lane did, so
# the driver of each net with a slew or load beyond its limit is sized within
# its own function (the name's stem before the drive), to the smallest cell
# that clears the net while setup and hold keep their margins. A slew must
# end a margin below its limit, since sign-off extracts the wires afresh.
set slew_share [expr {1.0 - $::env(G1600_SLEW_MARGIN) / 100.0}]

# Pins beyond a limit, each with the kind and value of its limit
proc limit_violators {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins [dict create]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin limit]} {
      dict set pins $pin [list $kind $limit]
    }
  }
  return $pins
}

proc cell_stem {name} {
  if {[regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> stem]} {
    return $stem
  }
  return ""
}

proc net_pins {inst} {
  set names {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      lappend names {*}[lmap other [get_pins -quiet -of_objects $net] {get_full_name $other}]
      lappend names {*}[lmap port [get_ports -quiet -of_objects $net] {get_full_name $port}]
    }
  }
  return $names
}

set stems [dict create]
foreach cell [get_lib_cells *_SS_*/*] {
  set stem [cell_stem [get_name $cell]]
  if {$stem ne "" && ![get_property $cell dont_use] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} $stem]} {
    dict lappend stems $stem $cell
  }
}

proc size_for_limits {inst limits} {
  global stems hold_margin slew_share
  set start [get_lib_cells -of_objects $inst]
  set stem  [cell_stem [get_name $start]]
  if {![dict exists $stems $stem]} {
    return ""
  }
  set pins  [get_pins -of_objects $inst -filter "direction == output"]
  set floor [expr {min($::env(G1600_SETUP_MARGIN), [worst_slack $pins max slow])}]
  set best  ""
  foreach cell [dict get $stems $stem] {
    replace_cell $inst $cell
    if {[worst_slack $pins max slow] < $floor
        || min([worst_slack $pins min slow], [worst_slack $pins min fast]) < $hold_margin} {
      continue
    }
    set net  [net_pins $inst]
    set over [llength [lmap pin [dict keys [limit_violators]] {expr {$pin in $net ? $pin : [continue]}}]]
    dict for {pin limit} $limits {
      lassign $limit kind value
      if {$kind eq "slew" && $pin in $net && [get_property [get_pins $pin] slew_max] > $slew_share * $value} {
        incr over
      }
    }
    set area [get_property $cell area]
    if {$best eq "" || $over < [lindex $best 1] || ($over == [lindex $best 1] && $area < [lindex $best 2])} {
      set best [list $cell $over $area]
    }
  }
  replace_cell $inst [expr {$best eq "" ? $start : [lindex $best 0]}]
  return [expr {$best eq "" ? "" : [get_name [lindex $best 0]]}]
}

set limits [limit_violators]
foreach name [dict keys $limits] {
  note "beyond its [lindex [dict get $limits $name] 0] limit of [lindex [dict get $limits $name] 1]: $name"
}

# A larger driver loads its own inputs more, so a second round follows
for {set round 1} {$round <= 2} {incr round} {
  set drivers {}
  foreach name [dict keys [limit_violators]] {
    set object [get_pins -quiet $name]
    if {[llength $object] == 0} {
      set object [get_ports -quiet $name]
    }
    foreach net [get_nets -quiet -of_objects $object] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {![[[$block findInst $inst] getMaster] isBlock]} {
          lappend drivers $inst
        }
      }
    }
  }
  if {[llength $drivers] == 0} {
    break
  }
  foreach name [lsort -unique $drivers] {
    set inst [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $inst]]
    if {![dict exists $resized $name]} {
      dict set resized $name start $master
    }
    set cell [size_for_limits $inst $limits]
    dict set resized $name now [expr {$cell eq "" ? $master : $cell}]
  }
}
set left [dict keys [limit_violators]]
if {[llength $left]} {
  utl::warn FLW 1151 "g1600: [llength $left] pins keep a slew or load beyond the limit, first [lrange $left 0 4]"
}

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------

# A cell of the top takes the next slower threshold where every end through
# it keeps its setup target plus the recovery's margin and hold keeps its
# margin, first SLVT to LVT and then LVT to RVT. The flavours share footprint
# and pins, so nothing moves. The clock network and the RF-DAC port buffers
# keep theirs. A swap also changes the load on its inputs' nets, which the
# test through the cell does not see, so the margin stays above the repair's.
set recover_extra [expr {$::env(G1600_RECOVER_MARGIN) - $::env(G1600_SETUP_MARGIN)}]
set dac_drivers [dict create]
foreach port [get_ports dac*] {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    dict set dac_drivers [get_full_name [get_cells -of_objects $pin]] 1
  }
}

proc in_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

set recovered [dict create SL 0 L 0]
foreach {from to} {SL L L R} {
  foreach db_inst [$block getInsts] {
    set master [[$db_inst getMaster] getName]
    if {![regexp "^(.+)_ASAP7_75t_${from}\$" $master -> base]
        || [regexp {^(TAPCELL|FILLER|DECAP|ICG|TIE)} $master]} {
      continue
    }
    set name [$db_inst getName]
    if {[dict exists $dac_drivers $name] || [regexp {^(clkbuf|clkload)} $name]
        || [in_clock_network $db_inst]} {
      continue
    }
    set target [lindex [get_lib_cells -quiet *_SS_*/${base}_ASAP7_75t_$to] 0]
    if {$target eq "" || [get_property $target dont_use]} {
      continue
    }
    set inst [get_cells $name]
    set pins [get_pins -of_objects $inst -filter "is_clock == 0"]
    if {[llength $pins] == 0 || [setup_excess $pins] < $recover_extra} {
      continue
    }
    set hold_floor [expr {min($hold_margin, [worst_slack $pins min slow], [worst_slack $pins min fast])}]
    replace_cell $inst $target
    if {[setup_excess $pins] < $recover_extra
        || min([worst_slack $pins min slow], [worst_slack $pins min fast]) < $hold_floor} {
      replace_cell $inst [lindex [get_lib_cells *_SS_*/$master] 0]
      continue
    }
    if {![dict exists $resized $name]} {
      dict set resized $name start $master
    }
    dict set resized $name now [get_name $target]
    dict incr recovered $from
  }
}
note "threshold recovery: [dict get $recovered SL] cells from SLVT to LVT, [dict get $recovered L] from LVT to RVT"

set changed {}
dict for {name entry} $resized {
  if {[dict get $entry now] ne [dict get $entry start]} {
    lappend changed $name
    note [format "resized %-24s %-22s -> %s" $name [dict get $entry start] [dict get $entry now]]
  }
}
note "[llength $changed] cells resized"

# ------------------------------------------------------------------------------
# Placement of the resized cells
# ------------------------------------------------------------------------------

# Fill and decap cells beside each cell that grew make room for it, and
# every other cell is locked while the resized ones are legalized. The fill stage closes
# the gaps again.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach      [expr {2 * $dbu}]
set spans      [dict create]
set is_changed [dict create]
foreach name $changed {
  dict set is_changed $name 1
  set inst [$block findInst $name]
  set start_width [[[ord::get_db] findMaster [dict get $resized $name start]] getWidth]
  if {[[$inst getMaster] getWidth] <= $start_width} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {[$box yMin] / $row_height - 1}]
  set last  [expr {([$box yMax] - 1) / $row_height + 1}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend spans $row [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
}

set cleared 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  if {![dict exists $spans $row]} {
    continue
  }
  foreach span [dict get $spans $row] {
    if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
      odb::dbInst_destroy $inst
      incr cleared
      break
    }
  }
}
note "$cleared fill and decap cells cleared beside the resized cells"

if {[llength $changed]} {
  set statuses [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $is_changed [$inst getName]] && [$inst isPlaced]} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement
}

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

set touched [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[dict size $touched] nets of the resized cells routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/g1600_congestion.rpt

if {[dict size $touched]} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/g1600_route_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
}

# A net with two pins or more and no wire is left open
set open {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  utl::error FLW 1148 "g1600: [llength $open] nets have no wire, first [lrange $open 0 4]"
}

# ------------------------------------------------------------------------------
# Timing on the extracted layout
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set worst_after [clock_figures after]
dac_figures after
close $report
if {$worst_after < 0} {
  utl::warn FLW 1149 "g1600: the top still misses by [format %.1f $worst_after] ps after repair"
}

orfs_write_db $::env(RESULTS_DIR)/g1600_1_repair.odb.new
orfs_write_sdc $::env(RESULTS_DIR)/g1600_1_repair.sdc.new
