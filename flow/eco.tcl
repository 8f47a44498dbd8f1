source $::env(SCRIPTS_DIR)/load.tcl

proc eco_session {script} {
  exec {*}$::env(OPENROAD_CMD) -no_splash $::env(FLOW_DIR)/$script >@ stdout 2>@ stderr
}

# shift-mode hold
# A second mode in one session crashed this OpenROAD (read_sdc -mode, and estimate_parasitics
# once shift scenes were defined), so the shift-mode repair runs in a session of its own. That
# session also writes the extracted parasitics used below.
set ::env(ECO_SHIFT_ODB) $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::env(ECO_SHIFT_SPEF) $::env(RESULTS_DIR)/5_4_eco_before.spef
set ::env(ECO_SHIFT_RESULT) $::env(RESULTS_DIR)/5_4_eco_shift.odb
set ::env(ECO_SHIFT_CHANGES) $::env(OBJECTS_DIR)/5_4_eco_shift_changes.txt
set ::env(ECO_SHIFT_STEP) repair
eco_session eco_shift.tcl

# functional repair and detailed routing
# Each runs in a session of its own. Detailed routing of this block holds up to 39 GB, and in
# the repair's session, beside its timing data and parasitics, it passed the machine's 48 GB and
# was stopped by the kernel (run 39).
eco_session eco_repair.tcl
eco_session eco_route.tcl


# timing after the edit
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
set_propagated_clock [all_clocks]

proc report_eco {stage} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "eco $stage: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# The database is written by the routing session, because extraction drops the router's patch
# shapes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::env(ECO_SHIFT_SPEF) $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $::env(ECO_SHIFT_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SHIFT_SPEF)
}
# constraints after the parasitics, as in flow/eco_repair.tcl
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_eco after

# setup by threshold-voltage swaps on the extracted parasitics; no wire changes, so the
# parasitics written above stay those of the final database
set ::env(ECO_VT_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(ECO_VT_SPEF) $::env(ECO_SHIFT_SPEF)
set ::env(ECO_VT_SWAPS) $::env(OBJECTS_DIR)/5_4_eco_vt_swaps.txt
set ::env(ECO_VT_STEP) choose
eco_session eco_vt.tcl
eco_session eco_vt_apply.tcl
set ::env(ECO_VT_STEP) report
eco_session eco_vt.tcl

set ::env(ECO_SHIFT_ODB) $::env(RESULTS_DIR)/5_route.odb
set ::env(ECO_SHIFT_STEP) report
eco_session eco_shift.tcl
