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
# The incremental global route finds the same nets itself, so this only counts them for the record.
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

# limit in ps, margin in percent under it; stage names the log lines. A net that the resizer cannot change and
# whose extracted slew is still over the limit itself stops the stage, since only sign-off would see it after.
proc repair_detoured_nets {stage limit margin} {
    set text [read [set file [open $::platform_dir/setRC.tcl]]]
    close $file
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)\s*$} $text - resistance capacitance]} {
        error "setRC.tcl: no signal wire RC"
    }
    set target [expr {$limit * (1 - $margin / 100.0)}]
    set worst {}
    foreach pin [data_pins_over_slew $target] {
        set name [get_full_name [get_nets -of_objects $pin]]
        set slew [pin_slew $pin]
        if {![dict exists $worst $name] || [dict get $worst $name] < $slew} { dict set worst $name $slew }
    }
    set pins_before [net_pins]
    set repaired 0
    set left {}
    set over {}
    dict for {name slew} $worst {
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
            lappend left $name
            puts [format "%s: %s at %.1f ps, wire %.1f fF extracted, left as it was at up to 3 times its wire RC" \
                $stage $name $slew $extracted]
            if {$slew > $limit} { lappend over $name }
            continue
        }
        puts [format "%s: %s at %.1f ps, wire %.1f fF extracted, repaired at %.2f times the wire RC" \
            $stage $name $slew $extracted [expr {$scale * ($step - 0.25)}]]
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
    if {[llength $over]} {
        error "$stage: [llength $over] nets left over the $limit ps limit, first [lindex $over 0]"
    }
}

# SLEW REPAIR
# Buffers stay LVT, and scan_en is freed so that its tree is repaired although the func timing holds it at 0.
# barred is the dont-use list that stands after the repair.
proc repair_slew {stage limit margin barred} {
    set slvt [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $slvt
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $margin -cap_margin $margin -max_utilization 75
    repair_detoured_nets $stage $limit $margin
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_use $slvt
    set_dont_use $barred
}

# DATA SLEW LIMIT
# The level's own limit on data nets, in ps, as its constraints set it on the design.
proc data_slew_limit {} {
    return [sdc_max_transition {[current_design]} design-wide]
}

# The level's own limit on clock paths, in ps, as its constraints set it on all clocks; the own clock slew
# check holds every clock-tree pin to it.
proc clock_slew_limit {} {
    return [sdc_max_transition {-clock_path [all_clocks]} clock-path]
}

# The one set_max_transition of the common SDC on the given object, in ps.
proc sdc_max_transition {object label} {
    set sdc $::env(SDC_DIR)/veery_pf_common.sdc
    set text [read [set file [open $sdc]]]
    close $file
    set pattern "^set_max_transition\\s+(\\S+)\\s+[regsub -all {[][\\$.*+?(){}^|-]} $object {\\&}]\\s*\$"
    set limits [regexp -all -inline -line $pattern $text]
    if {[llength $limits] != 2 || ![string is double -strict [lindex $limits 1]]} {
        error "$sdc: no single $label set_max_transition"
    }
    return [lindex $limits 1]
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

# CLOCK TREE SLEW
# The project's own check allows 120 ps at every pin of the clock trees, at SS and FF (the SDC's clock-path
# limit). The incremental route keeps route-i's clock wires, and there the far sink of clknet_leaf_30_core_clk,
# a BUFx12 that drives six SRAM clock chains, a delay chain and two read gates over 65 x 30 um, reads 124.4 ps
# at SS (u_pattern_table.g_read_gate[1].u_clock_gate.u_icg_5/CLK, postroute-j). The wire sets most of it: an
# SLVT twin of the same buffer gives 120.0 ps, a BUFx16f 117.4 ps and a BUFx24 114.0 ps on the same wire.
# Each clock net with an input pin over the target at either corner therefore gets its driver, if a buffer,
# resized through the stronger buffers of the list below, in that order, on the net's extracted wire, until
# every pin of the net is under the target; the strongest is kept if none gets there, and the stage reports
# it. A resized cell's nets lose their wires in the incremental global route and are routed again, so the
# figure after the route is the close stage's and the own check's.
set clock_driver_masters {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx24_ASAP7_75t_SL}

proc clock_net_slew {net} {
    set worst 0.0
    set worst_pin ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [pin_slew $pin]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

# Returns the resized drivers.
proc resize_clock_drivers {stage target_ps} {
    set order $::clock_driver_masters
    set resized {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
        lassign [clock_net_slew $net] before pin
        if {$before <= $target_ps} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            puts [format "%s: clock net %s at %.1f ps at %s has no buffer driver to resize" $stage [$net getName] $before $pin]
            continue
        }
        set original [$driver getMaster]
        set start [lsearch -exact $order [$original getName]]
        set best [list $before $original]
        foreach name [lrange $order [expr {$start + 1}] end] {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} { error "$stage: no master $name" }
            $driver swapMaster $master
            set slew [lindex [clock_net_slew $net] 0]
            if {$slew < [lindex $best 0]} { set best [list $slew $master] }
            if {$slew <= $target_ps} break
        }
        lassign $best after master
        $driver swapMaster $master
        if {$master eq $original} {
            puts [format "%s: clock net %s at %.1f ps at %s, no stronger buffer helps" $stage [$net getName] $before $pin]
            continue
        }
        lappend resized $driver
        puts [format "%s: clock net %s at %.1f ps at %s, driver %s from %s to %s, %.1f ps on the same wire%s" \
            $stage [$net getName] $before $pin [$driver getName] [$original getName] [$master getName] $after \
            [expr {$after > $target_ps ? ", still over the target" : ""}]]
    }
    return $resized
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

# INCREMENTAL ROUTE
# The incremental global route removes the wires of every net on a moved, resized or reconnected cell, and
# new nets have none. These are the nets that the router routes; it keeps the wires of the others.
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend nets $net
    }
    return $nets
}

