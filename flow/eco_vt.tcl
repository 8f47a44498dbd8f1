source $::env(SCRIPTS_DIR)/load.tcl

# Setup repair on the routed and extracted design by threshold-voltage swaps only.
# The LVT and SLVT views of each ASAP7 cell have the same size, pins and metal; only the
# implant layers differ. A swap therefore needs no legalization and no new wire, and the
# parasitics extracted from the routed database stay valid. It is the last repair of the eco
# stage, after the route of every signal net, which moved setup slack on paths that the repair
# before it had closed (run 39).
# ECO_VT_ODB is the database, ECO_VT_SPEF its extracted parasitics, and ECO_VT_SWAPS the list
# of swaps that this session writes. With ECO_VT_STEP=report the session only reports timing.

load_design [file tail $::env(ECO_VT_ODB)] 5_route.sdc
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_VT_SPEF)
}
# The constraints follow the parasitics, so that the port budgets' reference register is chosen
# on the wired clock tree, as at sign-off (flow/eco_repair.tcl).
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc report_vt {stage} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach corner {slow fast} {
    puts "eco vt $stage: worst hold slack at $corner [format %.2f [sta::worst_slack -min -corner $corner]]"
  }
  puts "eco vt $stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

if {$::env(ECO_VT_STEP) eq "report"} {
  report_vt final
  exit
}

source $::env(PROJECT_ROOT)/flow/swap_check.tcl
set before [swap_check_snapshot $block]

report_vt before
# The global router follows every cell change through the database: without its incremental
# mode open, the first swap stopped the session with a segmentation fault in
# GlobalRouter::addDirtyNet, and with it open, the detailed wires of every net on a swapped
# cell were removed (21 nets for 7 swaps on run 39's database, with or without closing the
# mode). This session therefore only chooses the swaps and writes them to ECO_VT_SWAPS;
# flow/eco_vt_apply.tcl makes them on the database in a session without timing or routing,
# and a last session of this script (ECO_VT_STEP=report) reads the result again.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_VT_SETUP_MARGIN) \
  -repair_tns 100 -max_iterations $::env(ECO_SETUP_ITERATIONS) -skip_last_gasp -verbose
report_vt setup

# slew
# A pin over its slew limit after the route lies mostly on a net that the route lengthened.
# Its driver, where it is LVT, takes its SLVT view, whose stronger drive shortens the edge.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    # the name is taken as printed, since names hold escaped brackets
    if {[string match "*(VIOLATED)*" $line] && [regexp {^\s*(\S+)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[sta::max_slew_violation_count] > 0 && [llength $pins] == 0} {
    error "eco vt: [sta::max_slew_violation_count] slew violations, none read from report_check_types"
  }
  return [lsort -unique $pins]
}
set slew_swaps 0
set slew_skipped 0
set drivers [dict create]
foreach pin [slew_violators] {
  set parts [split $pin /]
  set inst [$block findInst [join [lrange $parts 0 end-1] /]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [lindex $parts end]]}]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL"} {
    incr slew_skipped
    continue
  }
  set driver_inst [$driver getInst]
  if {[dict exists $drivers [$driver_inst getName]]} {
    continue
  }
  dict set drivers [$driver_inst getName] 1
  set master [[$driver_inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    incr slew_skipped
    continue
  }
  set faster [string replace $master end end SL]
  if {[[ord::get_db] findMaster $faster] eq "NULL"} {
    incr slew_skipped
    continue
  }
  replace_cell [$driver_inst getName] $faster
  incr slew_swaps
}
puts "eco vt: $slew_swaps drivers of slew violations swapped, $slew_skipped violations without an LVT driver"
report_vt after

# Every change must be a swap between views of one footprint.
set swapped [swap_check $block $before]
set out [open $::env(ECO_VT_SWAPS) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lindex [dict get $before [$inst getName]] 0] ne $master} {
    puts $out "[$inst getName] $master"
  }
}
close $out
puts "eco vt: $swapped cells to swap to another threshold voltage, listed in [file tail $::env(ECO_VT_SWAPS)]"
