# ------------------------------------------------------------------------------
# setup.tcl
# Permutation crossbar layout settings
# ------------------------------------------------------------------------------

set design nbms_xbar

# ==============================================================================
# Timing repair
# ==============================================================================

# Hold slack that repair keeps in hand after the tree and on the global
# routes. The crossbar keeps 10 ps, since its decoder-input paths lost up
# to 4 ps from the global routes to sign-off's extraction, and one of them
# missed hold by 0.2 ps with 6.
set hold_margin        10

# Buffers that each batch queue clock gate moves down its branch after the
# tree (gates.tcl). The gates stay at the root with 0.
set gate_depth         0

# ==============================================================================
# Outline
# ==============================================================================

# The outline is frozen: the die and core boxes of the routed crossbar of
# record, as the plan's section 11 derives them from the measured cell area
# and growth. The crossbar stands in the south row beside the slices and
# takes their die height, so that the row leaves no channel above or below
# it. The boxes no longer follow synthesis.
set die_box            {0 0 75.600 90.720}
set core_box           {0.540 0.540 75.060 90.180}

# Growth from the scan netlist to the routed database that the outline
# allows for, mostly hold buffers, and the utilization it reaches then.
# The floorplan targets fail a placement that leaves no room for that
# growth.
set cell_growth        1.21
set target_utilization 0.52

# ==============================================================================
# Pins and layers
# ==============================================================================

# Decoder ports on the west edge, which faces the top's port buffer strip.
# Lane, sequencer, clock, reset and scan pins face the spine on the north.
set decoder_edge       left
set spine_edge         top
set pin_layers_hor     {M4 M6}
set pin_layers_ver     {M3 M5}

# Decoder pins on the west edge, all others on the spine edge
set pin_sides        {dec_* west * north}

set min_signal_layer   M2
set max_signal_layer   M6

# ==============================================================================
# Power
# ==============================================================================

# M5 straps tie the rails together, and M6 straps across them are the
# block's supply pins, which the top's M9 straps cross with via stacks
set supply_nets        {VDD VSS}
set tie_strap_layer    M5
set tie_strap_width    0.12
set tie_strap_spacing  0.072
set tie_strap_pitch    5.4
set pin_strap_layer    M6
set pin_strap_width    0.288
set pin_strap_spacing  0.096
set pin_strap_pitch    5.4
set tap_distance       25
set tap_limit          30

# ==============================================================================
# Scan
# ==============================================================================

set scan_enable_port   scan_en
set scan_chain_plan    {core_clk {0 1 2 3}}
set scan_port_edge     north
set sync_first_stage   {*stage1_q*}

# Ports that the flow times as in scan shift, by clock
set scan_port_clocks   {core_clk {scan_en scan_in[*]}}

# Endpoints that only the shift mode times: none, since the functional SDC
# gives the scan outputs a budget too
set other_mode_endpoints {}

# ==============================================================================
# Placement
# ==============================================================================

set place_density      0.60

# ==============================================================================
# Routing
# ==============================================================================

# Share of each layer that global routing keeps back for the detailed router
set route_adjustments  {M2 0.20 M3 0.20 M4 0.20 M5 0.20 M6 0.20}