# CLOCK WIRES
# The router rewrites the wire of every net that is not fixed, and on the way it drops the taper that keeps a
# clock net's non-default spacing off its pins. A copy of each routed clock net's wire is therefore kept in the
# block, unattached, and put back after the route, once the net's shapes are found unchanged.
proc wire_shapes {wire} {
    set shapes {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set name [$via getName]
            } else {
                set name [[$shape getTechLayer] getName]
            }
            set box [$shape getBox]
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

proc routed_clock_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        lappend nets $net
    }
    return $nets
}

proc keep_clock_wires {nets} {
    set block [ord::get_db_block]
    set kept {}
    foreach net $nets {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        lappend kept [list $net $copy [wire_shapes [$net getWire]]]
    }
    return $kept
}

proc restore_clock_wires {kept} {
    set moved {}
    foreach entry $kept {
        lassign $entry net copy shapes
        if {[$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
            lappend moved [$net getName]
            odb::dbWire_destroy $copy
            continue
        }
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
    }
    if {[llength $moved]} {
        error "the router moved the wires of [llength $moved] clock nets, first [lindex $moved 0]"
    }
    return [llength $kept]
}

# NON-DEFAULT RULES
# The tree builder gives the upper clock nets double spacing. The router writes a taper at each of their pins,
# so that the pin stubs keep the default spacing, but it does not read the taper back: on route-i's database,
# unchanged, its first pass found markers at those pins, and none with the rules taken off. The rules are
# therefore taken off for the route and put back after it. The router's checker, which sign-off runs, does not
# judge the rules' spacing, so new wires would then pass a clock wire at the default spacing; NEIGHBOUR TRACKS
# below keeps them off.
proc lift_clock_rules {} {
    set rules {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        lappend rules [list $net $rule]
        $net setNonDefaultRule NULL
    }
    return $rules
}

# NEIGHBOUR TRACKS
# With the rules off, the router may run a new wire on the track next to a clock wire. On postroute-i and
# eco-b0-i it did so over 833 um and 1,716 um beside the rule's wires, mostly on M4 and M5, which raised the
# trunk's load (25.8 to 30.7 fF on clkbuf_0_core_clk's net in B0) and its slew and latency. route-i has no such
# wire away from the tapers. So, for the route, each segment of a rule's wire on M3 and above, away from its
# tapers, gets a routing obstruction of the wire's width on the track beside it on each side, as if a wire lay
# there: new wires then keep the rule's double spacing from it, as the rule itself would make them. An
# obstruction reaches past the segment's ends by the rule's spacing and a wire width, so that a new wire or
# patch does not end just past a clock wire's end either (eco-b0-i's two corner-spacing markers). It is cut
# wherever any wire or via of the database, or a macro, comes within the layer's spacing of it (twice that
# along the track), so that it never crowds an existing shape. M1 and M2 carry the pin stubs and keep no
# obstruction. The obstructions are removed after the route.
proc wire_op_names {} {
    if {![info exists ::wire_ops]} {
        foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
            dict set ::wire_ops [set odb::dbWireDecoder_$op] $op
        }
    }
    return $::wire_ops
}

