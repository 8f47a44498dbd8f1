# setup repair
# The placement stage otherwise repairs only slew and capacitance, so the worst paths would
# reach the tree with synthesis sizing. Clocks stay ideal, as the stage leaves them.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_buffer_percent 1 -max_utilization 60 -verbose
report_worst_slack -max
report_tns
