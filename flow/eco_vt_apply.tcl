# Makes the threshold-voltage swaps that flow/eco_vt.tcl chose (ECO_VT_SWAPS, one instance and
# its new master a line) on ECO_VT_ODB and writes it again. The session loads no timing data
# and opens no router, so a swap keeps every wire; the session checks that it did.

read_db $::env(ECO_VT_ODB)
source $::env(PROJECT_ROOT)/flow/swap_check.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

set before [swap_check_snapshot $block]
set routed_before [routed_nets $block]
set lines [split [string trim [read [open $::env(ECO_VT_SWAPS)]]] \n]
foreach line $lines {
  # names are read as written, since they hold escaped brackets that list parsing would drop
  if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
    error "eco vt apply: cannot read '$line' in [file tail $::env(ECO_VT_SWAPS)]"
  }
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco vt apply: no instance $name or no master $master_name"
  }
  if {![$inst swapMaster $master]} {
    error "eco vt apply: $name could not take $master_name"
  }
}
set swapped [swap_check $block $before]
if {$swapped != [llength $lines]} {
  error "eco vt apply: $swapped cells changed for [llength $lines] listed swaps"
}
set routed_after [routed_nets $block]
if {$routed_after != $routed_before} {
  error "eco vt apply: [expr {$routed_before - $routed_after}] nets lost their wires"
}
puts "eco vt apply: $swapped cells swapped, $routed_after routed nets kept their wires"
write_db $::env(ECO_VT_ODB)