# Segments of a net's wire that carry its rule: {layer xlo ylo xhi yhi}, extensions included. A path without
# the rule (a taper) gives none; on a net without a rule, every segment counts, and a net without a wire (one
# that this stage routes) gives none. Any opcode that is not read here stops the stage.
proc ruled_segments {net} {
    if {[$net getWire] eq "NULL"} { return {} }
    set every [expr {[$net getNonDefaultRule] eq "NULL"}]
    set ops [wire_op_names]
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set segments {}
    set layer NULL
    set ruled 0
    set last {}
    while {1} {
        set op [dict get $ops [$decoder next]]
        switch -- $op {
            END_DECODE break
            PATH {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set ruled $every
                set last {}
            }
            RULE {
                set ruled 1
                set width [[$decoder getRule] getWidth]
            }
            POINT - POINT_EXT {
                if {$op eq "POINT"} {
                    lassign [$decoder getPoint] x y
                    set ext [expr {$width / 2}]
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {$ruled && [llength $last]} {
                    lassign $last lx ly lext
                    set half [expr {$width / 2}]
                    if {$lx == $x} {
                        set box [list [expr {$x - $half}] [expr {min($ly, $y) - ($ly <= $y ? $lext : $ext)}] \
                            [expr {$x + $half}] [expr {max($ly, $y) + ($ly <= $y ? $ext : $lext)}]]
                    } elseif {$ly == $y} {
                        set box [list [expr {min($lx, $x) - ($lx <= $x ? $lext : $ext)}] [expr {$y - $half}] \
                            [expr {max($lx, $x) + ($lx <= $x ? $ext : $lext)}] [expr {$y + $half}]]
                    } else {
                        error "[$net getName]: diagonal wire segment"
                    }
                    lappend segments [list [$layer getName] {*}$box]
                }
                set last [list $x $y $ext]
            }
            TECH_VIA - VIA {
                set via [expr {$op eq "TECH_VIA" ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [$via getBottomLayer]
                set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
                set width [$layer getWidth]
                set ruled $every
                if {[llength $last]} { lset last 2 [expr {$width / 2}] }
            }
            RECT - ITERM - BTERM {}
            default {
                error "[$net getName]: wire opcode $op is not read"
            }
        }
    }
    return $segments
}

proc guard_layers {} {
    set layers {}
    set tech [[ord::get_db] getTech]
    set low [[$tech findLayer M3] getRoutingLevel]
    set high [[$tech findLayer $::max_routing_layer] getRoutingLevel]
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$level >= $low && $level <= $high} { dict set layers [$layer getName] $layer }
    }
    return $layers
}

# MACRO EDGES
# eco-b0-k, eco-b0-m and eco-b0-n ended their route with the same marker, which no repair pass of any cost level
# cleared: net _005486_ drops from M2 to M3 on the last M3 track before the bank-0 way-1 SRAM (x = 100.953 um,
# 27 nm from its edge). An M3 wire there keeps the 18 nm spacing to the SRAM's obstruction, which covers M1 to M4
# over the whole macro, but the via's M2 enclosure reaches 14 nm to each side of the track and comes 13 nm from
# it. On rebuild-b's database read back (eco_b0_unclean.odb), the M3 track one pitch further out (x = 100.917 um)
# is free over the net's whole vertical run, so every pass put the via back on a track where no VIA23 fits,
# although a legal one was free beside it. A VIA23's M3 enclosure, and a VIA34's, reach 14 and 17 nm along the
# track in the same way, so the same holds on M3 at a macro's lower and upper edges. For the ECO's route, each
# macro therefore gets a routing obstruction one spacing wide along its left and right edges on M2 and along its
# lower and upper edges on M3, flush with the macro: a new via on the last track then overlaps it, and a new wire
# keeps from it at least the spacing that it must keep from the macro. The strips are cut near existing shapes as
# the neighbour-track obstructions are, so no wire of the database meets one. A0's post-route stage routes
# without them: its route has never left a marker on a net that it routed (postroute-i to postroute-m), and
# the strips would change the signed-off A0 database with nothing to remove.
proc macro_edge_strips {layers} {
    set strips {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set spacing [[dict get $layers M2] getSpacing]
        lappend strips [list M2 0 [expr {$x1 - $spacing}] $x1 $y1 $y2 macro] [list M2 0 $x2 [expr {$x2 + $spacing}] $y1 $y2 macro]
        set spacing [[dict get $layers M3] getSpacing]
        lappend strips [list M3 1 [expr {$y1 - $spacing}] $y1 $x1 $x2 macro] [list M3 1 $y2 [expr {$y2 + $spacing}] $x1 $x2 macro]
    }
    return $strips
}

# Obstructions beside the rule's wires of the given nets, and with macro_edges set, along the macros' edges
# (MACRO EDGES); returns them.
proc guard_clock_tracks {nets {macro_edges 0}} {
    set block [ord::get_db_block]
    set layers [guard_layers]
    set clock_layers $layers
    if {$macro_edges} { dict set layers M2 [[[ord::get_db] getTech] findLayer M2] }
    set cell 1000                       ;# bucket size, dbu
    # Strips: layer, horizontal, the span across the track, the span along it and the kind.
    set strips {}
    foreach net $nets {
        foreach segment [ruled_segments $net] {
            lassign $segment name x1 y1 x2 y2
            if {![dict exists $clock_layers $name]} continue
            set layer [dict get $layers $name]
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            if {$horizontal != (($x2 - $x1) > ($y2 - $y1))} continue
            set pitch [$layer getPitch]
            set width [$layer getWidth]
            set reach [expr {2 * ([$layer getSpacing] + $width)}]
            lassign [expr {$horizontal ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] a1 a2 p1 p2
            foreach side {-1 1} {
                lappend strips [list $name $horizontal [expr {$p1 + $side * $pitch}] [expr {$p2 + $side * $pitch}] \
                    [expr {$a1 - $reach}] [expr {$a2 + $reach}] clock]
            }
        }
    }
    if {$macro_edges} { lappend strips {*}[macro_edge_strips $layers] }
    set buckets {}
    set index 0
    foreach strip $strips {
        lassign $strip name horizontal p1 p2 a1 a2
        lassign [expr {$horizontal ? [list $a1 $p1 $a2 $p2] : [list $p1 $a1 $p2 $a2]}] x1 y1 x2 y2
        for {set bx [expr {$x1 / $cell}]} {$bx <= $x2 / $cell} {incr bx} {
            for {set by [expr {$y1 / $cell}]} {$by <= $y2 / $cell} {incr by} {
                dict lappend buckets $name,$bx,$by $index
            }
        }
        incr index
    }
    # Cuts: every wire and via of the database on these layers (a via's box on both its layers), and the
    # macros, on the layers that their pins and obstructions use; a macro cuts only the clock wires' strips.
    set cuts [lrepeat [llength $strips] {}]
    set shapes {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        set walk [odb::dbWirePathItr]
        $walk begin [$net getWire]
        while {[$walk getNextPath $path]} {
            while {[$walk getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set box [$shape getBox]
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set point [odb::dbWirePathShape_point_get $path_shape]
                    set x [$point getX]
                    set y [$point getY]
                    foreach via_box [$via getBoxes] {
                        set layer [$via_box getTechLayer]
                        if {$layer eq "NULL" || ![dict exists $layers [$layer getName]]} continue
                        lappend shapes [list [$layer getName] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                            [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}] wire]
                    }
                } else {
                    set name [[$shape getTechLayer] getName]
                    if {[dict exists $layers $name]} { lappend shapes [list $name {*}$corners wire] }
                }
            }
        }
    }
    set margin 500                      ;# dbu around a macro
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach name {M3 M4} {
            if {![dict exists $layers $name]} continue
            lappend shapes [list $name [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] macro]
        }
    }
    foreach shape $shapes {
        lassign $shape name x1 y1 x2 y2 source
        set layer [dict get $layers $name]
        set spacing [$layer getSpacing]
        set seen {}
        for {set bx [expr {($x1 - 2 * $spacing) / $cell}]} {$bx <= ($x2 + 2 * $spacing) / $cell} {incr bx} {
            for {set by [expr {($y1 - 2 * $spacing) / $cell}]} {$by <= ($y2 + 2 * $spacing) / $cell} {incr by} {
                if {![dict exists $buckets $name,$bx,$by]} continue
                foreach index [dict get $buckets $name,$bx,$by] {
                    if {[dict exists $seen $index]} continue
                    dict set seen $index 1
                    lassign [lindex $strips $index] - horizontal p1 p2 a1 a2 kind
                    if {$source eq "macro" && $kind eq "macro"} continue
                    lassign [expr {$horizontal ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] s1 s2 q1 q2
                    if {max($q1 - $p2, $p1 - $q2) >= $spacing} continue
                    if {$s2 + 2 * $spacing <= $a1 || $s1 - 2 * $spacing >= $a2} continue
                    lset cuts $index [concat [lindex $cuts $index] [list [list [expr {$s1 - 2 * $spacing}] [expr {$s2 + 2 * $spacing}]]]]
                }
            }
        }
    }
    # Pieces left after the cuts, at least a wire width long, each made an obstruction.
    set guards {}
    set length {}
    set counts {clock 0 macro 0}
    set index 0
    foreach strip $strips {
        lassign $strip name horizontal p1 p2 a1 a2 kind
        set layer [dict get $layers $name]
        set shortest [$layer getWidth]
        set pieces [list [list $a1 $a2]]
        foreach cut [lsort -integer -index 0 [lindex $cuts $index]] {
            lassign $cut c1 c2
            set kept {}
            foreach piece $pieces {
                lassign $piece b1 b2
                if {$c2 <= $b1 || $c1 >= $b2} { lappend kept $piece; continue }
                if {$c1 > $b1} { lappend kept [list $b1 $c1] }
                if {$c2 < $b2} { lappend kept [list $c2 $b2] }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            lassign $piece b1 b2
            if {$b2 - $b1 < $shortest} continue
            lassign [expr {$horizontal ? [list $b1 $p1 $b2 $p2] : [list $p1 $b1 $p2 $b2]}] x1 y1 x2 y2
            lappend guards [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
            dict incr length "$kind $name" [expr {$b2 - $b1}]
            dict incr counts $kind
        }
        incr index
    }
    set dbu [$block getDbUnitsPerMicron]
    set text {}
    dict for {name total} $length { lappend text [format "%s %.1f um" $name [expr {double($total) / $dbu}]] }
    puts "neighbour tracks: [dict get $counts clock] obstructions beside [llength $nets] clock nets' wires; macro edges: [dict get $counts macro] obstructions; [llength $strips] strips in all ([join $text {, }])"
    return $guards
}

# The nets from the clock ports to the roots of the trees carry no rule, but a wire added beside them slows the
# root's input (eco-b0-i: the net into clkbuf_0_core_clk from 27.9 to 29.2 fF, and 128.0 ps at its pin at SS).
proc clock_port_nets {} {
    set nets {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
        if {[$net getNonDefaultRule] ne "NULL"} continue
        lappend nets $net
    }
    return $nets
}

proc remove_guards {guards} {
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
    }
}

# Every net on a register or clock-gate clock pin must be a clock net, or keep_clock_wires would miss it.
proc check_clock_nets {} {
    set missing 0
    foreach pin [register_clock_pins] {
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[$net getSigType] ne "CLOCK"} {
            incr missing
            if {$missing <= 5} { puts "clock nets: [$net getName] on [get_full_name $pin] is not a clock net" }
        }
    }
    if {$missing} {
        error "$missing register clock pins sit on nets that are not clock nets"
    }
}

# ROUTE SETTINGS
# Detailed routing runs with the settings of route.tcl. SKIP_DETAILED_ROUTE leaves it out, for trials only.
proc skip_detailed_route {stage} {
    if {[info exists ::env(SKIP_DETAILED_ROUTE)] && $::env(SKIP_DETAILED_ROUTE) eq "1"} {
        puts "$stage: detailed route skipped (SKIP_DETAILED_ROUTE), so the changed nets have guides only"
        return 1
    }
    return 0
}

proc count_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    return [regexp -all -line {^\s*violation type:} [read [set file [open $report]]]]
}

