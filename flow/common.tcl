source flow/platform.tcl
source flow/settings.tcl
set build $::env(BUILD)
set_thread_count $::env(NUM_THREADS)

# KIT
# The flow times at the slow corner: SS cells, and the typical SRAM views with their derate.
proc read_libs {} {
    suppress_message STA 1212
    foreach lib [concat [kit_libs SS L] [kit_libs SS SL] $::macro_libs] {
        read_liberty $lib
    }
}

# Timing repair from the clock tree on sees both corners at once: SS for setup, FF for hold.
proc read_corners {} {
    suppress_message STA 1212
    suppress_message STA 1140
    define_corners slow fast
    foreach lib [concat [kit_libs SS L] [kit_libs SS SL] $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [kit_libs FF L] [kit_libs FF SL] $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

proc read_kit {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    read_libs
}

# CONSTRAINTS
# OpenSTA only warns about a name that matches nothing. Any STA warning while the SDC is read stops the flow.
# The shift pass leaves scan_en free, or the gated registers would be out of its hold repair (see the shift SDC).
proc read_constraints {mode} {
    if {$mode eq "shift"} {
        set ::flow_scan_free 1
    }
    set sdc $::env(SDC_DIR)/veery_pf_$mode.sdc
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $log]
    if {$warnings} {
        error "$sdc: $warnings STA warnings while reading; every constraint must match"
    }
}

# Every register pin and output must be timed. check_setup finds unclocked and unconstrained points, and the
# unconstrained report lists what they are.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    if {[string trim $log] ne ""} {
        error "check_setup is not clean"
    }
}

# WIRE MODELS
# Clock wires are estimated as M5, which the clock tree is routed on, since the platform's clock figure is about
# two and a half times M5's resistance.
proc set_wire_models {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    scale_layer_capacitance $::wire_cap_scale $::wire_cap_layers
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_routing_layer-$::max_routing_layer
}

# The kit's per-layer capacitance, which the global-route estimate uses, is multiplied by the given factor on the
# given layers. The clock's placement estimate (set_wire_rc -clock above) and the signal placement estimate keep
# the kit's figures.
proc scale_layer_capacitance {factor layers} {
    set text [read [set file [open $::platform_dir/setRC.tcl]]]
    close $file
    set found {}
    foreach {- layer resistance capacitance} [regexp -all -inline -line \
        {^set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)\s*$} $text] {
        if {$layer ni $layers} continue
        set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        lappend found $layer
    }
    if {[llength $found] != [llength $layers]} {
        error "setRC.tcl: found the capacitance of [join $found {, }] of [join $layers {, }]"
    }
}

# DESIGN REPAIR
# Buffers for slew, capacitance and fanout stay LVT; SLVT is offered to timing repair alone. The margins keep
# the scan_en tree under the 300 ps limit once timing repair has moved its loads. scan_en is freed meanwhile, so
# its tree is repaired although the func timing holds it at 0.
proc repair_electrical {parasitics {margin 10}} {
    set slvt [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $slvt
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics $parasitics
    repair_design -slew_margin $margin -cap_margin $margin
    set_case_analysis 0 [get_ports scan_en]
    unset_dont_use $slvt
    set_dont_use $::dont_use
}

# SUPPLY
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Every instance supply pin must sit on its net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "unconnected supply: [$inst getName]/[[$term getMTerm] getName]" }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}

# MACRO LEGALITY
# Each macro lies inside the core, on the site and row grid, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round(0.054 * $dbu)}]
    set row [expr {round(0.27 * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site || ([$box yMin] - [$core yMin]) % $row} {
            error "macro $name is off the site and row grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
    }
    puts "macros: [llength $macros] placed inside the core, on grid, without overlap"
}

# STAGE REPORT
# Setup and hold at both corners, clock latency and skew at the registers, cells and area. Latencies are the
# midpoint of early and late arrival at each register's clock pin, as the port budgets count them.
proc report_stage {stage} {
    set reports $::build/reports
    file mkdir $reports
    set summary [open $reports/${stage}_summary.txt w]
    foreach scene {slow fast} {
        foreach {check side} {setup max hold min} {
            puts $summary [format "%-4s %-5s worst slack %8.1f ps, tns %10.1f ps" $scene $check \
                [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
        }
    }

    set macros [::clock_arrival::macros]
    foreach {kind skip} [list registers $macros all {}] {
        set latencies [::clock_arrival::latencies $skip]
        dict for {clock pins} $latencies {
            set times {}
            dict for {pin corners} $pins {
                dict for {corner time} $corners { dict lappend times $corner $time }
            }
            dict for {corner values} $times {
                set low [tcl::mathfunc::min {*}$values]
                set high [tcl::mathfunc::max {*}$values]
                set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                puts $summary [format "%-4s %-8s latency %s: %d pins, min %.1f, mean %.1f, max %.1f ps, spread %.1f ps" \
                    $corner $clock $kind [llength $values] [expr {$low * 1e12}] [expr {$mean * 1e12}] \
                    [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
            }
        }
    }

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set cell_area 0.0
    set macro_area 0.0
    set counts {cells 0 slvt 0 clock_buffers 0 hold_buffers 0 fill 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set name [$master getName]
        if {[string match FILLER* $name]} {
            dict incr counts fill
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[string match TAPCELL* $name]} continue
        dict incr counts cells
        if {[string match *_SL $name]} { dict incr counts slvt }
        if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { dict incr counts clock_buffers }
        if {[string match hold* [$inst getName]]} { dict incr counts hold_buffers }
    }
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
    puts $summary [format "cells %d (taps and fill aside), SLVT %.1f%%, clock buffers %d, hold buffers %d" \
        [dict get $counts cells] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
        [dict get $counts clock_buffers] [dict get $counts hold_buffers]]
    puts $summary [format "cell area %.1f um2 with taps, utilization %.1f%% with macros" $cell_area \
        [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    close $summary
    puts [read [open $reports/${stage}_summary.txt]]

    sta::redirect_file_begin $reports/${stage}_setup.rpt
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
    sta::redirect_file_end
    sta::redirect_file_begin $reports/${stage}_hold.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 1
    report_checks -path_delay min -scenes slow -group_path_count 3 -format full_clock_expanded -digits 1
    sta::redirect_file_end
    sta::redirect_file_begin $reports/${stage}_clock.rpt
    report_clock_latency -scenes slow
    report_clock_latency -scenes fast
    report_clock_skew -setup -scenes slow
    report_clock_skew -hold -scenes fast
    sta::redirect_file_end
    sta::redirect_file_begin $reports/${stage}_electrical.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}

proc save {stage} {
    write_db $::build/$stage.odb
}
