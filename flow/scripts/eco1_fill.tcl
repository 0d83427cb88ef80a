# ==============================================================================
# eco1_fill.tcl  Fill, supply pins and the change record
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_2_route.odb eco1_2_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set work  $::env(ECO_DIR)

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Cells that now stand in the cleared area, by row
set places [read_lines $work/eco1_fill_places.txt]
lassign [lindex $places 0] word region_x0 region_y0 region_x1 region_y1
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
proc occupy {box} {
  global occupied region_y0 row_height
  set first [expr {int(floor(double([$box yMin] - $region_y0) / $row_height))}]
  set last  [expr {int(ceil(double([$box yMax] - $region_y0) / $row_height)) - 1}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend occupied $row [list [$box xMin] [$box xMax]]
  }
}

# Cleared cells at the edge reach beyond the area, and so do their neighbours
set reach_x0 $region_x0
set reach_x1 $region_x1
foreach line [lrange $places 1 end] {
  lassign $line name master_name x
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set reach_x0 [expr {min($reach_x0, $x)}]
  set reach_x1 [expr {max($reach_x1, $x + $width)}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > $reach_x0 && [$box xMin] < $reach_x1 \
        && [$box yMax] > $region_y0 && [$box yMin] < $region_y1} {
    occupy $box
  }
}

# Decaps and fill go back to their own places where those are still free,
# and filler placement closes the gaps that are left
set restored 0
foreach line [lrange $places 1 end] {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set row [expr {int(floor(double($y - $region_y0) / $row_height))}]
  set x1 [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $occupied $row]} {
    foreach span [dict get $occupied $row] {
      if {[lindex $span 0] < $x1 && [lindex $span 1] > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free || [$block findInst $name] ne "NULL"} {
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  occupy [$inst getBBox]
  incr restored
}
utl::info FLW 1032 "eco1: [expr {[llength $places] - 1}] fill and decap cells were cleared, $restored put back in place"

filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect

# Decap area of the cleared area, before the change and now
proc decap_area {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[regexp {^DECAP} $master_name] ? double([$master getWidth]) * [$master getHeight] : 0.0}]
}
set decap_before 0.0
foreach line [lrange $places 1 end] {
  set decap_before [expr {$decap_before + [decap_area [lindex $line 1]]}]
}
set decap_after 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $region_x0 && [$box xMin] < $region_x1 && [$box yMax] > $region_y0 && [$box yMin] < $region_y1} {
    set decap_after [expr {$decap_after + [decap_area [[$inst getMaster] getName]]}]
  }
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# Every cell of the start layout is looked up again: a cell that is gone was
# removed by the swap, and one that stands elsewhere has moved
set recorded [dict create]
set counts [dict create added 0 removed 0]
foreach line [lrange [read_lines $work/eco1_cells.csv] 1 end] {
  lassign [split $line ,] change name
  dict set recorded $name $change
  dict incr counts $change
}

set moved       {}
set resized     {}
set fill_gone   0
set other_gone  {}
set start_names [dict create]
foreach line [read_lines $work/eco1_start_places.txt] {
  lassign $line name x y orient master
  dict set start_names $name 1
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {[regexp {^(FILLER|DECAP)} $master]} {
      incr fill_gone
    } elseif {![dict exists $recorded $name]} {
      lappend other_gone $name
    }
    continue
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized "$name $master [[$inst getMaster] getName]"
  }
}

set repair_added 0
set fill_added   0
file copy -force $work/eco1_cells.csv $work/eco1_changes.csv
set csv [open $work/eco1_changes.csv a]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_names $name] || [dict exists $recorded $name]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill_added
    continue
  }
  lassign [$inst getLocation] x y
  puts $csv [format "added,%s,%s,%.3f,%.3f" $name [[$inst getMaster] getName] \
               [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr repair_added
}
foreach name $moved {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $csv [format "moved,%s,%s,%.3f,%.3f" $name [[$inst getMaster] getName] \
               [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $csv

set routed [llength [read_lines $work/eco1_routed_nets.txt]]
set record [open $work/eco1_record.txt w]
puts $record "Functional ECO of $::env(ECO_UNIT) on the release top"
puts $record ""
puts $record [format "%-40s %8d" "cells added by the swap" [dict get $counts added]]
puts $record [format "%-40s %8d" "cells added by repair" $repair_added]
puts $record [format "%-40s %8d" "cells removed" [dict get $counts removed]]
puts $record [format "%-40s %8d" "start cells moved" [llength $moved]]
puts $record [format "%-40s %8d" "start cells resized" [llength $resized]]
puts $record [format "%-40s %8d" "start cells gone unrecorded" [llength $other_gone]]
puts $record [format "%-40s %8d" "fill and decap cells cleared" [expr {[llength $places] - 1}]]
puts $record [format "%-40s %8d" "fill and decap cells put back in place" $restored]
puts $record [format "%-40s %8d" "fill and decap cells placed anew" $fill_added]
puts $record [format "%-40s %8d" "fill and decap cells gone" $fill_gone]
puts $record [format "%-40s %8.1f" "decap area of the cleared area, um2" [expr {$decap_before / $dbu / $dbu}]]
puts $record [format "%-40s %8.1f" "decap area there now, um2" [expr {$decap_after / $dbu / $dbu}]]
puts $record [format "%-40s %8d" "nets routed again" $routed]
puts $record ""
puts $record "Cells by name: eco1_changes.csv. Nets: eco1_routed_nets.txt."
foreach line $resized {
  puts $record "resized $line"
}
foreach name $other_gone {
  puts $record "gone $name"
}
close $record
utl::info FLW 1031 "eco1: [llength $moved] start cells moved, [llength $resized] resized,\
  [llength $other_gone] gone unrecorded, $routed nets routed again"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
