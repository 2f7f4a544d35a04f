# THRESHOLD SWAPS ON A ROUTED DATABASE
# The kit's LVT and SLVT cells of one function and drive share their outline and pins, so a cell can change
# flavour on a routed database without a new route: the wires and their extracted parasitics stay as they are,
# and the timing that these procedures see is the timing that sign-off extracts. They close the last setup,
# hold and slew misses that a route leaves, where a repair that adds or resizes cells would need a new route
# (see INCREMENTAL ROUTE in flow/reroute.tcl).
#
# Each swap is tried and kept only if the figure that it serves gets better and no other class falls below its
# floor; otherwise the cell gets its master back. Setup is judged at the slow corner, hold at both. The
# procedures use pin_slew and data_pins_over_slew from flow/reroute.tcl, which the stage sources first.

# The other flavour of a cell, or "" where the kit has none or the cell is not a standard cell. Registers and
# clock gates change flavour only where vt_allow_registers is 1.
set vt_allow_registers 1
proc vt_twin {inst flavour} {
    set master [[$inst getMaster] getName]
    if {!$::vt_allow_registers && [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
        return ""
    }
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master - stem current] || $current eq $flavour} {
        return ""
    }
    set twin [[ord::get_db] findMaster $stem$flavour]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

proc vt_swap {inst master} {
    set old [$inst getMaster]
    $inst swapMaster $master
    return $old
}

proc vt_setup_slack {} { sta::worst_slack_scene slow max }
proc vt_hold_slack {} { expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])} }
proc vt_slew_count {} { sta::max_slew_violation_count }

# The cells that drive the data path of a path end, from its launch register to the cell in front of its
# endpoint, the launch register included. Pins come from the endpoint back to the clock source.
proc vt_data_cells {path_end} {
    set cells {}
    set seen {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} break
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst eq "NULL" || $db_inst eq ""} break
        set name [$db_inst getName]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        lappend cells $db_inst
        if {[regexp {^(SDF|DFF|DHL|DLL)} [[$db_inst getMaster] getName]]} break
    }
    return $cells
}

# The clock buffers that only the capture side of a hold path passes: the capture register's clock net is
# followed up through buffers until it meets a cell of the launch side's clock path. Gates are left alone.
proc vt_capture_clock_buffers {path_end} {
    set launch {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {$db_inst ne "NULL" && $db_inst ne ""} { dict set launch [$db_inst getName] 1 }
    }
    set buffers {}
    set instance [[$path_end pin] instance]
    if {$instance eq "NULL" || $instance eq ""} {
        return $buffers
    }

    # The endpoint's clock pin is the input on a clock net (CLK on a register, clk on an SRAM); an endpoint
    # without one has no capture clock to speed up.
    set net NULL
    foreach term [[sta::sta_to_db_inst $instance] getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            set net [$term getNet]
        }
    }
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        if {$driver eq "" || [dict exists $launch [$driver getName]]} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![string match BUF* $master]} break
        lappend buffers $driver
        set net [[$driver findITerm A] getNet]
    }
    return $buffers
}

# The cells other than the given ones that the given cells' outputs drive.
proc vt_side_loads {cells} {
    set own {}
    foreach inst $cells { dict set own [$inst getName] 1 }
    set loads {}
    foreach inst $cells {
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach load [[$term getNet] getITerms] {
                if {[$load isOutputSignal]} continue
                set other [$load getInst]
                if {[dict exists $own [$other getName]] || [dict exists $loads [$other getName]]} continue
                dict set loads [$other getName] $other
            }
        }
    }
    return [dict values $loads]
}

# One swap towards an endpoint's slack on one side (max for setup, min for hold). It is kept only if that
# endpoint gains and the worst slack of the other side stays at or above min(floor, its figure before); with
# whole set, the block's worst slack on the endpoint's side must also end above the endpoint's slack before.
# Returns the old master, or "" when the cell got it back.
proc vt_try {inst twin endpoint side slack floor {whole 0}} {
    set own [expr {$side eq "max" ? "vt_setup_slack" : "vt_hold_slack"}]
    set other [expr {$side eq "max" ? "vt_hold_slack" : "vt_setup_slack"}]
    set before [$other]
    set old [vt_swap $inst $twin]
    if {[vt_endpoint_slack $endpoint $side] > $slack && [$other] >= min($floor, $before) \
            && (!$whole || [$own] > $slack)} {
        return $old
    }
    vt_swap $inst $old
    return ""
}

# SETUP
# The worst path at the slow corner gets its data path's LVT cells in SLVT, one cell at a time, each kept only
# if the path's endpoint gains and hold stays at or above the floor. It stops at the target, when a path has
# no swap left that helps, or after max_swaps kept swaps.
proc vt_close_setup {target hold_floor max_swaps} {
    set kept {}
    set tried {}
    while {[llength $kept] < $max_swaps} {
        set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} break
        set path_end [lindex $ends 0]
        set slack [$path_end slack]
        if {$slack >= $target} break
        set endpoint [get_full_name [$path_end pin]]
        set gained 0
        foreach inst [vt_data_cells $path_end] {
            if {[dict exists $tried [$inst getName]]} continue
            dict set tried [$inst getName] 1
            set twin [vt_twin $inst SL]
            if {$twin eq ""} continue
            set old [vt_try $inst $twin $endpoint max $slack $hold_floor]
            if {$old ne ""} {
                lappend kept [list [$inst getName] [$old getName] [$twin getName]]
                set gained 1
                break
            }
        }
        if {!$gained} {
            puts [format "vt_swap: setup at %s stays %.1f ps, no swap on its path helps" $endpoint [expr {$slack * 1e12}]]
            break
        }
    }
    return $kept
}

