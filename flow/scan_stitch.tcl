package require json::write

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/flow"}]
set input [expr {[info exists ::env(STITCH_IN)] ? $::env(STITCH_IN) : "$build/cts.odb"}]
set output [expr {[info exists ::env(STITCH_OUT)] ? $::env(STITCH_OUT) : "$build/stitch.odb"}]
set chains_file [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "[file dirname $output]/scan_chains.json"}]
if {![file exists $input]} {
    error "scan_stitch: $input is missing"
}
read_db $input
set block [ord::get_db_block]

# CHAIN PLAN
set core_chains 19                      ;# chains 0 to 18 on core_clk, chain 19 on fab_clk
set max_length 600
set band [expr {round(1.08 * [$block getDbUnitsPerMicron])}]   ;# four rows per snake band

proc plain_name {name} {
    string map {\\ {}} $name
}

proc port_net {name} {
    foreach term [$::block getBTerms] {
        if {[plain_name [$term getName]] eq $name} {
            return [$term getNet]
        }
    }
    error "scan_stitch: no port $name"
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "OUTPUT"} { return $term }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return $term }
    }
    return NULL
}

proc input_term {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "scan_stitch: [$inst getName] has no net on $pin"
    }
    return $term
}

# CLOCK OF EACH FLOP
# The trace goes back through clock gates, buffers and inverters to a clock port.
set clock_of_net {}
proc clock_source {net} {
    set key [$net getName]
    if {[dict exists $::clock_of_net $key]} {
        return [dict get $::clock_of_net $key]
    }
    set term [driver $net]
    if {$term eq "NULL"} {
        error "scan_stitch: clock net $key has no driver"
    }
    if {[string match *BTerm $term]} {
        set source [plain_name [$term getName]]
    } else {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set source [clock_source [[input_term $inst CLK] getNet]]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set source [clock_source [[input_term $inst A] getNet]]
        } else {
            error "scan_stitch: clock net $key is driven by [$inst getName] ($master)"
        }
    }
    dict set ::clock_of_net $key $source
    return $source
}

set flops {core_clk {} fab_clk {}}
set unplaced 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[input_term $inst CLK] getNet]]
    if {$clock ni {core_clk fab_clk}} {
        error "scan_stitch: [$inst getName] is clocked from $clock"
    }
    if {![$inst isPlaced]} { incr unplaced }
    dict lappend flops $clock $inst
}
set core_count [llength [dict get $flops core_clk]]
set fabric_count [llength [dict get $flops fab_clk]]
puts "scan_stitch: $core_count core_clk flops, $fabric_count fab_clk flops"
if {$fabric_count > $max_length || $core_count > $core_chains * $max_length} {
    error "scan_stitch: flops do not fit in chains of $max_length"
}

# ORDER
# Flops are cut into chains west to east and snake through four-row bands inside each chain, one clock net
# after another. An unplaced database (the scan stage's own) is ordered by name instead, so the stage can be
# tried before placement.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
}

proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set row [expr {$y / $::band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Inside a chain, flops that share a clock net follow one another, so that a shift path between neighbours has
# no skew from the tree behind it. The groups snake by their centres and each group snakes inside.
proc leaf_order {insts} {
    set groups {}
    foreach inst $insts {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {net members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [centre $inst] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set count [llength $members]
        set x [expr {$x / $count}]
        set row [expr {$y / $count / $::band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [snake $members]]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[lindex $item 2]
    }
    return $ordered
}

proc by_name {insts} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

if {$unplaced} {
    puts "scan_stitch: $unplaced flops are not placed, so chains are ordered by instance name"
    set core_order [by_name [dict get $flops core_clk]]
    set fabric_order [by_name [dict get $flops fab_clk]]
} else {
    set core_order [lsort -command by_x [dict get $flops core_clk]]
    set fabric_order [snake [dict get $flops fab_clk]]
}

# CHAIN ENDS
# A synchronizer's first stage must not end a chain. Each chain's end is the flop nearest its boundary in the
# order that is not one, taken out beforehand.
proc first_stage {inst} {
    string match *stage1_q* [$inst getName]
}

proc good_end {inst} {
    expr {![first_stage $inst]}
}

proc cut_chains {clock order count} {
    set total [llength $order]
    set sizes {}
    set boundary -1
    set taken {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set size [expr {$total / $count + ($chain < $total % $count)}]
        lappend sizes $size
        incr boundary $size
        set found -1
        for {set step 0} {$step < $total && $found < 0} {incr step} {
            foreach index [list [expr {$boundary - $step}] [expr {$boundary + $step}]] {
                if {$index < 0 || $index >= $total || [dict exists $taken $index]} continue
                if {[good_end [lindex $order $index]]} {
                    set found $index
                    break
                }
            }
        }
        if {$found < 0} {
            error "scan_stitch: no flop is left to end a $clock chain"
        }
        dict set taken $found $chain
        lappend ends [lindex $order $found]
    }
    set rest {}
    for {set index 0} {$index < $total} {incr index} {
        if {![dict exists $taken $index]} { lappend rest [lindex $order $index] }
    }
    set chains {}
    set start 0
    foreach size $sizes end $ends {
        set members [lrange $rest $start [expr {$start + $size - 2}]]
        if {!$::unplaced} { set members [leaf_order $members] }
        lappend chains [list $clock [concat $members [list $end]]]
        incr start [expr {$size - 1}]
    }
    return $chains
}

set chains [cut_chains core_clk $core_order $core_chains]
lappend chains {*}[cut_chains fab_clk $fabric_order 1]

# STITCH
# Scan inputs and scan_en are taken after their port buffers, if there are any.
proc scan_in_net {port} {
    set net [port_net $port]
    while {1} {
        set loads [$net getITerms]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm Y] getNet]
    }
    return $net
}

# Until stitching, each scan output is tied low, by a tie cell or through buffers, and after placement
# several ports may share one tie net. The chain end reaches the port through an AND with scan_en, which holds
# scan_out low in the functional mode as the RTL does, so a chain end without a reset never shows an unknown
# at the pins. A port alone behind its own buffer keeps that buffer; any other port gets a net of its own.
# Buffers and tie cells left without loads are removed.
proc connect_scan_out {chain end_net} {
    set port "scan_out\[$chain\]"
    set port_net [port_net $port]
    set net $port_net
    while {1} {
        set term [driver $net]
        if {$term eq "NULL" || [string match *BTerm $term]} {
            error "scan_stitch: $port has no driver to replace"
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} break
        if {![string match BUF* $master]} {
            error "scan_stitch: $port is driven by [$inst getName] ($master); is the database stitched already?"
        }
        set net [[input_term $inst A] getNet]
    }

    set gate [odb::dbInst_create $::block $::gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $end_net
    [$gate findITerm B] connect $::scan_enable
    [$gate findITerm VDD] connect [$::block findNet VDD]
    [$gate findITerm VSS] connect [$::block findNet VSS]
    set gated [odb::dbNet_create $::block scan_out_gated_$chain]
    [$gate findITerm Y] connect $gated
    set term [driver $port_net]
    set inst [$term getInst]
    set port_term [lindex [lmap bterm [$port_net getBTerms] {
        expr {[plain_name [$bterm getName]] eq $port ? $bterm : [continue]}
    }] 0]
    if {[string match BUF* [[$inst getMaster] getName]] && [llength [$port_net getBTerms]] == 1} {
        set pin [$inst findITerm A]
        set old [$pin getNet]
        $pin disconnect
        $pin connect $gated
        set box [$inst getBBox]
    } else {
        set old $port_net
        $port_term disconnect
        $port_term connect $gated
        set box [$port_term getBBox]
    }

    # The gate goes beside the port's buffer, or at the core edge next to the pin, and is legalized later.
    if {$::unplaced == 0} {
        set core [$::block getCoreArea]
        set width [$::gate_master getWidth]
        set height [$::gate_master getHeight]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $width)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $height)}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }

    # Clean up towards the tie.
    while {$old ne "NULL"} {
        set loads 0
        foreach term [$old getITerms] {
            if {[$term getIoType] ne "OUTPUT"} { incr loads }
        }
        if {$loads || [llength [$old getBTerms]]} break
        set term [driver $old]
        set next NULL
        if {$term ne "NULL"} {
            set inst [$term getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm A] getNet]
            }
            odb::dbInst_destroy $inst
            incr ::removed
        }
        odb::dbNet_destroy $old
        set old $next
    }
}

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[plain_name [$inst getName]]_scan_qn"]
        $term connect $net
    }
    return $net
}

