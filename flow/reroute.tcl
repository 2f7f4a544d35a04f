# CELL AND NET SNAPSHOTS
# Master, origin and orientation of every cell but the fillers, and the sorted pins of every signal net.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master]} continue
        dict set states [$inst getName] [list $master {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $states
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set names {}
        foreach term [$net getITerms] {
            lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
        }
        foreach term [$net getBTerms] {
            lappend names [$term getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# CHANGES
# A cell is added, resized (new master) or moved (new origin or orientation). Fillers are left out of both
# snapshots.
proc changed_cells {before after} {
    set changed {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            dict set changed $name added
            continue
        }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $state 0]} {
            dict set changed $name resized
        } elseif {[lrange $old 1 3] ne [lrange $state 1 3]} {
            dict set changed $name moved
        }
    }
    return $changed
}

proc removed_cells {before after} {
    set removed {}
    dict for {name state} $before {
        if {![dict exists $after $name]} { lappend removed $name }
    }
    return $removed
}

# Nets whose wiring the changes touch: new nets, nets whose pins changed, and every net on a changed cell.
# Since every wire is removed before the route (destroy_all_wires), this only counts them for the record.
proc dirty_nets {pins_before pins_after changed} {
    set block [ord::get_db_block]
    set dirty {}
    dict for {name pins} $pins_after {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set dirty $name 1
        }
    }
    dict for {name change} $changed {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
        }
    }
    return [dict keys $dirty]
}

# REPAIR ON A ROUTED DATABASE
# On a routed database repair_timing estimates each net that it changes from the global router, which fails on
# a net of route-d whose three pins share two gcells (RSZ-0074). The resizer is told here that the design is
# not routed, so it estimates the nets that it changes from Steiner trees and keeps the SPEF on all others.
proc repair_timing_routed {args} {
    rename ::design_is_routed ::design_is_routed_db
    proc ::design_is_routed {args} { return 0 }
    catch {repair_timing {*}$args} message options
    rename ::design_is_routed {}
    rename ::design_is_routed_db ::design_is_routed
    return -options $options $message
}

# CLOCK LEAVES
# A clock buffer that stands away from its registers drives a long wire on the lower layers, and the slew at
# its far pins is then set by the wire. Each clock net with a register or clock-gate clock pin over the target
# at any corner has its driver moved to the centre of its sinks' bounding box, if it is a buffer (not a gate)
# and stands further than the given distance from that centre. Legalization then places it. A net with any
# other sink (a macro, a delay chain, another buffer) is left alone: SRAM delay chains are built to a latency,
# and a buffer cannot stand over a macro.
# Returns the moved buffers.
proc pin_slew {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# DATA PINS OVER A SLEW LIMIT
# Input pins on signal nets whose slew exceeds the limit (ps) at either corner. Clock nets keep their own limit
# and are left to the tree. The detoured-net repair below and the close stage's swaps share this scan.
proc data_pins_over_slew {limit} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input" || [pin_slew $pin] <= $limit} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
        lappend pins $pin
    }
    return $pins
}

# DETOURED NETS
# repair_design finds a violation on the extracted slew but places its buffers on a Steiner tree. Where the
# route detours (postroute-f: 1.6 to 2.5 times the tree's wire capacitance on the nets left over 240 ps, with
# 377.7 ps extracted against 104 ps estimated), the tree meets the target, so no buffer goes in and the net
# still counts as repaired. Each net still over the stage's target (the limit less the margin) is repaired once
# more on a signal wire model scaled by its own ratio of extracted to estimated wire capacitance, raised in
# steps until the resizer changes the net, and every net that this changes is then estimated at the kit's
# figures. The target, not the limit, is the threshold: on postroute-g net _005401_ stood at 291 ps on the
# route's extraction, under 300 ps and over the 270 ps target, was left as it was, and the route from the
# guides took it to 319.8 ps.
proc wire_capacitance {net} {
    sta::redirect_string_begin
    set failed [catch {report_net -digits 3 [get_full_name $net]} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error $message
    }
    if {![regexp {Wire capacitance: ([0-9.]+)} $text - capacitance]} {
        error "report_net gave no wire capacitance for [get_full_name $net]"
    }
    return $capacitance
}

