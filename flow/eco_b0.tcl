source flow/common.tcl
source flow/reroute.tcl
set lap_start [clock seconds]

# RESIZES IN PLACE
# No cell of A0 moves, so the macros and every unchanged cell keep their places. A resized cell that no
# longer fits between its neighbours inside its row gets its A0 master back.
proc undo_misfits {cells_before} {
    set block [ord::get_db_block]
    set row_height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
    set changed [changed_cells $cells_before [cell_states]]
    set occupied {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $changed $name] && [dict get $changed $name] eq "added"} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend occupied $y [list [$box xMin] [$box xMax] $name]
        }
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set reverted 0
    dict for {name change} $changed {
        if {$change ne "resized"} continue
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set fits 0
        foreach span [expr {[dict exists $rows [$box yMin]] ? [dict get $rows [$box yMin]] : {}}] {
            if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} { set fits 1 }
        }
        foreach other [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}] {
            lassign $other low high neighbour
            if {$neighbour ne $name && $low < [$box xMax] && [$box xMin] < $high} { set fits 0 }
        }
        if {!$fits} {
            $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
            incr reverted
        }
    }
    return $reverted
}

# NEW PINS UNDER CLOCK WIRES
# The route keeps every clock wire of A0 and rips no clock net up (CLOCK WIRES and INCREMENTAL DETAILED ROUTE
# in flow/reroute.tcl), but the router chooses a pin's access points from the cells alone. An access via can
# then land on the track of a kept clock wire that runs across a new cell, and the short stays (eco-b0-q in
# runs/eco-b0-r.rst). Each added cell with a signal pin under a clock net's M2 wire or V1 via is therefore
# placed again, with placement blockages over its row's stretch under each such shape, for at most a few
# rounds. Cells of A0 do not move: a resized cell with a pin under a clock wire is only counted.

