# ------------------------------------------------------------------------------
# setup.tcl
# Bank slice layout settings
# ------------------------------------------------------------------------------

set design nbms_slice

# ==============================================================================
# Timing repair
# ==============================================================================

# Hold slack that repair keeps in hand after the tree and on the global
# routes
set hold_margin        6

# ==============================================================================
# Outline
# ==============================================================================

# The outline is frozen: the die and core boxes of the routed slice of
# record, as the plan's section 11 derives them from the measured cell area
# and growth. They no longer follow synthesis.
set die_box            {0 0 93.312 90.720}
set core_box           {0.540 0.540 92.772 90.180}

# Growth from the scan netlist to the routed database that the outline
# allows for, and the utilization it reaches then. The floorplan targets
# fail a placement that leaves no room for that growth.
set cell_growth        1.17
set target_utilization 0.54

# The lane channels between the two SRAM halos hold the lane logic
set min_lane_width     8.0

# ==============================================================================
# SRAMs
# ==============================================================================

set d_ram_master       fakeram_256x128
set e_ram_master       fakeram_256x64

# Rows are cut this far from an SRAM, which keeps its pin edge reachable
set sram_halo_x        1.08
set sram_halo_y        0.54

# The upper SRAM of an E pair stands two M4 pitches above the lower one.
# Both are covered by wide M4 obstructions, which M4 keeps 0.072 um apart.
# Abutted, the upper one's lowest pin lay 0.048 um from the lower one's
# obstruction, and the router left a spacing fault there on both pairs.
set e_stack_gap        0.096

# ==============================================================================
# Pins and layers
# ==============================================================================

# The port edge faces the top's spine from the south row. The north row at
# the top is placed mirrored about x, so its port edge faces south.
set port_edge          top
set pin_layer_hor      M4
set pin_layer_ver      M5

# Every signal pin stands on the port edge
set pin_sides        {* north}

set min_signal_layer   M2
set max_signal_layer   M5

# ==============================================================================
# Power
# ==============================================================================

set supply_nets        {VDD VSS}
set strap_layer        M5
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        5.4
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

set place_density      0.62

# The port strip is the only way across the slice on M2 and M4, so the
# placer fills it to a quarter at most and leaves the rest of M2 to the
# wires
set strip_max_density  25

# ==============================================================================
# Routing
# ==============================================================================

# Share of each layer that global routing keeps back for the detailed
# router. The SRAMs block M1 to M4, so the port strip carries every wire
# across the slice, and a quarter kept back there overflowed. M4 has no cell
# pins in the strip and keeps nothing back.
set route_adjustments  {M2 0.10 M3 0.10 M4 0.00 M5 0.10}