# INCREMENTAL DETAILED ROUTE
# A routed database read back gives the router markers that its own route did not have, among nets that no
# repair touched (see NON-DEFAULT RULES). From its fourth pass on, its own schedule rips up every routed net
# that a marker touches, clock nets included, and in some passes every net of a marked tile. The changed nets
# are therefore routed pass by pass. The first passes run in the router's incremental mode, which rips up only
# the nets that had no wires when it started; on postroute-i they left 184 markers between new and old nets
# (shorts and end-of-line spacing on M2 and M3) that no new net could route around. The later passes rip up
# the nets that the markers touch, old ones too, with the search-and-repair costs of the router's own
# schedule, but never a clock net: route_incremental sets its guides aside, and the router rips up no net
# without guides.
# Each phase stops once clean, or once the markers have not fallen for four passes. The few markers between
# the neighbour-track obstructions' ends and clock wires (NEIGHBOUR TRACKS) never clear, so a clean route of
# A0 ends its repair phase on that rule. For one build the repair phase ran its whole schedule instead:
# postroute-l ran 38 passes, the last 24 at the same 7 markers, and close-l's DEF is byte for byte close-k's,
# whose post-route stage had stopped at pass 18 on the rule (rebuild-a); eco-b0-m's passes at eight
# times the costs left the one M2 spacing marker against an SRAM that eco-b0-k's rule had left before them.
# The later passes changed nothing, so the rule ends both phases.
# A marker left on a routed net stops the stage, after the database is written as the schedule left it
# (LEFTOVER MARKERS). ROUTE_END_ITER bounds the passes, for trials.
proc route_changed_nets {stage routed} {
    if {[skip_detailed_route $stage]} return
    set reports $::build/reports
    set report $reports/${stage}_drc.rpt
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
    detailed_route -single_step_dr \
        -output_drc $report \
        -output_maze $::build/logs/${stage}_maze.log \
        -verbose 1
    set limit -1
    if {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""} {
        set limit $::env(ROUTE_END_ITER)
    }
    set pass [route_passes $stage 0 $limit [dr_schedule]]
    drt::step_end

    # A route whose passes all stopped early has no count, and may have written no report to read.
    if {$::dr_last_markers < 0} {
        error "$stage: no pass of the route ended, so its markers are unknown"
    }
    if {$::dr_last_markers > 0 && ![file exists $report]} {
        error "$stage: $::dr_last_markers markers after the last pass but no $report"
    }
    set marks [routed_markers $report $routed]
    puts "$stage: [count_markers $report] DRC markers after $pass passes, [llength $marks] of them on nets that this stage routed"
    if {[llength $marks]} {
        # The database as the schedule left it, for diagnosis; it still holds the route's obstructions.
        write_db $::build/${stage}_unclean.odb
        foreach mark $marks {
            lassign $mark names layer x1 y1 x2 y2 type
            puts "$stage: $type on $layer at ($x1, $y1) - ($x2, $y2): [join $names {, }]"
        }
        error "$stage: [llength $marks] router markers on the nets that it routed; see ${stage}_drc.rpt and ${stage}_unclean.odb"
    }
    check_antennas -report_file $reports/${stage}_antennas.rpt
}

