# repair scope after global routing
# Only the worst tenth of the failing endpoints is repaired, without the last-gasp pass. The
# floorplan and tree stages read the same variables, so they are set here for this stage alone.
set ::env(TNS_END_PERCENT) 10
set ::env(SKIP_LAST_GASP) 1

# routing capacity
# The revised write path left 151 overflowing edges after 30 extra iterations with the platform's
# 25% capacity reduction on every layer, 93 of them on M6 (run 49). With 12% on every layer the
# global route had no overflow, but detailed routing started from 139,711 violations and still
# had 62,076 after its second pass, 54,000 of them on M2 to M4 (run 52; release 1.2 had 12,204
# there). The lower layers are reduced by more than the platform's figure, so that the global
# route moves wiring up to M5 to M7, which carried 31%, 39% and 8% of their capacity in run 52.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6-M7 0.05

# repair margins after global routing
# Detailed routing lengthened the nets that set slack and slew after this repair (run 35 left
# +0.03 ps and 32 slew misses here, run 36 read -62.8 ps and 665 slew misses once extracted),
# so setup is repaired to 20 ps and slew and capacitance to 20% inside their limits.
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# hold repair after global routing
# In run 51 the flow's hold repair here reached -15.9 ps at an entry address scan input and -37.9
# ps in total within 80 passes, and then inserted a buffer in each of the next 120 passes with no
# change to either. It goes on while a pass inserts anything, for up to 10,000 passes. With setup
# misses allowed, as after the tree, the same stall lasted until pass 360 and then ended at the
# 10 ps margin with 461 buffers (run 52). The eco stage repairs setup on the routed
# design. The pass limit ends a stall that does not end by itself, and leaves room for a whole
# repair, which took 415 passes here in run 53 and 360 in the shift-mode repair of run 44.
rename ::repair_timing_helper ::flow_repair_timing_helper
proc ::repair_timing_helper {args} {
  ::flow_repair_timing_helper -setup {*}$args
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
    -max_passes 2000 -verbose
}

# scan input buffers
# The scan inputs are joined to their chains after the placement stage has buffered the ports,
# so a scan_in port that no wire repair reached meets its first scan flop with no buffer between
# (8 of 16 in run 31). Each such port gets a buffer beside it, which is then legalized.
set port_buffer_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set buffered 1
  foreach iterm [[$bterm getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set box [$bterm getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  incr port_buffer_count
  insert_buffer -net [$bterm getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
    -buffer_name scan_in_buffer_$port_buffer_count -net_name scan_in_buffered_$port_buffer_count
}
if {$port_buffer_count > 0} {
  detailed_placement
}
puts "scan input buffers: $port_buffer_count"