proc net_terms {net} {
    set names {}
    foreach term [[sta::sta_to_db_net $net] getITerms] {
        lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
    }
    return [lsort $names]
}

# limit in ps, margin in percent under it; stage names the log lines.
proc repair_detoured_nets {stage limit margin} {
    set text [read [set file [open $::platform_dir/setRC.tcl]]]
    close $file
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)\s*$} $text - resistance capacitance]} {
        error "setRC.tcl: no signal wire RC"
    }
    set target [expr {$limit * (1 - $margin / 100.0)}]
    set names {}
    foreach pin [data_pins_over_slew $target] {
        dict set names [get_full_name [get_nets -of_objects $pin]] 1
    }
    set pins_before [net_pins]
    set repaired 0
    set left {}
    foreach name [dict keys $names] {
        set net [get_nets $name]
        set terms [net_terms $net]
        set extracted [wire_capacitance $net]
        est::estimate_parasitic_net $net
        set scale [expr {max(1.0, $extracted / max([wire_capacitance $net], 1e-3))}]

        # The wire on the lower layers is more resistive than the model, so a net can still pass on the scaled
        # estimate. Its SPEF figures are gone by then, so the model is raised until the resizer changes the net.
        set step 1.0
        while {[net_terms $net] eq $terms && $step <= 3.0} {
            set_wire_rc -signal -resistance [expr {$resistance * $scale * $step}] \
                -capacitance [expr {$capacitance * $scale * $step}]
            est::estimate_parasitic_net $net
            rsz::repair_net_cmd $net 0 $margin $margin
            set step [expr {$step + 0.25}]
        }
        set_wire_rc -signal -resistance $resistance -capacitance $capacitance
        if {[net_terms $net] eq $terms} {
            # The stage's own slew report after the repair, and sign-off, show what such a net still gives.
            lappend left $name
            puts [format "%s: %s wire %.1f fF extracted, left as it was at up to 3 times its wire RC" \
                $stage $name $extracted]
            continue
        }
        puts [format "%s: %s wire %.1f fF extracted, repaired at %.2f times the wire RC" \
            $stage $name $extracted [expr {$scale * ($step - 0.25)}]]
        incr repaired
    }
    set changed 0
    dict for {name pins} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
        est::estimate_parasitic_net [get_nets $name]
        incr changed
    }
    puts [format "%s: %d nets over %.0f ps repaired again, %d left, %d nets estimated again" \
        $stage $repaired $target [llength $left] $changed]
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -quiet *u_icg*/CLK]] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        lappend pins $pin
    }
    return $pins
}

proc report_clock_pin_slew {stage target_ps} {
    set over 0
    set worst 0.0
    set worst_pin ""
    foreach pin [register_clock_pins] {
        set slew [pin_slew $pin]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $target_ps} { incr over }
    }
    set line [format "register clock pins over %.0f ps: %d, worst %.1f ps at %s" $target_ps $over $worst $worst_pin]
    set summary [open $::build/reports/${stage}_summary.txt a]
    puts $summary $line
    close $summary
    puts $line
}

proc clock_pins_over {target_ps} {
    set over 0
    foreach pin [register_clock_pins] {
        if {[pin_slew $pin] > $target_ps} { incr over }
    }
    return $over
}

