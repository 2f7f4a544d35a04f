# FLOORPLAN
# The die was fixed at RTL freeze: 4:1, holding the frozen netlist at 52% of the core.
set die_width 371.520                   ;# um
set die_height 92.880                   ;# um
set core_margin 2.16                    ;# um from die edge to core, on every side
set target_utilization 0.52             ;# cells with scan flops and macros over the core, at freeze

# Zones west to east. Bank widths follow from their macros; the other zones share the rest in proportion to the
# cell area of the units that they hold (um2, hierarchical synthesis of the frozen RTL, before scan). The fabric
# zone holds the AHB slave, the configuration receiver, the event counters and the synchronizers, the front end
# the input register, region table, write buffer and stride table, each bank half of the pattern table, and the
# central zone the replay unit, issue queue and throttle.
set zone_order {fabric front bank0 central bank1}
set zone_cells {fabric 526.7 front 1888.0 bank0 699.4 central 4700.1 bank1 699.4}
set macro_row north                     ;# middle or north

# Macro pairs by zone, west to east. The first of a pair is mirrored (MY) so both pin edges face the channel.
set macro_pairs {
    front {
        {u_region_table.u_bitmap_ram.u_macro u_region_table.u_trigger_ram.u_macro}
        {u_stride_table.u_stride_ram0.u_macro u_stride_table.u_stride_ram1.u_macro}
    }
    bank0 {
        {u_pattern_table.u_bank0_way0_pattern.u_macro u_pattern_table.u_bank0_way1_pattern.u_macro}
        {u_pattern_table.u_bank0_tag01.u_macro u_pattern_table.u_bank0_tag23.u_macro}
        {u_pattern_table.u_bank0_way2_pattern.u_macro u_pattern_table.u_bank0_way3_pattern.u_macro}
    }
    bank1 {
        {u_pattern_table.u_bank1_way0_pattern.u_macro u_pattern_table.u_bank1_way1_pattern.u_macro}
        {u_pattern_table.u_bank1_tag01.u_macro u_pattern_table.u_bank1_tag23.u_macro}
        {u_pattern_table.u_bank1_way2_pattern.u_macro u_pattern_table.u_bank1_way3_pattern.u_macro}
    }
}
set channel_width 6.0                   ;# um between the pin edges of a pair
set macro_halo 1.0                      ;# um of placement keep-out around each macro

# TAPS
# The end caps are tap cells too, so the short channel rows beside the macros are covered at both ends.
set tap_distance 25                     ;# um between taps in a row; the rule is 30

# PINS
# Each group sits on its edge over the zone that it serves. Patterns are port names with * wildcards.
set pin_groups {
    {north front   {trn_valid trn_type* trn_status* trn_pc* trn_line*}}
    {south central {req0_* fb_valid fb_data* req1_*}}
    {west  fabric  {core_clk core_rst_n scan_en scan_in* scan_out* fab_clk fab_rst_n ahb_*}}
}
set pin_layer_horizontal M4             ;# west and east pins
set pin_layer_vertical M5               ;# north and south pins

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
# Share of tracks held back in global route. At 0.20 on M2 and 0.10 above, route-f's densest band stood at 0.71
# of M2's tracks while M5 and M7 carried 12% and 1% of theirs, and the detailed router's first pass found 59,177
# markers, 19,281 of them M2 end-of-line keep-out and 6,409 M2 shorts; it took 22 passes and 2 h 20 min. Holding
# back more of M2 and M3 moves wires up: on route-f's netlist 0.35 / 0.25 / 0.15 left no overflow and a densest
# band of 0.64 on M2, and 0.45 / 0.30 / 0.20 overflowed (3). On the netlist of 3b1fb11, 0.15 above M2 left 16
# overflow (9 on M4) in one gcell column on the via stack of the M5 VSS strap at x = 164.4 um, where the bank-0
# zone meets the central zone; with M4 and M6 at 0.10 the same database left none after 13 iterations, but the
# detailed route took 2 h 9 min against route-l's 66 min (rebuild-d). 0.10 there is a stopgap for that one
# column, to be replaced by relieving it at placement or in the grid.
set routing_adjustments {M2 0.35 M3 0.25 M4 0.10 M5 0.15 M6 0.10 M7 0.15}
set routing_iterations 15               ;# congestion iterations of the global route
# Wire capacitance on the routing layers, as the global-route estimate sees it. Over route-f's signal nets the
# extracted wire capacitance was 1.13 times the global-route estimate in sum, and 1.14 to 1.22 times on nets
# over 5 fF, where the wire sets the delay; resistance agreed within 3%. The stride candidate path into the issue
# queue's duplicate compare read +83.7 ps on the estimate and -36.9 ps extracted, with 25 to 35% more load on
# each of its nets, and setup repair before routing had judged it met.
# Clock nets, routed from M4 up with double spacing, extracted at 0.91 of their estimate, and scaling every layer
# doubled the tree's spread on the estimate (60.6 to 114 ps at SS). The factor therefore goes on M2 and M3, which
# only signal nets use.
set wire_cap_scale 1.15
set wire_cap_layers {M2 M3}

# CLOCK TREE
# BUFx12 meets the 120 ps clock slew at SS over a 60 um M5 segment with room to spare. Leaf clusters of up to 40
# registers keep the trees under the clock gates shallow, so each gate is clocked nearer its registers and its
# enable path loses less of the period. A group of registers 40 um across on one leaf stays under 45 ps of
# clock slew at TT on the placement estimate, which leaves room below the 60 ps that sign-off allows there.
set clock_gate_span 40                  ;# um, widest side of the register group under one clock gate
set clock_group_min 8                   ;# registers, fewest under one copy of a gate or leaf buffer
set clock_leaf_span 40                  ;# um, widest side of the registers on one leaf buffer
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L}
set clock_buffer_distance 60            ;# um between buffers on long tree wires
set clock_cluster_size 40               ;# registers on a leaf buffer
set clock_cluster_diameter 60           ;# um across a leaf cluster
set clock_leaf_move_distance 5          ;# um, a leaf buffer further than this from its registers' centre is moved there
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_stage_delay 20          ;# ps of one delay stage at SS, the step of the gate and macro chains
set clock_balance_share 0.9             ;# share of the core registers whose arrival the early gates are delayed to
set macro_clock_last_stage_delay 60     ;# ps of the stage that drives a macro clock pin

# TIMING REPAIR
# Setup is not repaired on the tree's placement parasitics, where one unbounded pass with propagated clocks at
# two corners ran for over 40 minutes at four threads. It is repaired on the global-route parasitics instead,
# bounded to the worst share of failing endpoints and a few passes on each.
# The hold margin covers the gap between the fast corner's estimate on placement or global-route parasitics and
# the extracted figure; what is left goes to the ECO on the routed database.
set setup_repair_endpoints 5            ;# percent of the failing endpoints, worst first
set setup_repair_passes 3               ;# passes on each endpoint
set hold_margin 10                      ;# ps over the 5 ps hold uncertainty, at both corners
# After global route the estimate is calibrated (wire_cap_scale), and what remains of the gap to the extraction
# varies from net to net: route-f's worst paths lost up to 54 ps and its longest nets rose to 369 ps of slew at SS.
# Repair at global route therefore keeps margins on both.
set grt_setup_margin 20                 ;# ps, setup repair at global route
set grt_slew_margin 20                  ;# percent under the slew and capacitance limits, design repair at global route

# FILL
# A gap between SLVT cells takes an SLVT filler, so both flavours are listed.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