# The schedule: a list of the incremental phase's passes and a list of the repair phase's, each pass the
# arguments of drt::step_dr.
set dr_shape_cost 8                     ;# the router's route shape cost
set dr_marker_cost 32                   ;# its marker cost
set dr_incremental 3                    ;# rip-up modes of drt::step_dr
set dr_drc 0
proc dr_schedule {} {
    set shape $::dr_shape_cost
    set marker $::dr_marker_cost
    set incremental $::dr_incremental
    set drc $::dr_drc
    set first [list \
        [list 7 0 3 $shape 0 $shape 0.95 $incremental true] \
        [list 7 -2 3 $shape $shape $shape 0.95 $incremental true] \
        [list 7 -5 3 $shape $shape $shape 0.95 $incremental true]]
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
        lappend first [list 7 $offset 8 $shape $marker [expr {2 * $shape}] 0.95 $incremental false]
    }
    set later {}
    foreach cost {1 2 4 8} {
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
            lappend later [list 7 $offset 8 [expr {$cost * $shape}] $marker [expr {2 * $cost * $shape}] 0.95 $drc false]
        }
    }
    return [list $first $later]
}

# Runs a schedule, numbering the passes from pass on. Returns the number of the next pass, and leaves the last
# marker count that the router gave in ::dr_last_markers (-1 if no pass ended).
# A repair pass works only on the tiles that hold markers, so it judges nothing until an incremental pass has
# routed and checked every tile: after eco-b0-o's trial round had its one incremental pass cut short by
# DRT-1231, the repair pass that followed counted 0 markers with the marked net still unrouted. The repair
# phase therefore starts only after an incremental pass that ran to its end, and its count stops the route
# only then.
proc route_passes {stage pass limit schedule} {
    set drc $::dr_drc
    set markers -1
    set ::dr_last_markers -1
    set checked 0
    foreach phase_name {incremental repair} phase $schedule {
        set best -1
        set stalled 0
        set run 0
        if {$phase_name eq "repair" && !$checked && $pass != $limit} {
            error "$stage: no incremental pass ran to its end, so a repair pass would judge tiles that were never checked"
        }
        foreach arguments $phase {
            if {$pass == $limit} break
            # A pass stops with DRT-1231 when a tile holds a pin of a net that it routes but none of the pin's
            # access points (postroute-j, pass 2, tile offset -5: u_region_table.entry_tag[1763]$_DFF_P_/D).
            # The router's session is not used again after such a pass: on postroute-o the pass after one cut
            # short at two scan-enable pins aborted the process (signal 6 in the router's boundary-pin merge).
            # The pass's own log names the pins; route_incremental then removes their nets' wires and ends
            # the stage's process, and a process of its own routes again (flow/route_retry.tcl). Any other
            # error stops the stage.
            set kind [expr {[lindex $arguments 7] == $drc ? "repair" : "incremental"}]
            utl::teeStringBegin
            set failed [catch {drt::step_dr {*}$arguments} message options]
            set log [utl::teeStringEnd]
            if {$failed} {
                if {![string match *DRT-1231* $message]} {
                    return -options $options $message
                }
                set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point$} $log]
                set pins [lmap {- pin} $pins {set pin}]
                if {![llength $pins]} {
                    error "$stage: pass $pass stopped with DRT-1231, but its log names no pin"
                }
                puts "$stage: pass $pass ($kind) cut short by DRT-1231 at [llength $pins] pins: [join $pins {, }]"
                return -code error -errorcode [list PIN_ACCESS $pins] \
                    "$stage: pass $pass cut short by DRT-1231 at [llength $pins] pins"
            }
            incr pass
            incr run
            if {$kind eq "incremental"} { set checked 1 }
            set markers [drt::detailed_route_num_drvs]
            set ::dr_last_markers $markers
            puts "$stage: pass [expr {$pass - 1}] ($kind), $markers markers"
            if {$markers == 0} break
            if {$best < 0 || $markers < $best} {
                set best $markers
                set stalled 0
            } elseif {[incr stalled] >= 4 && $run > 3} {
                break
            }
        }
        if {$markers == 0 || $pass == $limit} break
    }
    return $pass
}

