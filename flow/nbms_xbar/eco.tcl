# ------------------------------------------------------------------------------
# eco.tcl
# Crossbar settings of the timing ECOs
# ------------------------------------------------------------------------------

# Setup keeps 10 ps in hand at the new period. Hold keeps the 6 ps of the
# base layout, since flat timing has read hold 4 to 6 ps worse than a
# partition alone.
set eco_setup_margin 10
set eco_hold_margin  6

# Setup moves, which the ECO rules allow
set eco_setup_moves "sizeup,vt_swap,buffer"

# Round of the 1.10 GHz ECO. Round 3 is the release's, and ECO_ROUND
# rebuilds an earlier round for its record.
set eco_round 3
if {[info exists ::env(ECO_ROUND)]} {
  set eco_round $::env(ECO_ROUND)
}

# Queue clock gate enables at 1.10 GHz, from round 3 on
#
# The gates of the batch queue hang at the root of the tree, 176 ps ahead
# of the port reference, and their enables come from the decoder valid
# inputs through seven cells that are already SLVT and sized. Loads with
# slack to spare on the nets of these paths are moved behind a buffer of
# their own, so that the critical drivers see less load.
if {$revision eq "eco110" && $eco_round >= 3} {
  set isolations {}
  foreach gate [get_cells {u_queue.g_entry*.u_gate.u_icg}] {
    set path [lindex [find_timing_paths -to [get_pins [get_full_name $gate]/ENA] -path_delay max -scene slow] 0]
    set on_path {}
    foreach point [get_property $path points] {
      lappend on_path [get_full_name [get_property $point pin]]
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set spare {}
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_full_name $load] ni $on_path && [get_property $load slack_max] > 20} {
          lappend spare [get_full_name $load]
        }
      }
      if {[llength $spare] > 0} {
        dict set isolations [get_full_name [get_nets -of_objects $pin]] [lsort -unique $spare]
      }
    }
  }
  dict for {net loads} $isolations {
    puts "eco: [llength $loads] loads of $net moved behind a buffer"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $loads] \
      -buffer_name eco_isolate -net_name eco_isolate
  }
}

