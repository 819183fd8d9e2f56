# ------------------------------------------------------------------------------
# chains.tcl
# Scan chains reordered by leaf clock net after the tree
# ------------------------------------------------------------------------------

# Each chain keeps its flops, its ports and its length from placement. Its
# flops are taken leaf clock net by leaf clock net, the nets in the order
# of their flops' mean place in the placed chain, and each net's flops in
# their placed order. A hop inside one leaf net shares its whole clock
# path, so it sees neither skew nor derate between launch and capture.

proc read_chain_file {chain_file} {
  set chains {}
  set channel [open $chain_file]
  set index ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) domain (\S+) flops (\d+)$} $line -> index domain count]} {
      dict set chains $index [list domain $domain flops {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $index ne ""} {
      dict with chains $index {
        lappend flops $name
      }
    } else {
      close $channel
      error "scan: cannot read '$line' in $chain_file"
    }
  }
  close $channel
  return $chains
}

proc leaf_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

proc order_by_leaf {insts} {
  array set ranks {}
  array set members {}
  set rank 0
  foreach inst $insts {
    set leaf [leaf_clock_net $inst]
    lappend ranks($leaf) $rank
    lappend members($leaf) $inst
    incr rank
  }
  set keyed {}
  foreach leaf [array names members] {
    set mean [expr {[tcl::mathop::+ {*}$ranks($leaf)] / double([llength $ranks($leaf)])}]
    lappend keyed [list $mean $leaf]
  }
  set ordered {}
  foreach item [lsort -real -index 0 $keyed] {
    set ordered [concat $ordered $members([lindex $item 1])]
  }
  return [list $ordered [array size members]]
}

# The net that the chain's scan input port drives into the first flop, and
# the input that takes the last flop's output towards the scan output port,
# through the port buffer and any buffers that repair put on that wire.
# Placement's repair can put one buffer behind a chain's last flop that
# feeds both the scan output and logic (the crossbar's scan_out[0] and
# scan_out[1] at 909.09 ps). The walk stops below the first net with
# another load, so that only the scan output's own wire moves and the logic
# stays on the old last flop. With chain_walk_stops_at_shared at 0 the walk
# goes on through such a net, as the recovered layout was built.
proc chain_ends {block first last scan_out} {
  global chain_walk_stops_at_shared
  set in_net [[$first findITerm SI] getNet]
  set out_net [[$last findITerm QN] getNet]
  set bterm [$block findBTerm $scan_out]
  set net [$bterm getNet]
  set out_pin ""
  set shared 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $out_net} {
      return [list $in_net $out_pin [expr {$out_pin eq "" ? $bterm : ""}]]
    }
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1 && $chain_walk_stops_at_shared} {
      set shared 1
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {!$shared} {
      set out_pin [[$driver getInst] findITerm A]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "scan: $scan_out is not driven from the last flop [$last getName] through buffers"
}

proc flop_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Buffers and inverters that placement's repair put ahead of a scan input
# drive nothing once the chain moves. They go, and so does each driver that
# they leave without a load.
proc remove_unloaded_repeaters {nets} {
  set removed 0
  set pending $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set pending [concat $pending $inputs]
  }
  return $removed
}

proc restitch_scan_chains {chain_file sync_pattern report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set failures {}
  set old_nets {}

  dict for {index chain} [read_chain_file $chain_file] {
    set insts {}
    foreach name [dict get $chain flops] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend failures "chain $index: no flop $name"
        continue
      }
      lappend insts $inst
    }
    if {[llength $insts] == 0} {
      continue
    }
    set scan_out "scan_out\[$index\]"
    lassign [chain_ends $block [lindex $insts 0] [lindex $insts end] $scan_out] in_net out_pin out_bterm

    lassign [order_by_leaf $insts] ordered leaves
    set ordered [keep_sync_off_chain_end $ordered $sync_pattern]

    set previous $in_net
    foreach inst $ordered {
      set scan_pin [$inst findITerm SI]
      lappend old_nets [$scan_pin getNet]
      $scan_pin disconnect
      $scan_pin connect $previous
      set previous [flop_output_net $block $inst]
    }
    if {$out_pin ne ""} {
      $out_pin disconnect
      $out_pin connect $previous
    } else {
      $out_bterm disconnect
      $out_bterm connect $previous
    }

    set hops 0
    for {set position 1} {$position < [llength $ordered]} {incr position} {
      if {[leaf_clock_net [lindex $ordered $position]] ne [leaf_clock_net [lindex $ordered $position-1]]} {
        incr hops
      }
    }
    puts [format "scan: chain %-4s %5d flops over %3d leaf clock nets, %3d hops between nets" \
      $index [llength $ordered] $leaves $hops]
    puts $report "chain $index domain [dict get $chain domain] flops [llength $ordered]"
    foreach inst $ordered {
      puts $report "  [$inst getName]"
    }
  }
  close $report
  set removed [remove_unloaded_repeaters [lsort -unique $old_nets]]
  puts "scan: $removed buffers and inverters that fed only old scan inputs removed"
  return $failures
}