# Markers of the report that name a net of routed: {nets layer xlo ylo xhi yhi type}, in microns. A marker
# entry that does not parse stops the stage.
proc routed_markers {report routed} {
    if {![file exists $report]} {
        return {}
    }
    set text [read [set file [open $report]]]
    close $file
    set pattern {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    set entries [regexp -all -inline $pattern $text]
    if {[llength $entries] / 8 != [count_markers $report]} {
        error "$report: [count_markers $report] markers, [expr {[llength $entries] / 8}] of them read"
    }
    set marks {}
    foreach {- type sources x1 y1 x2 y2 layer} $entries {
        set names {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set name [string map {\\ {}} $name]
            if {[dict exists $routed $name] && $name ni $names} { lappend names $name }
        }
        if {[llength $names]} { lappend marks [list $names $layer $x1 $y1 $x2 $y2 $type] }
    }
    return $marks
}

# LEFTOVER MARKERS
# eco-b0-k, eco-b0-m and eco-b0-n (on close-k, close-l and close-m, the same database) end their route with
# one marker on a net that they routed: M2 spacing of 13 nm for 18 between net _005486_, where it drops from
# M2 to M3 on the last M3 track before the bank-0 way-1 SRAM, and the SRAM's obstruction. The repair passes of
# every cost level meet it again. Rounds that laid a keep-out over such a marker, removed the net's wires and
# started a second router session in the same process reported the same marker at the same box (rebuild-b):
# the router reads the database once in a process and routes its own copy, which holds neither the keep-out
# nor the removal. A round in a router process of its own does not serve either: on eco-b0-n's database read
# back with the net's wire removed and an M2 keep-out along the SRAM's edge (eco-b0-o's trials), the first pass
# stopped on DRT-1231 at u_event_counters.counter_value[32]$_SDFF_PP0_/SE, a flop that the ECO did not touch
# but whose scan-enable net its repair passes had rewired beside it, before it reached the marked net, and the
# repair pass that followed counted 0 markers over a database in which the net had no wire. It did the same
# with the guides of every other net set aside. The ECO's route therefore lays the strips of MACRO EDGES, which
# keep new vias off the last track, and a marker that is still left on a routed net stops the stage, after the
# database is written as the schedule left it (${stage}_unclean.odb).

# Guides of every routed clock net, set aside for the route and put back after it.
proc set_aside_clock_guides {nets} {
    set saved {}
    foreach net $nets {
        set guides {}
        foreach guide [$net getGuides] {
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                [$guide isConnectedToTerm] [$guide isJumper]]
        }
        $net clearGuides
        lappend saved [list $net $guides]
    }
    return $saved
}

