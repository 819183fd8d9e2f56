# ------------------------------------------------------------------------------
# hold_repair.tcl
# laypnr hold repair of the ends that miss their margin only
# ------------------------------------------------------------------------------

# Sourced by the recovered layout's hold repair. Without -hold_missed_only,
# laypnr's repair_timing also pads ends that already meet the hold margin.
proc repair_hold_missed {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}
