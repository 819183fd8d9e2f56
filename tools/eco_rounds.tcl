# ------------------------------------------------------------------------------
# eco_rounds.tcl
# laypnr repair options of earlier 1.10 GHz rounds
# ------------------------------------------------------------------------------

# Sourced by the ECO stage ahead of its setup repair when make rebuilds a
# round for its record. Rounds 1 and 3 use the stage's own options.

# Round 2: sizes may also go down and cells may move, since no move list
# is given. Logic keeps its form, and no register is copied.
if {[info exists eco_round] && $eco_round == 2} {
  set eco_repair_options [list -skip_pin_swap -skip_remap -skip_gate_cloning -skip_buffer_removal \
    -skip_last_gasp -copy_registers off]
}

# Round 4: a step may cost up to 20 times its share of the period in area,
# and the repair goes on at the ends within reach. Port buffers stay.
if {[info exists eco_round] && $eco_round == 4} {
  set_opt_config -area_per_period 20 -close_reachable 1 -keep_logic 1 -keep_port_buffers 1
}
