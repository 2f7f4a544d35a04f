# Checks the pass schedule of the incremental route (route_passes in flow/reroute.tcl) against a stand-in
# router, in tclsh: each stand-in pass either ends with a given marker count, or stops with DRT-1231 after
# logging the pins it names (cut: two pins; cutnolog: no pin logged), or stops with another error. Prints one
# line a case and "route_passes_check: PASS", or fails naming the cases that broke.
# Usage: tclsh scripts/route_passes_check.tcl [REROUTE_TCL]   (default flow/reroute.tcl)
set source [expr {[llength $argv] ? [lindex $argv 0] : "flow/reroute.tcl"}]
source $source

# The logger's tee: what a pass logs between begin and end is returned by end.
namespace eval utl {
    variable text {}
    variable open 0
    proc teeStringBegin {} { variable text; variable open; set text {}; set open 1 }
    proc teeStringEnd {} { variable text; variable open; set open 0; return $text }
    proc log {line} { variable text; append text $line "\n" }
}

namespace eval drt {
    variable script {}
    variable count -1
    variable calls 0
    proc step_dr {args} {
        variable script
        variable count
        variable calls
        incr calls
        if {![llength $script]} { error "stand-in: no pass left in the script" }
        set step [lindex $script 0]
        set script [lrange $script 1 end]
        utl::log "\[INFO DRT-0195\] Start 0th optimization iteration."
        switch -- [lindex $step 0] {
            cut {
                utl::log "\[ERROR DRT-1231\] Pin u_a.q\\\[6\\\]\$_DFF_P_/SE does not have access point"
                utl::log "\[ERROR DRT-1231\] Pin u_b/SE does not have access point"
                error "DRT-1231"
            }
            cutnolog { error "DRT-1231" }
            fail { error "DRT-0001" }
            default { set count $step }
        }
    }
    proc detailed_route_num_drvs {} {
        variable count
        if {$count < 0} { error "\[ERROR DRT-0002\] no count yet" }
        return $count
    }
}

set incremental_pass [list 7 0 3 8 0 8 0.95 $dr_incremental true]
set repair_pass [list 7 0 8 8 32 16 0.95 $dr_drc false]
proc schedule {incremental repair} {
    return [list [lrepeat $incremental $::incremental_pass] [lrepeat $repair $::repair_pass]]
}

# name, stand-in passes, schedule, expected: {passes N markers M}, {pins LIST} (stopped for a route in a
# process of its own, naming the pins) or {error PATTERN}
set cases {
    clean {100 20 0} {3 3} {passes 3 markers 0}
    first_pass_cut {cut 40 0} {3 3} {pins {u_a.q\\[6\\]$_DFF_P_/SE u_b/SE}}
    later_pass_cut {100 30 cut 0} {2 3} {pins {u_a.q\\[6\\]$_DFF_P_/SE u_b/SE}}
    cut_names_no_pin {50 cutnolog 0} {3 3} {error "*log names no pin*"}
    no_incremental_pass {0} {0 3} {error "*no incremental pass ran to its end*"}
    repair_after_incremental {100 30 5 0} {2 3} {passes 4 markers 0}
    stall_ends_phase {9 9 9 9 9 2 0} {6 3} {passes 7 markers 0}
    other_error_stops {100 fail} {3 3} {error "*DRT-0001*"}
}

set broken {}
foreach {name script sizes expected} $cases {
    set drt::script $script
    set drt::count -1
    set drt::calls 0
    set ::dr_last_markers -2
    lassign $sizes incremental repair
    set failed [catch {route_passes check 0 -1 [schedule $incremental $repair]} result options]
    set code [expr {$failed ? [dict get $options -errorcode] : {}}]
    switch -- [lindex $expected 0] {
        error {
            set ok [expr {$failed && [lindex $code 0] ne "PIN_ACCESS" && [string match [lindex $expected 1] $result]}]
            set got [expr {$failed ? "error: $result" : "no error, $result passes"}]
        }
        pins {
            set ok [expr {$failed && [lindex $code 0] eq "PIN_ACCESS" && [join [lindex $code 1] " "] eq [join [lindex $expected 1] " "]}]
            set got [expr {$failed ? "error $code: $result" : "no error, $result passes"}]
        }
        default {
            set ok [expr {!$failed && $result == [dict get $expected passes] \
                && $::dr_last_markers == [dict get $expected markers]}]
            set got [expr {$failed ? "error: $result" : "$result passes, $::dr_last_markers markers"}]
        }
    }
    puts [format "route_passes_check: %-28s %s (%s)" $name [expr {$ok ? "ok" : "BROKEN"}] $got]
    if {!$ok} { lappend broken $name }
}
if {[llength $broken]} {
    puts "route_passes_check: FAIL: [join $broken {, }]"
    exit 1
}
puts "route_passes_check: PASS"
