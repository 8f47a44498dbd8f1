source $::env(SCRIPTS_DIR)/load.tcl

load_design 5_4_eco_repaired.odb 5_route.sdc

# every signal wire is routed again from the guides
# With the old wires in place, the router's first pass still visits every region and held 39 GB
# at a fifth of the die, against 21 GB for a route from guides alone (run 39), so only the
# guides are kept.
set routed {}
set unguided 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend routed $net
    if {[llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
}
if {$unguided > 0} {
  error "eco: $unguided of [llength $routed] routed nets have no guide"
}
foreach net $routed {
  odb::dbWire_destroy [$net getWire]
}
set rerouted [llength $routed]
puts "eco: $rerouted nets lose their wires and are routed again from their guides"

# detailed routing
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
