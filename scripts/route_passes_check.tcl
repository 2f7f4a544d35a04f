# Checks the pass schedule of the incremental route (route_passes in flow/reroute.tcl) against a stand-in
# router, in tclsh: each stand-in pass either ends with a given marker count, or stops with DRT-1231 (cut short:
# cut, or cut0, which also leaves the router's count at 0), or stops with another error. Prints one line a case
# and "route_passes_check: PASS", or fails naming the cases that broke.
# Usage: tclsh scripts/route_passes_check.tcl [REROUTE_TCL]   (default flow/reroute.tcl)
set source [expr {[llength $argv] ? [lindex $argv 0] : "flow/reroute.tcl"}]
source $source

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
        switch -- [lindex $step 0] {
            cut { error "\[ERROR DRT-1231\] Pin u_x/SE does not have access point" }
            cut0 {
                set count 0
                error "\[ERROR DRT-1231\] Pin u_x/SE does not have access point"
            }
            fail { error "\[ERROR DRT-0001\] stand-in failure" }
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

# name, stand-in passes, schedule, expected: {passes N markers M cut C} or {error PATTERN}
set cases {
    clean {100 20 0} {3 3} {passes 3 markers 0 cut 0}
    first_cut_then_incremental {cut 40 0} {3 3} {passes 3 markers 0 cut 0}
    only_incremental_cut {cut} {1 3} {error "*no incremental pass ran to its end*"}
    cut_count_zero_goes_on {50 cut0 10 0} {4 0} {passes 4 markers 0 cut 0}
    last_pass_cut {50 cut} {2 0} {passes 2 markers 50 cut 1}
    repair_after_incremental {100 30 5 0} {2 3} {passes 4 markers 0 cut 0}
    stall_ends_phase {9 9 9 9 9 2 0} {6 3} {passes 7 markers 0 cut 0}
    other_error_stops {100 fail} {3 3} {error "*DRT-0001*"}
}

set broken {}
foreach {name script sizes expected} $cases {
    set drt::script $script
    set drt::count -1
    set drt::calls 0
    set ::pin_access_stops 0
    set ::dr_last_cut -1
    lassign $sizes incremental repair
    set failed [catch {route_passes check 0 -1 [schedule $incremental $repair]} result]
    if {[lindex $expected 0] eq "error"} {
        set ok [expr {$failed && [string match [lindex $expected 1] $result]}]
        set got [expr {$failed ? "error: $result" : "no error, $result passes"}]
    } else {
        set ok [expr {!$failed && $result == [dict get $expected passes] \
            && $::dr_last_markers == [dict get $expected markers] && $::dr_last_cut == [dict get $expected cut]}]
        set got [expr {$failed ? "error: $result" : "$result passes, $::dr_last_markers markers, last cut $::dr_last_cut"}]
    }
    puts [format "route_passes_check: %-28s %s (%s)" $name [expr {$ok ? "ok" : "BROKEN"}] $got]
    if {!$ok} { lappend broken $name }
}
if {[llength $broken]} {
    puts "route_passes_check: FAIL: [join $broken {, }]"
    exit 1
}
puts "route_passes_check: PASS"
