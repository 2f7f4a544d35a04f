# HAND-OFF VIEWS
# One session writes one view of the finished database in $build: VIEW=lef writes the abstract LEF, and
# VIEW=SS, TT or FF writes the Liberty timing model of that corner. A timing model is written in a session
# that has loaded only its own corner, since with several corners loaded the fast model takes the slow
# clock-to-output delays and hides hold misses at the top.
source flow/common.tcl
set view $::env(VIEW)
set views $build/views
file mkdir $views
read_db $build/final.odb

if {$view eq "lef"} {
    # Occupied layers are bloated to whole obstructions, so the top routes over the block only where it
    # leaves a layer free.
    write_abstract_lef -bloat_occupied_layers $views/veery_pf.lef
    puts "views: wrote $views/veery_pf.lef"
    exit 0
}

if {$view ni {SS TT FF}} {
    error "VIEW must be lef, SS, TT or FF, not $view"
}
set corner [string tolower $view]
define_corners $corner
foreach lib [concat [kit_libs $view L] [kit_libs $view SL] $macro_libs] {
    read_liberty -corner $corner $lib
}
set ::clock_tree_built 1

# The kit has one RC set, so the SPEF that report_final extracted serves every corner. It is read before the SDC,
# which picks its port budgets' reference register on the parasitics loaded then.
read_spef -corner $corner $build/final.spef

# The model is written without the ports' driving cells: write_timing_model counts a port's driving cell
# into every arc from it, so the top would read the clock port's buffer twice. The SDC's other commands stand.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints func
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# The top's tree supplies the source latency, so the model starts at the clock ports.
set_clock_latency -source 0 [all_clocks]
set lib $views/veery_pf_$view.lib
write_timing_model -library_name veery_pf_$view -cell_name veery_pf $lib

# The port list lets scripts/check_view_lib.tcl read the model back in a session of its own.
set out [open $views/ports.txt w]
set names {}
foreach port [get_ports *] { lappend names [get_full_name $port] }
foreach name [lsort $names] { puts $out $name }
close $out
puts "views: wrote $lib"
