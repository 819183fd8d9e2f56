# ------------------------------------------------------------------------------
# setup.tcl
# Top level layout settings
# ------------------------------------------------------------------------------

set design nbms_top

# ==============================================================================
# Timing repair
# ==============================================================================

# Hold slack that repair keeps in hand after the tree and on the global
# routes
set hold_margin        6

# The functional constraints take the reset pin's hold off, so repair never
# sees the hold check that the shift mode makes at the synchronizer's first
# stage, with the tester's reset edge at the registers' mean clock arrival.
# On the earlier asynchronous synchronizer the same check missed by 46 ps at
# the slow corner and 22 ps at the fast one. Three buffers ahead of the stage
# add about 80 ps and 30 ps, and the pin's one-period bound leaves room.
set reset_delay_count  3

# ==============================================================================
# Outline
# ==============================================================================

# The outline is frozen: the rectangle of the die, with its northeast
# corner notched out from the notch's origin, and each partition's origin
# and orientation, as the routed top of record has them. The plan's
# section 11 derives them from the partitions' outlines, the strip, spine,
# gaps and channel below, and the notch's shares of a third of the width
# and 40% of the height. They no longer follow the partitions' views.
set die_box            {0 0 303.264 196.200}
set notch_origin       {202.176 117.720}
set partition_places {
  u_xbar    {7.344 1.152 R0}
  u_slice_2 {85.104 1.152 R0}
  u_slice_3 {180.576 1.152 R0}
  u_slice_0 {7.344 103.872 MX}
  u_slice_1 {102.816 103.872 MX}
}

# Strip of top rows for the decoder port buffers between the west die edge
# and the crossbar, the spine between the rows, the gap between partitions
# in a row, and the channel between u_slice_1 and the notch, which holds the
# detector output buffers. The floorplan fails a frozen place that leaves
# less.
set west_strip_width   6.048
set spine_width        12.0
set block_gap          2.16
set notch_channel      6.048
set die_margin         1.08

# Partition origins stand on the grid of the partitions' own pin tracks and
# rows, and the floorplan checks that the frozen ones do
set block_step_x       0.432
set block_step_y       0.192

# The notch's corner falls on the site grid and on an even row, which the
# floorplan checks of the frozen one
set notch_step_x       0.054
set notch_step_y       0.54

# ==============================================================================
# Partitions
# ==============================================================================

set slice_master       nbms_slice
set xbar_master        nbms_xbar

# Rows are cut this far from a partition
set block_halo         0.54

# ==============================================================================
# Pins and layers
# ==============================================================================

set pin_layers_hor     {M4 M6}
set pin_layers_ver     {M5 M7}

# Detector pins on the notch edges, decoder pins on the west edge, the
# rest on the south edge
set pin_sides        {det_* notch dec_* west * south}

set min_signal_layer   M2
set max_signal_layer   M7

# Detector pins start this far from the notch's inner corner, one every
# few tracks along each notch edge
set notch_pin_offset   1.0
set notch_pin_tracks   4
set notch_pin_length   0.2

# Gap between the notch's edges and its routing obstruction, which keeps the
# obstruction clear of the pins' ends by the M4 and M5 end-of-line spacing
set notch_obstruction_gap 0.1

# ==============================================================================
# Power
# ==============================================================================

# M1 and M2 rails and M5 straps in the top's own rows, and an M8 and M9
# mesh over the whole L that drops by via stacks onto the slices' M5 straps,
# the crossbar's M6 straps and the top's M5 straps
set supply_nets        {VDD VSS}
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        5.4
set tap_distance       25
set tap_limit          30

# M8 and M9 keep 1.0 um between wires of 1.0 um or more that run side by
# side, so the mesh pairs stand that far apart. A pair every 5.4 um puts a
# stack on each slice strap every 5.4 um. At 21.6 um the slices' current
# crowded into a few stacks and the drop was 8.7%.
set mesh_width         1.6
set mesh_spacing       1.0
set mesh_pitch         5.4

# Via stacks from M8 down to M5 straps cross a 1.6 um mesh strap, wider
# than the deck's 0.64 um limit for M6, which runs across the stack. M6 and
# M7 are split into one pad a cut, 0.156 um apart, so each stack holds about
# ten single-cut stacked vias, and each V7 cut sits on the M7 pad of the V6
# cut below it, which encloses it. Kept to the least width instead, M6 left
# one cut a stack, whose resistance held most of the slices' static drop,
# and V7 ended without enclosure. The crossbar's M6 to M9 stacks keep M7 at
# the least width, since their V6 and V7 arrays line up. The cuts stand
# 0.078 um apart, as the deck's V6 spacing asks, and 0.114 um in stacks that
# pass V8.
set split_cut_pitch    0.156
set v6_cut_pitch       0.078
set v8_cut_pitch       0.114

# The M5 straps stand this far from the M5 pins on the south edge, three of
# which they overlapped
set pin_grid_keepout   0.1

# The top's own straps stay this far from the partitions. Where an M5 strap
# reached down to a mesh strap beside a slice's pin edge, its via stack left
# M6 end-of-line faults at the pins beneath it.
set block_grid_halo    0.4

# ==============================================================================
# Scan
# ==============================================================================

# The top's own flops form three core chains and one fabric chain. The
# partitions' chains pass straight through to their own ports.
set scan_enable_port   scan_en
set scan_chain_plan    {core_clk {20 21 22} fabric_clk {23}}
set scan_port_edge     south
set sync_first_stage   {*stage1_q*}

# Ports that the flow times as in scan shift, by clock. Chains 0 to 19
# pass through to the partitions, which are clocked by core_clk.
set core_scan_inputs {}
for {set chain 0} {$chain <= 22} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
set scan_port_clocks [list core_clk [concat scan_en $core_scan_inputs] fabric_clk {scan_en scan_in[23]}]

# Every endpoint is constrained in the functional SDC
set other_mode_endpoints {}

# ==============================================================================
# Placement
# ==============================================================================

set place_density      0.60

# ==============================================================================
# Routing
# ==============================================================================

# Share of each layer that global routing keeps back for the detailed
# router. The lane buses fill the spine, where a fifth kept back overflowed,
# and a tenth still did at the slices' pin edges. The top's rows are about
# an eighth full, so M2 keeps nothing back either, and neither do M4, M6
# and M7, which carry no cell pins.
set route_adjustments  {M2 0.00 M3 0.05 M4 0.00 M5 0.05 M6 0.00 M7 0.00}