proc move_clock_leaves {target_ps min_distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    foreach pin [register_clock_pins] {
        set slew [pin_slew $pin]
        if {$slew <= $target_ps} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set name [get_full_name $net]
        if {![dict exists $nets $name] || [dict get $nets $name] < $slew} { dict set nets $name $slew }
    }
    set moved {}
    dict for {name slew} $nets {
        set net [sta::sta_to_db_net [get_nets $name]]
        set driver ""
        set xs {}
        set ys {}
        set others 0
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {[$term isOutputSignal]} {
                set driver $inst
                continue
            }
            # Only registers and clock gates may hang on a moved buffer: a buffer or a macro among the sinks
            # heads another subtree or an SRAM clock chain, whose latency the move would change (postroute-f:
            # clkbuf_leaf_30_core_clk also fed macro_clock_41, and bank 1's SRAMs then missed hold by 13.8 ps).
            if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} { incr others }
            set box [$inst getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || ![llength $xs] || $others} {
            puts [format "clock leaves: %s at %.1f ps has no buffer driver to move, or drives more than registers and gates" $name $slew]
            continue
        }
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set box [$driver getBBox]
        set dx [expr {$cx - ([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {$cy - ([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {hypot($dx, $dy) / $dbu}]
        if {$distance <= $min_distance_um} {
            puts [format "clock leaves: %s at %.1f ps, driver %s %.1f um from its sinks' centre, left" \
                $name $slew [$driver getName] $distance]
            continue
        }
        lassign [$driver getLocation] x y
        $driver setLocation [expr {round($x + $dx)}] [expr {round($y + $dy)}]
        $driver setPlacementStatus PLACED
        lappend moved $driver
        puts [format "clock leaves: %s at %.1f ps, driver %s moved %.1f um to its sinks' centre" \
            $name $slew [$driver getName] $distance]
    }
    return $moved
}

# LOCKING
# Every placed cell that the repair left alone is locked for legalization and released after it.
proc lock_unchanged {changed} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    return $locked
}

proc release {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# REROUTE
# Every signal net's wires, for a route from the guides alone. On this block the router could not route a routed
# database incrementally: on route-f after its post-route repair (111 nets changed) its first pass found 6,027
# markers, 1,329 of them M1 and M2 spacing that it also reports on the unchanged database, it stopped twice
# with DRT-1231 on cells that the repair had not touched, and each new attempt began with more markers
# (6,027, 8,040, 10,006). A route from the guides converged on the same placement (route-f, 22 passes).
proc destroy_all_wires {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

# The router runs until it is clean or reaches its own last pass. ROUTE_END_ITER bounds it and
# SKIP_DETAILED_ROUTE leaves it out, for trials only. Every wire is removed before it (destroy_all_wires), so
# it routes from the guides as route.tcl does.
proc route_detailed {stage} {
    if {[info exists ::env(SKIP_DETAILED_ROUTE)] && $::env(SKIP_DETAILED_ROUTE) eq "1"} {
        puts "$stage: detailed route skipped (SKIP_DETAILED_ROUTE), so the changed nets have guides only"
        return
    }
    set reports $::build/reports
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    set bound {}
    if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
        set bound [list -droute_end_iter $::env(ROUTE_END_ITER)]
    }
    detailed_route \
        -output_drc $reports/${stage}_drc.rpt \
        -output_maze $::build/logs/${stage}_maze.log \
        -drc_report_iter_step 5 \
        {*}$bound \
        -verbose 1
    set markers 0
    if {[file exists $reports/${stage}_drc.rpt]} {
        set markers [regexp -all -line {^\s*violation type:} [read [open $reports/${stage}_drc.rpt]]]
    }
    puts "$stage: $markers DRC markers after detailed route"
    check_antennas -report_file $reports/${stage}_antennas.rpt
}

# ELECTRICAL SUMMARY
# Slew, capacitance and fanout violations over both corners, added to the stage summary. The slew figures
# come in the Liberty time unit, which is ps on this kit.
proc report_slew {stage} {
    set summary [open $::build/reports/${stage}_summary.txt a]
    set slack [sta::max_slew_check_slack]
    set limit [sta::max_slew_check_limit]
    set line [format "slew violations %d, worst %.1f ps against %.1f ps; capacitance violations %d, fanout violations %d" \
        [sta::max_slew_violation_count] [expr {$limit - $slack}] $limit \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    puts $summary $line
    close $summary
    puts $line
}

# STEP TIMES
proc lap {stage step} {
    set now [clock seconds]
    if {![info exists ::lap_start]} { set ::lap_start $now }
    puts [format "%s: %s took %d s" $stage $step [expr {$now - $::lap_start}]]
    set ::lap_start $now
}

# FILL AND FINAL VIEWS
# Filler cells only, since decap placed after routing can break spacing to the wires. The netlist leaves out
# taps and fill, which have no function, for gate simulation and equivalence.
proc write_final_views {} {
    filler_placement $::fill_cells
    global_connect
    check_supplies
    check_placement -verbose
    save final
    write_def $::build/final.def
    write_verilog -remove_cells [concat $::tap_cell $::fill_cells] $::build/final.v
}
