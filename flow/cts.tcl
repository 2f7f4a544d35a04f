source flow/common.tcl
read_db $build/place.odb
read_corners
set_wire_models
read_constraints func
check_constraints
set block [ord::get_db_block]
set_dont_use $dont_use

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers that talk to
# them. Their clock pins leave the clock net here and are hung on the register tree once it stands.
proc gate_free_root {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] ni $macro_clock_names} continue
        set net [$term getNet]
        if {$net eq "NULL" || [gate_free_root $net] ne "core_clk"} {
            error "cts: [$inst getName] is not clocked straight from core_clk"
        }
        $term disconnect
        lappend macro_clock_pins $term
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off core_clk"

# CLOCK GATES AT THEIR REGISTERS
# The placer leaves a gate near its enable logic, which can lie far from the registers it clocks, and some gates
# clock registers strewn along the die. The builder then hangs a deep subtree with long leaf wires under such a
# gate. Each gate's registers are cut into groups no wider than the gate span, each group gets its own copy of
# the gate (same enable and test enable), and every gate is placed at the centre of its group.
proc register_groups {terms span} {
    set dbu [$::block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach term $terms {
        lassign $term - x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set widest [expr {max($width, $height)}]
    if {[llength $terms] < 2 || $widest <= $span * $dbu} {
        return [list $terms]
    }
    if {[llength $terms] < 2 * $::clock_group_min && $widest <= 2 * $span * $dbu} {
        return [list $terms]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $terms]
    set half [expr {[llength $sorted] / 2}]
    concat [register_groups [lrange $sorted 0 $half-1] $span] [register_groups [lrange $sorted $half end] $span]
}

proc group_centre {terms} {
    set x 0
    set y 0
    foreach term $terms {
        lassign $term - term_x term_y
        incr x $term_x
        incr y $term_y
    }
    list [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
}

# Registers are located by their clock pins.
proc register_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        if {![regexp {^(DFF|SDF|DHL|DLL)} [[[$term getInst] getMaster] getName]]} continue
        set box [$term getBBox]
        lappend terms [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $terms
}

proc place_at {inst x y} {
    set core [$::block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set dbu [$block getDbUnitsPerMicron]
set copies 0
set moved 0.0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set terms [register_terms $output]
    if {![llength $terms]} continue
    set groups [register_groups $terms $clock_gate_span]
    lassign [$gate getLocation] old_x old_y
    lassign [group_centre [lindex $groups 0]] x y
    place_at $gate $x $y
    lassign [$gate getLocation] new_x new_y
    set moved [expr {$moved + (abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach term $group {
            set pin [lindex $term 0]
            $pin disconnect
            $pin connect $net
        }
        lassign [group_centre $group] x y
        place_at $copy $x $y
        incr copies
    }
    if {[llength $groups] > 1} {
        puts [format "cts: %s: %d registers in %d groups" [$gate getName] [llength $terms] [llength $groups]]
    }
}
global_connect
puts [format "cts: %d clock gates placed at their registers (%.0f um moved in all), %d copies added" \
    [llength $gates] $moved $copies]

# The copies share their enable nets, which need buffers again before the tree is timed.
detailed_placement
repair_electrical -placement
detailed_placement

# TREE
# core_clk enters on the west edge, so the top of its tree runs east along the long axis to the centre of the
# register spread before it branches. fab_clk reaches only the fabric zone and stays local there. The tree is
# LVT, like the registers it drives.
set slvt [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $slvt
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -distance_between_buffers $clock_buffer_distance \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -dont_use_dummy_load \
    -repair_clock_nets
unset_dont_use $slvt
set_dont_use $dont_use

# LEAF BUFFERS AT THEIR REGISTERS
# The builder places a leaf buffer on its branch point, not among its sinks. On route-f's tree 15 leaf buffers
# stood 19 to 32 um from the centre of registers that span a few um (a column beside a macro), and after routing
# ten register clock pins on one of them were over sign-off's 60 ps at TT. A leaf buffer that drives registers
# and clock gates only, and stands further than the given distance from the centre of their bounding box, is
# placed at that centre here, before the chains are balanced and the cells legalized. A buffer that also drives
# a buffer, a delay chain or a macro is left: it heads a subtree whose latency the chains are built to.
proc centre_leaf_buffers {min_distance_um} {
    set dbu [$::block getDbUnitsPerMicron]
    set moved 0
    foreach net [$::block getNets] {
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
            if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} { incr others }
            set box [$term getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$driver eq "" || $others || ![llength $xs]} continue
        if {![string match BUF* [[$driver getMaster] getName]] || ![string match clkbuf_* [$driver getName]]} continue
        set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        set box [$driver getBBox]
        set distance [expr {hypot($cx - ([$box xMin] + [$box xMax]) / 2, $cy - ([$box yMin] + [$box yMax]) / 2) / $dbu}]
        if {$distance <= $min_distance_um} continue
        place_at $driver $cx $cy
        incr moved
        puts [format "cts: leaf buffer %s placed at its %d sinks' centre, %.1f um from where it stood" \
            [$driver getName] [llength $xs] $distance]
    }
    return $moved
}
puts "cts: [centre_leaf_buffers $clock_leaf_move_distance] leaf buffers placed at their sinks"
detailed_placement

# FAR REGISTERS
# The few registers without a gate have a thin tree of their own, and the builder leaves some of them far from
# their leaf buffer, or behind a buffer on a long wire, beyond what the leaf slew allows. Those leave their leaf
# and are hung on chains like the macros below.
foreach net [$block getNets] {
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[gate_free_root $net] ne "core_clk"} continue
    lassign [$driver getLocation] driver_x driver_y
    foreach term [register_terms $net] {
        lassign $term pin x y
        if {(abs($x - $driver_x) + abs($y - $driver_y)) <= $clock_leaf_span * $dbu} continue
        $pin disconnect
        lappend macro_clock_pins $pin
        puts "cts: [[$pin getInst] getName] is [expr {round((abs($x - $driver_x) + abs($y - $driver_y)) / $dbu)}] um from its leaf buffer"
    }
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# DELAY CHAINS
# A chain of delay stages runs from a branch of the tree to one clock pin. Stages are added or taken at the
# branch end.
proc pin_arrival {pin} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    dict get $times core_clk slow
}

proc add_stage {chain_var branch} {
    upvar 1 $chain_var chain
    set buffer [odb::dbInst_create $::block $::chain_master ${::stage_name}_$::serial]
    set output [odb::dbNet_create $::block ${::stage_name}_net_$::serial]
    incr ::serial
    $output setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $output
    if {[llength $chain]} {
        set first [lindex $chain 0]
        [$first findITerm A] disconnect
        [$first findITerm A] connect $output
        $buffer setLocation {*}[$first getLocation]
    }
    $buffer setPlacementStatus PLACED
    set chain [linsert $chain 0 $buffer]
}

proc remove_stage {chain_var branch} {
    upvar 1 $chain_var chain
    set first [lindex $chain 0]
    set output [[$first findITerm Y] getNet]
    set next [lindex $chain 1]
    [$next findITerm A] disconnect
    odb::dbInst_destroy $first
    odb::dbNet_destroy $output
    [$next findITerm A] connect $branch
    set chain [lrange $chain 1 end]
}

# GATE BALANCE
# The builder balances the gates' clock pins on its gate tree in whole buffer steps only, and leaves the gated
# registers up to 100 ps apart. A gate whose registers are clocked early gets a chain of delay stages in front
# of its clock pin, so its registers reach the arrival that most registers already have. The gate-free
# registers are balanced leaf by leaf in the same way, with the chain in front of their leaf buffer.
proc subtree_clock_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { set pins [concat $pins [subtree_clock_pins $output]] }
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            lappend pins [$inst getName]/[[$term getMTerm] getName]
        }
    }
    return $pins
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [pin_arrival $pin]}] }
    expr {$total / [llength $pins] * 1e12}
}