proc restore_clock_guides {saved} {
    foreach entry $saved {
        lassign $entry net guides
        foreach kept $guides {
            lassign $kept layer via_layer box congested connected jumper
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsConnectedToTerm $connected
            $guide setIsJumper $jumper
        }
    }
}

# PIN ACCESS STOPS
# A pass cut short by DRT-1231 ends the router's session in this process (see route_passes). The router has
# written nothing back by then, so the database holds the wires as they were before the route. The wires of
# the named pins' nets are removed, so that the next route gives those pins new access and routes them with
# the changed nets, and the database is written as ${stage}_retry.odb with the route's settings. The process
# then ends with status 3, and make runs flow/route_retry.tcl on it, which routes in a process of its own.
proc retry_route {stage pins macro_edges} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $pins {
        set term [$block findITerm $name]
        if {$term eq "NULL"} { set term [$block findITerm [string map {\\ {}} $name]] }
        if {$term eq "NULL"} {
            error "$stage: DRT-1231 names pin $name, which the database does not hold"
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            error "$stage: DRT-1231 names pin $name, which is on no signal net"
        }
        if {[$net getSigType] eq "CLOCK"} {
            error "$stage: DRT-1231 names pin $name, on clock net [$net getName], whose wires the route keeps"
        }
        if {[$net getName] ni $nets} { lappend nets [$net getName] }
    }
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "$stage: wires of net $name removed for the next route"
    }
    set file [open $::build/${stage}_retry.tcl w]
    puts $file [list set retry_macro_edges $macro_edges]
    close $file
    write_db $::build/${stage}_retry.odb
    puts "$stage: [llength $nets] nets to route again with the changed nets; ${stage}_retry.odb written, the stage ends with status 3"
    exit 3
}