proc vt_endpoint_slack {pin side} {
    set corner [expr {$side eq "max" ? "slow" : ""}]
    set args [list -to [get_pins $pin] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {$corner ne ""} { lappend args -corner $corner }
    set ends [find_timing_paths {*}$args]
    if {![llength $ends]} {
        error "vt_swap: no $side path to $pin"
    }
    return [[lindex $ends 0] slack]
}

# HOLD
# The worst hold path at either corner gets its data path's SLVT cells back in LVT and, where the clock tree
# may change, the clock buffers of its capture side in SLVT, so the capture clock comes earlier. Each swap is
# kept only if the endpoint gains and setup at the slow corner stays at or above the floor.
proc vt_close_hold {target setup_floor max_swaps clock_swaps} {
    set kept {}
    set tried {}
    while {[llength $kept] < $max_swaps} {
        set ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} break
        set path_end [lindex $ends 0]
        set slack [$path_end slack]
        if {$slack >= $target} break
        set endpoint [get_full_name [$path_end pin]]
        set candidates {}
        set data_cells [vt_data_cells $path_end]
        foreach inst $data_cells {
            lappend candidates $inst L path
        }
        if {$clock_swaps} {
            foreach inst [vt_capture_clock_buffers $path_end] {
                lappend candidates $inst SL path
            }
        }
        # Last, the other loads of the data path's nets in SLVT, whose input pins load those nets a little more.
        # Each makes its own paths faster, so it is kept only if the worst hold slack of all gains too. A cell
        # is tried once for each flavour.
        foreach inst [vt_side_loads $data_cells] {
            lappend candidates $inst SL side
        }
        # A data-path cell in SLVT loads its driver more through its input pin, which can outweigh its own gain.
        foreach inst $data_cells {
            lappend candidates $inst SL side
        }
        set gained 0
        foreach {inst flavour kind} $candidates {
            if {[dict exists $tried [list [$inst getName] $flavour]]} continue
            dict set tried [list [$inst getName] $flavour] 1
            set twin [vt_twin $inst $flavour]
            if {$twin eq ""} continue
            set old [vt_try $inst $twin $endpoint min $slack $setup_floor [expr {$kind eq "side"}]]
            if {$old ne ""} {
                lappend kept [list [$inst getName] [$old getName] [$twin getName]]
                set gained 1
                break
            }
        }
        if {!$gained} {
            puts [format "vt_swap: hold at %s stays %.1f ps, no swap on its path helps" $endpoint [expr {$slack * 1e12}]]
            break
        }
    }
    return $kept
}

# SLEW
# The driver of each data pin over the slew limit goes to SLVT, which drives harder with the same input pin.
# A swap is kept only if the pin's slew falls and setup and hold stay at or above their floors.

proc vt_close_slew {limit setup_floor hold_floor} {
    set kept {}
    set block [ord::get_db_block]
    set drivers {}
    foreach pin [data_pins_over_slew $limit] {
        foreach term [[sta::sta_to_db_net [get_nets -of_objects $pin]] getITerms] {
            if {[$term isOutputSignal]} { dict lappend drivers [[$term getInst] getName] [get_full_name $pin] }
        }
    }
    dict for {name pins} $drivers {
        set inst [$block findInst $name]
        set twin [vt_twin $inst SL]
        if {$twin eq ""} {
            puts "vt_swap: [lindex $pins 0] over $limit ps, its driver $name has no SLVT twin"
            continue
        }
        set worst_before 0
        foreach pin $pins { set worst_before [expr {max($worst_before, [pin_slew [get_pins $pin]])}] }
        set setup_before [vt_setup_slack]
        set hold_before [vt_hold_slack]
        set old [vt_swap $inst $twin]
        set worst_after 0
        foreach pin $pins { set worst_after [expr {max($worst_after, [pin_slew [get_pins $pin]])}] }
        if {$worst_after < $worst_before && [vt_setup_slack] >= min($setup_floor, $setup_before) \
                && [vt_hold_slack] >= min($hold_floor, $hold_before)} {
            lappend kept [list $name [$old getName] [$twin getName]]
            puts [format "vt_swap: %s %.1f -> %.1f ps by %s in SLVT" [lindex $pins 0] $worst_before $worst_after $name]
            continue
        }
        vt_swap $inst $old
    }
    return $kept
}

# The swaps of a stage, for its log and its record.
proc vt_report {file kept_lists} {
    set out [open $file w]
    puts $out "# Threshold swaps on the routed database: instance, class, old master, new master."
    foreach {class kept} $kept_lists {
        foreach item $kept {
            lassign $item name old new
            puts $out "$name $class $old $new"
        }
    }
    close $out
}