set removed 0
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set scan_enable [scan_in_net scan_en]
set chain 0
foreach entry $chains {
    lassign $entry clock members
    set net [scan_in_net "scan_in\[$chain\]"]
    foreach inst $members {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $net
        set net [output_net $inst]
    }
    connect_scan_out $chain $net
    incr chain
}

# TRACE
# Every chain is walked again from its port through the SI pins, to catch a flop reached twice or missed.
set visited {}
set chain 0
set lengths {}
set hops 0
foreach entry $chains {
    lassign $entry clock members
    set net [scan_in_net "scan_in\[$chain\]"]
    set walked {}
    while {1} {
        set next {}
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
                lappend next [$term getInst]
            }
        }
        if {[llength $next] == 0} break
        if {[llength $next] > 1} {
            error "scan_stitch: chain $chain forks at net [$net getName]"
        }
        set inst [lindex $next 0]
        if {[dict exists $visited [$inst getName]]} {
            error "scan_stitch: [$inst getName] is reached twice"
        }
        dict set visited [$inst getName] $chain
        lappend walked $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {$walked ne $members} {
        error "scan_stitch: chain $chain traces [llength $walked] flops, planned [llength $members]"
    }
    set gate_pin [[$block findInst scan_out_gate_$chain] findITerm A]
    if {[$gate_pin getNet] ne $net} {
        error "scan_stitch: chain $chain does not reach its scan_out gate"
    }
    if {![good_end [lindex $walked end]]} {
        error "scan_stitch: chain $chain ends on [[lindex $walked end] getName]"
    }
    lappend lengths [llength $walked]
    if {!$unplaced} {
        for {set index 1} {$index < [llength $walked]} {incr index} {
            lassign [centre [lindex $walked [expr {$index - 1}]]] x0 y0
            lassign [centre [lindex $walked $index]] x1 y1
            set hops [expr {$hops + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    incr chain
}
if {[dict size $visited] != $core_count + $fabric_count} {
    error "scan_stitch: [dict size $visited] flops on chains, [expr {$core_count + $fabric_count}] scan flops"
}

puts "scan_stitch: 20 chains, lengths [join $lengths { }]"
if {!$unplaced} {
    puts [format "scan_stitch: %.0f um from flop to flop along all chains" [expr {$hops / double([$block getDbUnitsPerMicron])}]]
}
puts "scan_stitch: 20 scan_out gates added, $removed unused tie cells and buffers removed"

# CHAIN FILE
set records {}
set chain 0
foreach entry $chains {
    lassign $entry clock members
    set names [lmap inst $members {json::write string [$inst getName]}]
    lappend records [json::write object \
        chain $chain \
        clock [json::write string $clock] \
        scan_in [json::write string "scan_in\[$chain\]"] \
        scan_out [json::write string "scan_out\[$chain\]"] \
        length [llength $members] \
        flops [json::write array {*}$names]]
    incr chain
}
json::write indented 0
set file [open $chains_file w]
puts $file [json::write object database [json::write string $output] chains [json::write array {*}$records]]
close $file

# The new gates overlap other cells, so a placed database is legalized again.
if {!$unplaced} {
    detailed_placement
    check_placement
}

write_db $output
puts "scan_stitch: wrote $output and $chains_file"
