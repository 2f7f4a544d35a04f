source flow/common.tcl
read_db $build/hold.odb
read_corners
set_wire_models
set_dont_use $dont_use

# GLOBAL ROUTE
# M2 gives up more of its tracks, since cell pin access and the rails' vias crowd it.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# The route is allowed to end congested so that its map and database can be read; the overflow is then counted
# from the router's own summary and must be zero.
pin_access
utl::teeStringBegin
global_route -congestion_iterations $routing_iterations -allow_congestion \
    -congestion_report_file $build/reports/grt_congestion.rpt -verbose
set log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    save grt_unread
    error "global route: no overflow total in the router's summary"
}
puts "grt: overflow $overflow"
if {$overflow > 0} {
    save grt_congested
    error "global route left $overflow overflow; see grt_congestion.rpt and grt_congested.odb"
}
estimate_parasitics -global_routing

# CONSTRAINTS
# The port budgets count from the register nearest the clock's mean arrival, which the SDC picks when it is
# read, on the parasitics loaded then. Read before any estimate, it picked a register that the global-route
# estimate put 75 ps after the mean (route-g's first trial), and every input path lost that much. The SDC is
# therefore read once the global-route parasitics stand.
set ::clock_tree_built 1
read_constraints func
check_constraints
report_stage grt_before

# REPAIR ON ROUTED PARASITICS
# Each repair is followed by legalization and an incremental route of the nets that moved.
repair_electrical -global_routing $grt_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization 75 -repair_tns $setup_repair_endpoints \
    -max_passes $setup_repair_passes -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_utilization 75 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_hold.rpt

# The hold buffers load the setup paths again and undo much of the first setup repair, so it runs once more with
# the same bounds. Hold buffers and setup repair also load their drivers, so slew is repaired after them.
estimate_parasitics -global_routing
report_stage grt_hold
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization 75 -repair_tns $setup_repair_endpoints \
    -max_passes $setup_repair_passes -skip_last_gasp
repair_electrical -global_routing $grt_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage grt
global_connect
check_supplies
save grt