set chain_master [[ord::get_db] findMaster $clock_delay_buffer]
set stage_name gate_delay
set serial 0

set balanced {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
        set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match clkbuf* [$inst getName]] && [string match BUF* $master]} {
        set input [$inst findITerm A]
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [register_terms $output]] != [llength [$output getITerms]] - 1} continue
    } else {
        continue
    }
    set clock [$input getNet]
    if {$clock eq "NULL" || $output eq "NULL" || [gate_free_root $clock] ne "core_clk"} continue
    set pins [subtree_clock_pins $output]
    if {[llength $pins]} { lappend balanced [list $input $clock {} $pins] }
}

# The target is the arrival that the given share of the core registers reach with the builder's tree, counted
# gate by gate. Later rounds only correct the chains towards it.
for {set round 0} {$round < 3} {incr round} {
    set means {}
    foreach entry $balanced {
        lassign $entry input clock chain pins
        lappend means [list [mean_arrival $pins] [llength $pins]]
    }
    if {$round == 0} {
        set weighted $means
        set total 0
        foreach item $weighted { incr total [lindex $item 1] }
        set count 0
        foreach item [lsort -real -index 0 $weighted] {
            lassign $item target registers
            incr count $registers
            if {$count >= $clock_balance_share * $total} break
        }
    }

    set moved 0
    set updated {}
    foreach entry $balanced mean $means {
        lassign $entry input clock chain pins
        set steps [expr {round(($target - [lindex $mean 0]) / $clock_delay_stage_delay)}]
        while {$steps > 0} {
            add_stage chain $clock
            if {[llength $chain] == 1} {
                $input disconnect
                $input connect [[[lindex $chain 0] findITerm Y] getNet]
                [lindex $chain 0] setLocation {*}[[$input getInst] getLocation]
            }
            incr steps -1
            incr moved
        }
        while {$steps < 0 && [llength $chain]} {
            if {[llength $chain] == 1} {
                set stage [lindex $chain 0]
                set net [[$stage findITerm Y] getNet]
                $input disconnect
                odb::dbInst_destroy $stage
                odb::dbNet_destroy $net
                $input connect $clock
                set chain {}
            } else {
                remove_stage chain $clock
            }
            incr steps
            incr moved
        }
        lappend updated [list $input $clock $chain $pins]
    }
    set balanced $updated
    puts [format "cts: gate balance round %d, target %.1f ps at SS, %d stages moved" $round $target $moved]
    global_connect
    detailed_placement
    estimate_parasitics -placement
    if {!$moved} break
}
set stages 0
foreach entry $balanced { incr stages [llength [lindex $entry 2]] }
puts "cts: $stages delay stages in front of [llength $balanced] core_clk gates and leaf buffers"

