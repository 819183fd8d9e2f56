# ------------------------------------------------------------------------------
# gates.tcl
# Batch queue clock gates moved down their branches
# ------------------------------------------------------------------------------

# The batch queue's clock gates hang at the root of the tree, about 180 ps
# ahead of the port reference register, which left their enables from the
# decoder pins 21.6 ps of setup slack after the tree in this grade's first
# run, under the flow's 40 ps margin (R14 found the same cause). Each gate
# therefore moves down its own branch by gate_depth buffers. The buffers
# above that cut take the free clock, and the gate or a copy of it, with the
# same enable and test enable, drives each load at the cut, so that every
# gate drives one buffer. Every register keeps its gate's enable, and the
# clock path to it keeps the same cells in another order. A branch whose
# loads are registers keeps its gate above them.
proc move_queue_gates {gate_depth} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match {u_queue.g_entry*.u_gate.u_icg} [$inst getName]]} {
      lappend gates $inst
    }
  }
  if {[llength $gates] == 0} {
    error "clock: no clock gate of the batch queue"
  }

  foreach gate $gates {
    set name       [$gate getName]
    set clock_net  [[$gate findITerm CLK] getNet]
    set gated_net  [[$gate findITerm GCLK] getNet]
    set enable_net [[$gate findITerm ENA] getNet]
    set test_net   [[$gate findITerm SE] getNet]

    # Loads at the cut, each with the net that feeds it
    set cut [list [list $gated_net [branch_loads $gated_net $name]]]
    for {set level 0} {$level < $gate_depth} {incr level} {
      set next {}
      foreach pair $cut {
        set buffers 1
        foreach load [lindex $pair 1] {
          if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
            set buffers 0
          }
        }
        if {!$buffers} {
          lappend next $pair
          continue
        }
        foreach load [lindex $pair 1] {
          set net [[[$load getInst] findITerm Y] getNet]
          lappend next [list $net [branch_loads $net $name]]
        }
      }
      set cut $next
    }

    if {[lindex $cut 0 0] eq $gated_net} {
      puts "clock: $name drives no buffer and stays"
      continue
    }

    # Free clock above the cut
    set top_loads [branch_loads $gated_net $name]
    foreach load $top_loads {
      $load disconnect
      $load connect $clock_net
    }
    [$gate findITerm CLK] disconnect

    # The gate and its copies at the cut
    set copies 0
    set placed 0
    foreach pair $cut {
      lassign $pair feed_net loads
      foreach load $loads {
        if {!$placed} {
          [$gate findITerm CLK] connect $feed_net
          $load disconnect
          $load connect $gated_net
          set driver $gate
          set placed 1
        } else {
          incr copies
          set driver [odb::dbInst_create $block [$gate getMaster] "${name}_$copies"]
          set net    [odb::dbNet_create $block "${name}_gclk_$copies"]
          $net setSigType CLOCK
          [$driver findITerm CLK]  connect $feed_net
          [$driver findITerm ENA]  connect $enable_net
          [$driver findITerm SE]   connect $test_net
          [$driver findITerm GCLK] connect $net
          $load disconnect
          $load connect $net
        }
        lassign [[$load getInst] getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
      }
    }
    puts "clock: $name moved $gate_depth buffers down its branch with $copies copies"
  }
}

proc branch_loads {net name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    error "clock: a branch of $name ends without a load"
  }
  return $loads
}
