source flow/common.tcl
source flow/reroute.tcl
set lap_start [clock seconds]
read_db $build/route.odb
read_corners
set_wire_models
set block [ord::get_db_block]
set_dont_use $dont_use

# REPAIR BOUNDS
# Repairs on the routed database run on extracted parasitics, so the margins are smaller than before routing.
set postroute_slew_margin 20            ;# percent under the slew and capacitance limits; at 10 the route from the
                                        ;# guides took postroute-g's nets from under the target to 319.8 ps, and
                                        ;# B0's ECO at 20 left none over its own limit
set postroute_clock_pin_slew 55         ;# ps, register clock pins at the worst corner (60 at TT in sign-off)
set postroute_clock_pin_limit 60        ;# ps, sign-off's clock pin limit at TT, read here at the worst corner
set postroute_clock_move_distance 5     ;# um, a clock leaf buffer nearer than this to its sinks' centre stays
set postroute_clock_tree_margin 5       ;# ps under the constraints' clock-path slew limit (120 ps, which the own
                                        ;# check holds), at any clock-tree pin at either corner (see CLOCK TREE
                                        ;# SLEW in flow/reroute.tcl)
set postroute_setup_endpoints 5         ;# percent of the failing endpoints, worst first
set postroute_setup_passes 3            ;# passes on each endpoint
set postroute_hold_margin 2             ;# ps over the hold uncertainty, at both corners
set postroute_hold_buffer_percent 5     ;# cap on hold buffers added, as a share of the cells

# PARASITICS
# One RC set serves both corners. Nets that the repair changes are estimated from Steiner trees.
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef
est::set_parasitics_src placement

# CONSTRAINTS
# Read once the extracted parasitics stand, since the SDC picks its port budgets' reference register on them.
set ::clock_tree_built 1
read_constraints func
check_constraints
lap postroute "reading the database and parasitics"
report_stage postroute_before
report_slew postroute_before
report_clock_pin_slew postroute_before $postroute_clock_pin_slew
lap postroute "timing before repair"

# NOTHING TO REPAIR
# A routed database that already meets every limit that the repairs below serve keeps its wires: no cell changes,
# so no route follows, and the database is saved as it is. The limits are the constraints' own, without the margins.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
set clock_count [clock_pins_over $postroute_clock_pin_limit]
set clean [expr {$setup_slack >= 0 && $hold_slack >= 0 && !$slew_count && !$cap_count && !$clock_count}]
puts [format "postroute: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations, %d register clock pins over %d ps: %s" \
    [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}] $slew_count $cap_count $clock_count \
    $postroute_clock_pin_limit [expr {$clean ? "nothing to repair" : "repair and route"}]]
if {$clean} {
    save postroute
    exit
}

set cells_before [cell_states]
set pins_before [net_pins]

# The incremental global route is opened before any change, so it sees every net that the repair touches.
# It holds back the same share of each layer's tracks as the stage that made the guides (grt.tcl). Without
# -allow_congestion an overflow at its end would remove the wires of every net through the crowded gcells,
# clock nets too.
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# CLOCK PIN SLEW
# Sign-off allows 60 ps at TT on register clock pins. On route-f the ten pins over it hang on one BUFx24 that
# stands 20 um from them, and their slew is set by that wire: 64.9 ps at TT and 66.2 ps at SS. The target is
# therefore taken at the worst corner, with 5 ps of room, and the cure is to move the buffer to its sinks.
set clock_moved [move_clock_leaves $postroute_clock_pin_slew $postroute_clock_move_distance]
puts "postroute: [llength $clock_moved] clock leaf buffers moved"
set clock_resized [resize_clock_drivers postroute [expr {[clock_slew_limit] - $postroute_clock_tree_margin}]]
puts "postroute: [llength $clock_resized] clock buffers resized for the clock tree's slew"
lap postroute "clock leaves"

# DESIGN REPAIR
# Nets that the extraction shows over the target and a Steiner tree does not are repaired on their own wire
# ratio (see DETOURED NETS in flow/reroute.tcl).
set slew_limit [data_slew_limit]
repair_slew postroute $slew_limit $postroute_slew_margin $dont_use
lap postroute "design repair"

# SETUP AT SS
repair_timing_routed -setup -setup_margin 0 -max_utilization 75 -repair_tns $postroute_setup_endpoints \
    -max_passes $postroute_setup_passes -skip_last_gasp
lap postroute "setup repair"

# HOLD AT FF AND SS
# The scan flops' SI arcs carry no SE condition, so this also times and repairs the shift paths.
repair_timing_routed -hold -hold_margin $postroute_hold_margin -max_utilization 75 \
    -max_buffer_percent $postroute_hold_buffer_percent
lap postroute "hold repair"

# DESIGN REPAIR AFTER HOLD
# Hold buffers load their drivers, so slew and capacitance are repaired once more.
repair_slew postroute $slew_limit $postroute_slew_margin $dont_use
lap postroute "second design repair"

report_stage postroute
report_slew postroute
report_clock_pin_slew postroute $postroute_clock_pin_slew
lap postroute "timing after repair"

# LEGALIZATION
# Unchanged cells are locked, so only new and resized cells move.
set locked [lock_unchanged [changed_cells $cells_before [cell_states]]]
detailed_placement
release $locked
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/grt_congestion_postroute.rpt
lap postroute "legalization and incremental global route"

# INCREMENTAL ROUTE
# Only the nets without wires are routed, with every routed clock net held (see CLOCK WIRES in
# flow/reroute.tcl).
set cells_after [cell_states]
set changed [changed_cells $cells_before $cells_after]
set dirty [dirty_nets $pins_before [net_pins] $changed]
set counts {added 0 resized 0 moved 0}
dict for {name change} $changed { dict incr counts $change }
puts [format "postroute: %d cells added, %d resized, %d moved, %d removed; %d nets changed" \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] \
    [llength [removed_cells $cells_before $cells_after]] [llength $dirty]]
route_incremental postroute
lap postroute "detailed route"
save postroute

# The close stage (flow/close.tcl, make close) extracts this database, closes what the route left by threshold
# swaps, and fills it.