# MACROS ON THE REGISTER TREE
# Nearly every register sits behind a clock gate, so no gate-free leaf lies near the macro row. Each macro clock
# pin, and each far register from above, gets its own chain of delay stages from the nearest gate-free branch,
# as long as it takes to reach the mean latency of the registers at SS, so the macros are clocked with the
# registers that talk to them.
set register_latency [dict get [lindex [::clock_arrival::measure core_clk] 2] slow]
set stage_name macro_clock
set serial 0

set branches {}
foreach net [$block getNets] {
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    if {[gate_free_root $net] ne "core_clk"} continue
    lassign [[$driver getInst] getLocation] x y
    set arrival [pin_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend branches [list $net $x $y $arrival]
}
puts [format "cts: %d gate-free core_clk branches, register latency %.1f ps at SS" [llength $branches] \
    [expr {$register_latency * 1e12}]]

set chains {}
foreach term $macro_clock_pins {
    set box [$term getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    # The nearest branch early enough for a chain of at least its last stage, else the nearest of all.
    set best ""
    set nearest ""
    foreach branch $branches {
        lassign $branch net x y arrival
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $net $distance $arrival]
        }
        set early [expr {($register_latency - $arrival) * 1e12 >= $macro_clock_last_stage_delay}]
        if {$early && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $net $distance $arrival]
        }
    }
    if {$best eq ""} { set best $nearest }
    lassign $best net distance arrival

    # The last stage is placed at the pin, and the chain grows back towards the branch when legalized.
    set chain {}
    add_stage chain $net
    set first [lindex $chain 0]
    set x [expr {min(max($pin_x, [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$chain_master getWidth])}]
    $first setLocation $x $pin_y
    $term connect [[$first findITerm Y] getNet]
    set stages [expr {max(1, 1 + round((($register_latency - $arrival) * 1e12 - $macro_clock_last_stage_delay) / $clock_delay_stage_delay))}]
    while {[llength $chain] < $stages} {
        add_stage chain $net
    }
    lappend chains [list $term $net $chain]
    puts [format "cts: %s/%s from %s (%.1f um, %.1f ps)" [[$term getInst] getName] [[$term getMTerm] getName] \
        [$net getName] $distance [expr {$arrival * 1e12}]]
}
global_connect

# Each round legalizes the chains, measures where each ends, and moves its length towards the registers'
# latency by whole stages.
for {set round 0} {$round < 6} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set moved 0
    set updated {}
    foreach entry $chains {
        lassign $entry term net chain
        set end [[lindex $chain end] getName]/Y
        set error [expr {([pin_arrival $end] - $register_latency) * 1e12}]
        set steps [expr {round($error / $clock_delay_stage_delay)}]
        while {$steps > 0 && [llength $chain] > 1} {
            remove_stage chain $net
            incr steps -1
            incr moved
        }
        while {$steps < 0} {
            add_stage chain $net
            incr steps
            incr moved
        }
        lappend updated [list $term $net $chain]
    }
    set chains $updated
    if {!$moved} break
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $chains {
    lassign $entry term net chain
    set error [expr {([pin_arrival [[lindex $chain end] getName]/Y] - $register_latency) * 1e12}]
    puts [format "cts: %s/%s through %d buffers, %+.1f ps from the registers" [[$term getInst] getName] \
        [[$term getMTerm] getName] [llength $chain] $error]
}

# TIMING AFTER THE TREE
# The SDC is read again with the tree built, so the port budgets count from the registers' mean arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
check_constraints
estimate_parasitics -placement
report_stage cts_tree

# LEGALIZATION
# Setup is repaired after global route, not on these parasitics.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage cts

global_connect
check_supplies
save cts
