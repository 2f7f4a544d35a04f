source flow/common.tcl
source flow/reroute.tcl
source flow/vt_swap.tcl
set lap_start [clock seconds]

# CLOSING SWAPS
# The last setup, hold and slew misses of a routed database, on its own extracted parasitics, closed by
# threshold swaps alone (see flow/vt_swap.tcl), so no wire changes and the figures here are sign-off's. A0
# closes its post-route database and B0 its ECO's; each then gets its fill and final views. B0 keeps its clock
# tree and registers, so only data-path cells change flavour there.
set stage $::env(CLOSE_DB)
set clock_swaps $::env(CLOSE_CLOCK_SWAPS)   ;# 1: clock buffers and registers may change flavour (A0 only)

# TARGETS
# The flow's extraction gave sign-off's figures to the tenth of a ps on postroute-g (setup -42.0 ps, hold at
# FF -0.5 ps in both), so the margins only cover rounding and the order of the swaps.
set close_setup_target 3e-12            ;# s, worst setup slack at SS
set close_hold_target 1e-12             ;# s, worst hold slack at SS and FF
set close_slew_margin 2                 ;# percent under the data slew limit
set close_max_swaps 300                 ;# kept swaps for setup, and again for hold

read_db $build/$stage.odb
read_corners
set_wire_models
read_spef -corner slow $build/$stage.spef
read_spef -corner fast $build/$stage.spef
set ::clock_tree_built 1
read_constraints func
check_constraints
report_stage close_before
report_slew close_before
lap close "reading the database and parasitics"

set vt_allow_registers $clock_swaps
set limit [expr {[data_slew_limit] * (1 - $close_slew_margin / 100.0)}]
set setup_kept [vt_close_setup $close_setup_target $close_hold_target $close_max_swaps]
set hold_kept [vt_close_hold $close_hold_target $close_setup_target $close_max_swaps $clock_swaps]
set slew_kept [vt_close_slew $limit $close_setup_target $close_hold_target]
vt_report $build/reports/close_swaps.txt [list setup $setup_kept hold $hold_kept slew $slew_kept]
puts [format "close: %d setup, %d hold and %d slew swaps; setup %.1f ps, hold %.1f ps, %d slew violations" \
    [llength $setup_kept] [llength $hold_kept] [llength $slew_kept] [expr {[vt_setup_slack] * 1e12}] \
    [expr {[vt_hold_slack] * 1e12}] [vt_slew_count]]
report_stage close
report_slew close
lap close "swaps"

# FILL AND FINAL VIEWS
# The post-route and ECO stages save their databases before fill, so fill is placed here.
write_final_views
lap close "fill and writing"
