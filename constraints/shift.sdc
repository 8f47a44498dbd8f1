set_units -time ps -capacitance fF

# ck_shift
create_clock -name ck_shift -period 10000 [get_ports ck_shift]
set_clock_uncertainty -setup 33 [get_clocks ck_shift]
set_clock_uncertainty -hold 8 [get_clocks ck_shift]
# ck_shift runs through both functional trees, which are built to 60 ps of slew at every pin.
set_max_transition 60 -clock_path [get_clocks ck_shift]

# clock muxes
# scan_mode high puts ck_shift on both root clock muxes, in place of ck_mc and ck_safe.
set_case_analysis 1 [get_ports scan_mode]

# scan enables
# The netlist from synthesis has no scan flop yet, so nothing is held there and scan_en stays a
# timed input.
set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDF*" *]
if {[llength $scan_flops]} {
  # scan_en high is held on the scan flops' SE pins and not on the port, because a clock gate
  # whose test enable is held at 1 passes no clock in OpenSTA and leaves its registers untimed.
  # The gates' test enables stay on the free port, whose delays are timed to them.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
} else {
  puts "shift.sdc: the netlist has no scan flop, so no scan enable is held"
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so their arcs carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival ck_shift]

# every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift -max 5000 $inputs
set_input_delay {*}$shift -min 0 $inputs
set_output_delay {*}$shift -max 5000 [all_outputs]
set_output_delay {*}$shift -min 0 [all_outputs]
