source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SHIFT_ODB)
source $::env(PROJECT_ROOT)/flow/set_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# Extraction drops the router's patch shapes from the block, so it runs here, in a session that
# writes no routing back.
if {$::env(ECO_SHIFT_STEP) eq "repair"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SHIFT_SPEF)
}
# Nets that the repair makes or splits are estimated from placement, the rest are extracted.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SHIFT_SPEF)
}

# shift constraints
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
set_propagated_clock [all_clocks]

proc report_shift {stage} {
  foreach corner {slow fast} {
    set slacks {}
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -slack_max 0] {
      lappend slacks [expr {[$path slack] * 1e12}]
    }
    set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    puts "eco shift $stage: $corner hold worst $worst ps, [llength $slacks] endpoints below 0"
  }
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -group_path_count 2 -format end
}

if {$::env(ECO_SHIFT_STEP) eq "report"} {
  report_shift routed
  exit
}
report_shift before

# hold repair in shift mode
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
# The kit's LVT hold cells are freed for this repair alone. With buffers only, 119 ps stayed
# open on the acknowledge synchronizer's D pin and 42 ps on the safety outputs (RSZ-0064).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
remove_fillers
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 2000 -verbose

report_shift after

set changed [open $::env(ECO_SHIFT_CHANGES) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    puts $changed $name
  }
}
close $changed
write_db $::env(ECO_SHIFT_RESULT)
