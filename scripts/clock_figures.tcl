set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/final.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [concat $database $spef] {
    if {![file exists $file]} {
        puts "clock_figures: $file is missing"
        exit 1
    }
}
set env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/platform.tcl
source scripts/clock_network.tcl
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UTILIZATION
# Cells, taps and macros over the core; fill and decap are left out.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy])}]
puts [format "clock_figures: utilization %.1f%% (%.1f of %.1f um2)" [expr {100 * $used / $core_area}] \
    [expr {$used / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# SLOW CORNER
# The fake SRAMs have only a typical view; the SDC derates it.
suppress_message STA 1212
foreach lib [concat [kit_libs SS L] [kit_libs SS SL] $macro_libs] {
    read_liberty $lib
}
read_sdc flow/veery_pf_func.sdc
if {$spef ne ""} {
    read_spef $spef
    set parasitics "parasitics from $spef"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimates of the parasitics, no SPEF given"
}
set_propagated_clock [all_clocks]
puts "clock_figures: slow corner, func mode, $parasitics"

# The timing graph is built by a timing update; a pin property read before it finds no graph and crashes.
sta::worst_slack_cmd max

# LATENCY AND SKEW
# Latency is the clock's arrival at each register clock pin, the later of rise and fall at the slow corner.
proc spread {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < -1e6} {
            error "no clock arrival at [get_full_name $pin]"
        }
        lappend values $arrival
    }
    set values [lsort -real $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]
}

set failed 0
foreach clock {core_clk fab_clk} {
    set network [clock_network $clock]
    set registers [dict get $network registers]
    if {[dict get $network stages] == 0} {
        puts "clock_figures: $clock has no clock tree: [llength $registers] registers hang on nets without a buffer"
        set failed 1
        continue
    }
    if {[catch {spread $registers} figures]} {
        puts "clock_figures: $clock: $figures"
        set failed 1
        continue
    }
    lassign $figures low mean high
    puts [format "clock_figures: %s latency min %.1f mean %.1f max %.1f ps, skew %.1f ps over %d registers (%d buffers and inverters, %d gates)" \
        $clock $low $mean $high [expr {$high - $low}] [llength $registers] [dict get $network stages] [dict get $network gates]]
    set macros [dict get $network macros]
    if {[llength $macros] && ![catch {spread $macros} figures]} {
        lassign $figures low mean high
        puts [format "clock_figures: %s latency at %d macro clock pins min %.1f mean %.1f max %.1f ps" \
            $clock [llength $macros] $low $mean $high]
    }
}
if {$failed} {
    puts "clock_figures: FAIL"
    exit 1
}
puts "clock_figures: done"