# The changed nets, with every other wire kept; macro_edges lays the strips of MACRO EDGES for the route.
proc route_incremental {stage {macro_edges 0}} {
    check_clock_nets
    set routed {}
    set clock 0
    foreach net [unrouted_nets] {
        dict set routed [string map {\\ {}} [$net getName]] $net
        if {[$net getSigType] eq "CLOCK"} { incr clock }
    }
    if {![dict size $routed]} {
        puts "$stage: every net keeps its wires, nothing to route"
        return
    }
    set clock_nets [routed_clock_nets]
    set kept [keep_clock_wires $clock_nets]
    puts "$stage: [dict size $routed] nets to route, $clock of them clock nets; [llength $kept] routed clock nets kept"
    set guides [set_aside_clock_guides $clock_nets]
    set obstructions [llength [[ord::get_db_block] getObstructions]]
    set rules [lift_clock_rules]
    set guards [guard_clock_tracks [concat [lmap entry $rules {lindex $entry 0}] [clock_port_nets]] $macro_edges]
    set failed [catch {route_changed_nets $stage $routed} message options]
    if {$failed && [lindex [dict get $options -errorcode] 0] ne "PIN_ACCESS"} {
        return -options $options $message
    }
    remove_guards $guards
    if {[llength [[ord::get_db_block] getObstructions]] != $obstructions} {
        error "$stage: [llength [[ord::get_db_block] getObstructions]] obstructions after the route, $obstructions before"
    }
    foreach entry $rules {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
    restore_clock_guides $guides
    restore_clock_wires $kept
    if {$failed} {
        retry_route $stage [lindex [dict get $options -errorcode] 1] $macro_edges
    }
    set left [llength [unrouted_nets]]
    if {$left && ![skip_detailed_route $stage]} {
        error "$stage: $left nets have no wires after detailed route"
    }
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
