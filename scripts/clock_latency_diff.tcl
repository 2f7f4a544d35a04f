foreach name {CHECK_DB CHECK_SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_latency_diff: $name is not set"
        exit 1
    }
}
set database $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "clock_latency_diff: $file is missing"
        exit 1
    }
}
set out $::env(OUT)
file delete -force $out
set env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/platform.tcl
source scripts/clock_network.tcl
read_db $database

# SLOW CORNER
# A0's functional SDC is read for both levels. B0's copy changes only the hold uncertainty and the data slew
# limit, which move no clock arrival, so one file keeps the clock definitions and derates exactly alike.
suppress_message STA 1212
foreach lib [concat [kit_libs SS L] [kit_libs SS SL] $macro_libs] {
    read_liberty $lib
}
read_sdc flow/veery_pf_func.sdc
read_spef $spef
set_propagated_clock [all_clocks]

# The timing graph is built by a timing update; a pin property read before it finds no graph and crashes.
sta::worst_slack_cmd max

# CLOCK ARRIVALS
# Register clock pins and SRAM clock pins are listed apart, each with its clock and its arrival (max rise, ps).
set lines {}
set counts {register 0 macro 0}
foreach clock {core_clk fab_clk} {
    set network [clock_network $clock]
    if {[llength [dict get $network registers]] == 0} {
        puts "clock_latency_diff: $clock reaches no register clock pin"
        exit 1
    }
    foreach {kind key} {register registers macro macros} {
        foreach pin [dict get $network $key] {
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival < -1e6} {
                puts "clock_latency_diff: no clock arrival at [get_full_name $pin]"
                exit 1
            }
            lappend lines [format "%s %s %s %.3f" $kind $clock [get_full_name $pin] $arrival]
            dict incr counts $kind
        }
    }
    puts [format "clock_latency_diff: %s: %d register and %d SRAM clock pins, %d other loads on its nets left out" \
        $clock [llength [dict get $network registers]] [llength [dict get $network macros]] \
        [llength [dict get $network others]]]
}

# OUTPUT
# Written under another name and renamed at the end, so a run that stops leaves no file.
set handle [open $out.part w]
puts $handle "# clock arrival (max rise, ps) at the slow corner, func mode, of $database with $spef"
puts $handle [join $lines \n]
puts $handle "total [dict get $counts register] [dict get $counts macro]"
close $handle
file rename -force $out.part $out
puts "clock_latency_diff: [dict get $counts register] register and [dict get $counts macro] SRAM clock pins written to $out"
