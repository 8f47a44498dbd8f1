# legalize before repair
# Legalization moves cells by up to 50 um, which left 41 pins over the Liberty slew
# limit at SS when it came after the electrical repair. The repairs below therefore run
# on legal positions, and the slew margin covers the detailed placer's later moves.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 5 -verbose

# setup repair
# The stage otherwise leaves the worst paths with synthesis sizing. Clocks stay ideal,
# as the stage leaves them. The utilization cap sits about four points above the 68% that
# the electrical repair leaves, since below it the repair can only swap threshold voltages
# and stops with RSZ-0025 (runs 45 and 65).
repair_timing -setup -repair_tns 100 -max_buffer_percent 1 -max_utilization 72 -verbose
report_worst_slack -max
report_tns
