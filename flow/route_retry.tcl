# ROUTE AFTER A PIN ACCESS STOP
# A stage whose route was cut short by DRT-1231 wrote ${stage}_retry.odb, with the wires of the named pins'
# nets removed, and ended with status 3 (PIN ACCESS STOPS in flow/reroute.tcl). This routes that database in a
# process of its own, with the same schedule and settings, and saves it as the stage's database. It may end
# with status 3 again, on other pins; make bounds the rounds.
source flow/common.tcl
source flow/reroute.tcl
set stage $::env(RETRY_STAGE)
set lap_start [clock seconds]
read_db $build/${stage}_retry.odb
source $build/${stage}_retry.tcl
read_corners
set_wire_models
set ::clock_tree_built 1
read_constraints func
puts "$stage: route again, [llength [unrouted_nets]] nets without wires"
route_incremental $stage $retry_macro_edges
lap $stage "detailed route, again"
file delete $build/${stage}_retry.odb $build/${stage}_retry.tcl
save $stage
