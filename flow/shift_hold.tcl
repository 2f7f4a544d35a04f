source flow/common.tcl
read_db $build/hold_func.odb
read_corners
set_wire_models
# The SDC picks its port budgets' reference register on the parasitics loaded when it is read (see grt.tcl).
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints shift
set_dont_use $dont_use

# SHIFT HOLD
# Shift runs both clocks at 10 ns from one tester edge. Hold is repaired at both corners as in func, and setup has
# the whole shift period, so only hold is repaired here.
estimate_parasitics -placement
report_stage shift_before
repair_timing -hold -hold_margin $hold_margin -max_utilization 75 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage shift

global_connect
check_supplies
save hold