# Clock nets' M2 and V1 shapes, in buckets of 2 um: {net x1 y1 x2 y2}.
proc clock_m2_shapes {} {
    set index {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        foreach shape [wire_shapes [$net getWire]] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ne "M2" && ![string match VIA12* $layer]} continue
            for {set bx [expr {$x1 / 2000}]} {$bx <= $x2 / 2000} {incr bx} {
                for {set by [expr {$y1 / 2000}]} {$by <= $y2 / 2000} {incr by} {
                    dict lappend index $bx,$by [list [$net getName] $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    return $index
}

# The clock shapes that cross a signal pin of each named cell (the pin's bounding box): {cell {shape ...}}.
proc pins_under_clock {index names} {
    set block [ord::get_db_block]
    set hits {}
    foreach name $names {
        set inst [$block findInst $name]
        foreach term [$inst getITerms] {
            if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} continue
            set box [$term getBBox]
            set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
            for {set bx [expr {$x1 / 2000}]} {$bx <= $x2 / 2000} {incr bx} {
                for {set by [expr {$y1 / 2000}]} {$by <= $y2 / 2000} {incr by} {
                    if {![dict exists $index $bx,$by]} continue
                    foreach shape [dict get $index $bx,$by] {
                        lassign $shape net sx1 sy1 sx2 sy2
                        if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                            if {![dict exists $hits $name] || $shape ni [dict get $hits $name]} {
                                dict lappend hits $name $shape
                            }
                        }
                    }
                }
            }
        }
    }
    return $hits
}

proc clear_clock_wires {cells_before rounds} {
    set block [ord::get_db_block]
    set index [clock_m2_shapes]
    set added {}
    set resized {}
    dict for {name change} [changed_cells $cells_before [cell_states]] {
        if {$change eq "added"} { lappend added $name } elseif {$change eq "resized"} { lappend resized $name }
    }
    puts "eco_b0: [dict size [pins_under_clock $index $resized]] resized cells of A0 have a pin under a clock wire, and stay"
    set blockages {}
    set round 0
    while 1 {
        set hits [pins_under_clock $index $added]
        puts "eco_b0: [dict size $hits] added cells with a pin under a clock wire after $round rounds"
        if {![dict size $hits] || $round == $rounds} break
        incr round
        dict for {name shapes} $hits {
            set inst [$block findInst $name]
            set box [$inst getBBox]
            set width [expr {[$box xMax] - [$box xMin]}]
            foreach shape $shapes {
                lassign $shape - sx1 - sx2 -
                lappend blockages [odb::dbBlockage_create $block [expr {$sx1 - $width}] [$box yMin] \
                    [expr {$sx2 + $width}] [$box yMax]]
            }
        }
        set locked [lock_unchanged $hits]
        detailed_placement
        release $locked
    }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
}

# REPAIR BOUNDS
# The resizer judges a net that it buffers on Steiner estimates, which run shorter than routed wires, so at a
# 5% margin a twentieth of route-d's violations of 240 ps were left as they were. The ECO aims lower, and the
# nets that still stand over the target are repaired on their own wire ratio (see DETOURED NETS in
# flow/reroute.tcl). The route moves the hold of the paths whose nets it routes by a few ps, and the close stage
# can slow a path only where it has an SLVT cell: on eco-b0-g, at a 5 ps margin, the route moved one SRAM data
# input's hold by 5.4 ps and left it at -0.011 ps at FF, on a path with no SLVT cell, so the margin is 8 ps.
# The resizer's hold-buffer count starts again from zero after each buffer that it backs out, so the cap below
# binds only loosely; the share is counted afterwards by scripts/hold_buffer_share.py.
set eco_slew_margin 20                  ;# percent under B0's data slew limit
set eco_hold_margin 8                   ;# ps over B0's 10 ps hold uncertainty, at both corners
set eco_hold_buffer_percent 2           ;# cap on hold buffers added, as a share of the cells; the ECO may touch 3%
set eco_setup_endpoints 5               ;# percent of the failing endpoints, worst first
set eco_setup_passes 3                  ;# passes on each endpoint

set a0 $::env(A0_BUILD)
read_db $a0/final.odb
read_corners
set_wire_models
set block [ord::get_db_block]
set_dont_use $dont_use

# FILL
# Fillers come out before any change and go back after the route. They are not counted as touched.
remove_fillers

# PARASITICS
# A0's extracted SPEF, in both corners. Nets that the ECO changes are estimated from Steiner trees.
read_spef -corner slow $a0/final.spef
read_spef -corner fast $a0/final.spef
est::set_parasitics_src placement

# CONSTRAINTS
# Read once the extracted parasitics stand, since the SDC picks its port budgets' reference register on them.
set ::clock_tree_built 1
read_constraints func
check_constraints
lap eco_b0 "reading A0's database and parasitics"
report_stage eco_b0_before
report_slew eco_b0_before
set setup_before [sta::worst_slack_scene slow max]
lap eco_b0 "timing before the ECO"

set cells_before [cell_states]
set pins_before [net_pins]

# The incremental global route is opened before any change, so it sees every net that the repair touches.
# It holds back the same share of each layer's tracks as the stage that made the guides (grt.tcl).
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# CLOCK TREE
# Registers and clock gates must keep their masters, and dont_touch would also stop buffers in front of their
# inputs, so their masters are barred from resizing instead. The repairs leave clock nets alone.
set clock_cells [concat $dont_use {SDF* DFF* ICG* DHL* DLL*}]
set_dont_use $clock_cells

# DATA SLEW
set slew_limit [data_slew_limit]
repair_slew eco_b0 $slew_limit $eco_slew_margin $clock_cells
lap eco_b0 "slew repair"

# HOLD AT FF AND SS
# repair_timing refuses a hold buffer that would break setup, so setup is not traded for hold. The scan
# flops' SI arcs carry no SE condition, so the shift paths are timed and repaired here too.
repair_timing_routed -hold -hold_margin $eco_hold_margin -max_utilization 75 -max_buffer_percent $eco_hold_buffer_percent
lap eco_b0 "hold repair"

# SETUP AT SS
# A bounded setup repair runs only if the ECO left the worst slack below A0's, and it only adds and resizes.
set setup_after [sta::worst_slack_scene slow max]
if {$setup_after < $setup_before} {
    repair_timing_routed -setup -setup_margin 0 -max_utilization 75 \
        -repair_tns $eco_setup_endpoints -max_passes $eco_setup_passes -skip_last_gasp \
        -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
    lap eco_b0 "setup repair"
}
unset_dont_use $clock_cells
set_dont_use $dont_use

# RESIZES IN PLACE
set reverted [undo_misfits $cells_before]

# DATA SLEW AFTER HOLD
# Hold buffers load their drivers, and undone resizes bring their slew back, so slew is repaired once more.
set_dont_use $clock_cells
repair_slew eco_b0 $slew_limit $eco_slew_margin $clock_cells
unset_dont_use $clock_cells
set_dont_use $dont_use
incr reverted [undo_misfits $cells_before]
puts "eco_b0: $reverted resized cells did not fit in place and got their A0 master back"
lap eco_b0 "second slew repair"

# LEGALIZATION
# Every cell of A0 is locked, so only the added cells are placed.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
release $locked
clear_clock_wires $cells_before 6
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/grt_congestion_eco_b0.rpt
lap eco_b0 "legalization and incremental global route"

report_stage eco_b0
report_slew eco_b0
lap eco_b0 "timing after the ECO"

# TOUCHED INSTANCES
set cells_after [cell_states]
set changed [changed_cells $cells_before $cells_after]
set removed [removed_cells $cells_before $cells_after]
if {[llength $removed]} {
    error "the ECO removed [llength $removed] cells of A0, first [lindex $removed 0]"
}
set touched [open $build/reports/eco_b0_touched.txt w]
puts $touched "# Instances that the B0 ECO added to A0, resized or moved, written by flow/eco_b0.tcl (make eco_b0)"
puts $touched "# from $a0/final.odb into $build. Fillers are removed and placed again and are not listed."
puts $touched "# Columns: instance, change, A0 master (- for an added cell), B0 master."
set counts {added 0 resized 0 moved 0}
foreach name [lsort [dict keys $changed]] {
    set change [dict get $changed $name]
    dict incr counts $change
    set old [expr {$change eq "added" ? "-" : [lindex [dict get $cells_before $name] 0]}]
    puts $touched "$name $change $old [lindex [dict get $cells_after $name] 0]"
}
close $touched
set share [expr {100.0 * [dict size $changed] / [dict size $cells_before]}]
puts [format "eco_b0: %d of %d instances touched (%.2f%%): %d added, %d resized, %d moved" \
    [dict size $changed] [dict size $cells_before] $share \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved]]

# INCREMENTAL ROUTE
# B0 keeps A0's wires on every clock net and on every net whose cells the ECO left alone (see CLOCK WIRES in
# flow/reroute.tcl).
set dirty [dirty_nets $pins_before [net_pins] $changed]
puts "eco_b0: [llength $dirty] nets changed"
route_incremental eco_b0 1
lap eco_b0 "detailed route"
save eco_b0

# The close stage (flow/close.tcl, make eco_b0) extracts this database, closes what the route left by
# threshold swaps on data-path cells, and fills it.
