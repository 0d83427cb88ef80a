# ==============================================================================
# scan_swap.tcl  Flip-flops to their scan twins
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 921 "scan_swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The scan twin has two more pins, which odb's swapMaster refuses, so each
# flop is made again under its own name with its nets. ASAP7's SDFH has only
# QN, like the DFFHQN that synthesis uses, so every register keeps its polarity.
set swapped  0
set leftover {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    lappend leftover "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    utl::error FLW 922 "scan_swap: no master SDFHx${size}_ASAP7_75t_$vt"
  }

  set name   [$inst getName]
  set nets   [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $leftover] > 0} {
  utl::error FLW 923 "scan_swap: no scan twin for [llength $leftover] flops,\
    such as [lrange $leftover 0 4]"
}
utl::info FLW 924 "scan_swap: $swapped flops now scan flops"
