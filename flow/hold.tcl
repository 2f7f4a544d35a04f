source flow/common.tcl
read_db $build/stitch.odb
read_corners
set_wire_models
# The SDC picks its port budgets' reference register on the parasitics loaded when it is read (see grt.tcl).
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func
check_constraints
set block [ord::get_db_block]
set_dont_use $dont_use

# SCAN PORT BUFFERS
# The chains reach scan_in and scan_out after the clock tree, long after the other ports got their buffers, so
# these get theirs here: a buffer after each scan input and before each scan output.
set port_master [[ord::get_db] findMaster $port_driver]
set core [$block getCoreArea]
set buffered 0
foreach term [$block getBTerms] {
    set name [string map {\\ {}} [$term getName]]
    if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} continue
    set net [$term getNet]
    set inner [odb::dbNet_create $block scan_${direction}_${index}_port]
    set buffer [odb::dbInst_create $block $port_master scan_${direction}_${index}_port_buffer]
    if {$direction eq "in"} {
        foreach load [$net getITerms] {
            $load disconnect
            $load connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $term disconnect
        $term connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set pin [$term getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
global_connect
puts "hold: $buffered scan port buffers added"

# DESIGN REPAIR
# The chains hang a scan input and its wire on each flop output, so slew and capacitance are repaired again.
repair_electrical -placement
detailed_placement

# HOLD REPAIR
# Hold at both corners with a margin, since the fast corner's hold is where sign-off's extracted parasitics and
# this estimate part most.
estimate_parasitics -placement
report_stage hold_before
repair_timing -hold -hold_margin $hold_margin -max_utilization 75 -max_buffer_percent 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage hold

global_connect
check_supplies
save hold_func
