# ==============================================================================
# rfdac_view.tcl  RF-DAC output timing of the flat top
# ==============================================================================

# Inputs come from the environment, since sta takes no script arguments
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc cannot_run {message} {
  puts stderr "rfdac_view: cannot run: $message"
  exit 2
}

set corner [setting CORNER ""]
set corner_codes {slow SS fast FF typical TT}
if {![dict exists $corner_codes $corner]} {
  cannot_run "CORNER must be slow, fast or typical, not '$corner'"
}
set code [dict get $corner_codes $corner]

set top       [setting TOP dtx_top]
set netlists  [setting NETLISTS "build/dtx_lane/final/dtx_lane.v build/$top/final/$top.v"]
set spef      [setting SPEF build/$top/final/$top.spef]
set lane_spef [setting LANE_SPEF build/dtx_lane/final/dtx_lane.spef]
set lanes     [setting LANES {u_lane0 u_lane1 u_lane2 u_lane3}]
set sdc       [setting SDC constraints/$top.flat.func.sdc]
set kit_lib   [setting KIT_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
set views     [setting VIEW_DIR build/$top/views]
set reports   [setting REPORT_DIR build/rfdac]/$corner
set commit    [setting COMMIT "not recorded"]

set liberty_file $views/${top}_rfdac_$corner.lib
set table_file   $views/${top}_rfdac_$corner.csv

# ==============================================================================
# Design at this corner
# ==============================================================================

set versions {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set libraries {}
foreach vt {RVT LVT SLVT} {
  dict for {group version} $versions {
    set matches [glob -nocomplain $kit_lib/asap7sc7p5t_${group}_${vt}_${code}_nldm_$version.lib*]
    if {[llength $matches] != 1} {
      cannot_run "no single $group $vt $code library of version $version in $kit_lib"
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

# Operating point as the kit states it
set channel [open [lindex $libraries 0] rb]
if {[string match *.gz [lindex $libraries 0]]} {
  zlib push gunzip $channel
}
set head [read $channel 20000]
close $channel
foreach quantity {voltage temperature} {
  if {![regexp "nom_$quantity\\s*:\\s*(\[-0-9.\]+)" $head -> nominal($quantity)]} {
    cannot_run "no nom_$quantity in [lindex $libraries 0]"
  }
}

file mkdir $reports $views
set joined_spef $reports/[file rootname [file tail $spef]].joined.spef
set inner_spef  $reports/[file rootname [file tail $lane_spef]].inner.spef
source [file join [file dirname [info script]] spef_join.tcl]
if {[catch join_boundary_nets message]} {
  cannot_run "joining the nets across the lane boundary: $message"
}

# The clock tree must be in place before the constraints are read, as in the
# flat check, although the RF-DAC budgets count from the lclk pins.
suppress_msg 1212
sta::set_thread_count [setting THREADS 1]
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

# Nets with loads but no parasitics would give early arrivals
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set driver 0
foreach line [split $text \n] {
  if {$driver && [string match "  *" $line]} {
    incr unannotated
  }
  set driver [regexp {^ \S} $line]
}
if {$unannotated} {
  puts stderr "rfdac_view: $unannotated nets have no parasitics"
  exit 1
}

# ==============================================================================
# Arrivals at every RF-DAC output
# ==============================================================================
# Each figure is the path from the lclkN port through the lane's tree and the
# launching register to the output, so the tree's insertion is part of it. A
# query that asks for the rising edge of lclkN finds no path from any other
# edge or clock, and that is an error here.

set picoseconds [sta::time_sta_ui 1e-12]
proc ps {time} {
  global picoseconds
  return [expr {[sta::time_sta_ui $time] / $picoseconds}]
}

set groups       {phase_a 3 weight_a 12 phase_b 3 weight_b 12}
set table_fields {corner lane group bit port sample
                  late_rise late_fall early_rise early_fall
                  late_rise_slew late_fall_slew early_rise_slew early_fall_slew
                  setup_slack hold_slack clock_late clock_early register register_cell macro_cells}
set rows {}
set macro_total 0

foreach lane_index {0 1 2 3} {
  set clock [get_clocks -quiet lclk$lane_index]
  if {[llength $clock] != 1} {
    cannot_run "no clock lclk$lane_index"
  }
  set ports [get_ports -quiet dac${lane_index}_*]
  set expected 0
  dict for {group width} $groups {
    incr expected [expr {2 * $width}]
  }
  if {[llength $ports] != $expected} {
    cannot_run "lane $lane_index has [llength $ports] RF-DAC output bits, $expected expected"
  }

  foreach port [lsort -dictionary [lmap port $ports {get_full_name $port}]] {
    if {![regexp "^dac${lane_index}_(\[a-z\]+_\[ab\])\\\[(\\d+)\\\]$" $port -> group bit]} {
      cannot_run "unexpected port name $port"
    }
    set row [dict create corner $corner lane $lane_index group $group bit $bit port $port \
               sample [expr {$bit / [dict get $groups $group]}]]
    set setup_slack {}
    set hold_slack {}
    foreach delay {max min} kind {late early} {
      foreach edge {rise fall} {
        set path_end [find_timing_paths -path_delay $delay -rise_from $clock \
                        -${edge}_to [get_ports $port] -group_path_count 1]
        if {[llength $path_end] != 1 || ![$path_end is_output_delay]} {
          cannot_run "no $delay path from the rising edge of lclk$lane_index to $edge at $port"
        }
        dict set row ${kind}_$edge [format %.1f [ps [$path_end data_arrival_time]]]
        dict set row ${kind}_${edge}_slew [format %.1f [get_property [get_ports $port] slew_${delay}_$edge]]
        lappend [expr {$delay eq "max" ? "setup_slack" : "hold_slack"}] [ps [$path_end slack]]

        # Launching register, its clock arrival, and any macro on the way
        set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
        if {[lindex $pins end] ne "lclk$lane_index"} {
          cannot_run "the $delay $edge path to $port starts at [lindex $pins end], not lclk$lane_index"
        }
        set start [get_full_name [[[$path_end path] start_path] pin]]
        set start_index [lsearch -exact $pins $start]
        set clock_pin [lindex $pins $start_index+1]
        set register [get_cells -of_objects [get_pins $start]]
        set register_cell [get_name [get_lib_cells -of_objects $register]]
        set roles [lmap arc [get_timing_edges -from [get_pins $clock_pin] -to [get_pins $start]] {$arc role}]
        if {"Reg Clk to Q" ni $roles} {
          cannot_run "the $delay $edge path to $port starts at $start, which no register launches"
        }
        dict set row register [get_full_name $register]
        dict set row register_cell $register_cell
        dict set row clock_$kind [format %.1f [get_property [get_pins $clock_pin] arrival_${delay}_rise]]
        set macros [expr {[dict exists $row macro_cells] ? [dict get $row macro_cells] : {}}]
        foreach pin $pins {
          if {[string first / $pin] < 0} {
            continue
          }
          set library [get_name [get_property [get_lib_cells -of_objects [get_cells -of_objects [get_pins $pin]]] library]]
          if {![string match asap7sc7p5t_* $library]} {
            lappend macros [get_full_name [get_cells -of_objects [get_pins $pin]]]
          }
        }
        dict set row macro_cells [lsort -unique $macros]
      }
    }
    dict set row setup_slack [format %.1f [tcl::mathfunc::min {*}$setup_slack]]
    dict set row hold_slack [format %.1f [tcl::mathfunc::min {*}$hold_slack]]
    incr macro_total [llength [dict get $row macro_cells]]
    lappend rows $row
  }
}

# Clock pin loads for the view
foreach lane_index {0 1 2 3} {
  with_output_to_variable text [list report_net -digits 3 lclk$lane_index]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    cannot_run "no capacitance in the report of net lclk$lane_index: $text"
  }
  set clock_load($lane_index) [expr {$high eq "" ? $low : $high}]
}

# ==============================================================================
# Table
# ==============================================================================

set channel [open $table_file w]
puts $channel "# Generated by scripts/rfdac_view.tcl at the $corner corner ($code, $nominal(voltage) V,\
  $nominal(temperature) C). Times in ps from the lclkN port edge. Commit: $commit"
puts $channel [join $table_fields ,]
foreach row $rows {
  dict set row macro_cells [join [dict get $row macro_cells] " "]
  puts $channel [join [lmap field $table_fields {dict get $row $field}] ,]
}
close $channel

# ==============================================================================
# Liberty view
# ==============================================================================
# A Liberty arc holds one delay, so the slow and typical views carry the late
# arrival of each bit and the fast view the early one. Setup is signed off at
# the slow corner and hold at the fast one.

set kind [expr {$corner eq "fast" ? "early" : "late"}]
set library_name ${top}_rfdac_$corner

set channel [open $liberty_file w]
puts $channel "/*"
puts $channel " * ${library_name}.lib  RF-DAC outputs of $top, $corner corner"
puts $channel " *"
puts $channel " * Generated by scripts/rfdac_view.tcl from the routed netlists and SPEF of"
puts $channel " * dtx_lane and $top, timed flat. Do not edit."
puts $channel " * Commit: $commit"
puts $channel " *"
puts $channel " * Corner $code, $nominal(voltage) V, $nominal(temperature) C, 5% OCV. Delays are $kind arrivals from the"
puts $channel " * rising edge at the lclkN pin, with the lane's clock tree included."
if {$corner eq "typical"} {
  puts $channel " *"
  puts $channel " * For reference only. The typical corner is not a sign-off corner."
}
puts $channel " */"
puts $channel ""
puts $channel "library ($library_name) {"
puts $channel "  delay_model             : table_lookup ;"
puts $channel "  time_unit               : \"1ps\" ;"
puts $channel "  voltage_unit            : \"1V\" ;"
puts $channel "  current_unit            : \"1mA\" ;"
puts $channel "  pulling_resistance_unit : \"1kohm\" ;"
puts $channel "  leakage_power_unit      : \"1nW\" ;"
puts $channel "  capacitive_load_unit (1, ff) ;"
puts $channel "  nom_process             : 1 ;"
puts $channel "  nom_voltage             : $nominal(voltage) ;"
puts $channel "  nom_temperature         : $nominal(temperature) ;"
puts $channel ""
dict for {group width} $groups {
  puts $channel "  type (bus_$group) {"
  puts $channel "    base_type : array ;"
  puts $channel "    data_type : bit ;"
  puts $channel "    bit_width : [expr {2 * $width}] ;"
  puts $channel "    bit_from  : [expr {2 * $width - 1}] ;"
  puts $channel "    bit_to    : 0 ;"
  puts $channel "    downto    : true ;"
  puts $channel "  }"
}
puts $channel ""
puts $channel "  cell ($top) {"
puts $channel "    interface_timing : true ;"
foreach lane_index {0 1 2 3} {
  puts $channel ""
  puts $channel "    pin (lclk$lane_index) {"
  puts $channel "      direction   : input ;"
  puts $channel "      clock       : true ;"
  puts $channel "      capacitance : [format %.3f $clock_load($lane_index)] ;"
  puts $channel "    }"
}
foreach lane_index {0 1 2 3} {
  dict for {group width} $groups {
    puts $channel ""
    puts $channel "    bus (dac${lane_index}_$group) {"
    puts $channel "      bus_type  : bus_$group ;"
    puts $channel "      direction : output ;"
    foreach row $rows {
      if {[dict get $row lane] != $lane_index || [dict get $row group] ne $group} {
        continue
      }
      puts $channel "      pin ([dict get $row port]) {"
      puts $channel "        timing () {"
      puts $channel "          related_pin : \"lclk$lane_index\" ;"
      puts $channel "          timing_type : rising_edge ;"
      foreach {table field} {cell_rise rise cell_fall fall rise_transition rise_slew fall_transition fall_slew} {
        puts $channel "          $table (scalar) { values (\"[dict get $row ${kind}_$field]\") ; }"
      }
      puts $channel "        }"
      puts $channel "      }"
    }
    puts $channel "    }"
  }
}
puts $channel "  }"
puts $channel "}"
close $channel

# The view must read back with one arc on every output bit
if {[catch {read_liberty $liberty_file} message]} {
  cannot_run "the view does not read back: $message"
}
set arcs [llength [concat {*}[get_timing_edges -of_objects [get_lib_cells $library_name/$top]]]]
if {$arcs != [llength $rows]} {
  cannot_run "the view reads back with $arcs arcs for [llength $rows] output bits"
}

# ==============================================================================
# Summary
# ==============================================================================

puts [format "rfdac_view: %s corner, %d output bits, %d arcs read back, %d macro cells on the paths" \
        $corner [llength $rows] $arcs $macro_total]
foreach lane_index {0 1 2 3} {
  set setup {}
  set hold {}
  foreach row $rows {
    if {[dict get $row lane] == $lane_index} {
      lappend setup [dict get $row setup_slack]
      lappend hold [dict get $row hold_slack]
    }
  }
  puts [format "rfdac_view: lane %d worst setup slack %7.1f ps, worst hold slack %7.1f ps" \
          $lane_index [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
puts "rfdac_view: wrote $liberty_file and $table_file"
