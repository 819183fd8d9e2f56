# ------------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------

# ==============================================================================
# Flop swap
# ==============================================================================

# Every DFFHQNxN becomes SDFHxN of the same Vt and drive. Both have only QN,
# so the data path keeps its polarity and the chains invert at every stage.
# The instance is rebuilt through the database because the tool's own scan
# replacement crashes on this kit.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set kept {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
      set master [$inst getMaster]
      if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  puts "scan: $swapped flops swapped to scan flops"
  foreach flop $kept {
    puts "scan: left without scan: $flop"
  }
  return $kept
}

# ==============================================================================
# Clock domains
# ==============================================================================

# Follows a clock pin back through clock gates, buffers and inverters to the
# port that drives it.
proc clock_source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return "inst:[$inst getName]"
    }
    set net [$input getNet]
  }
  return "deep"
}

proc scan_flops_by_domain {} {
  array set domain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend domain([clock_source_port [$inst findITerm CLK]]) $inst
    }
  }
  return [array get domain]
}

# ==============================================================================
# Ordering
# ==============================================================================

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into equal groups by x and orders each group in column bands
# that leave and come back to the port edge, so that a chain starts and ends
# near its pins.
proc order_chains {flops chain_count port_edge band_width} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]

  set chains {}
  set total [llength $keyed]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set group [lrange $keyed $first $last]
    set x_low  [lindex $group 0 1]
    set x_high [lindex $group end 1]
    set bands [expr {2 * max(1, round(($x_high - $x_low) / (2.0 * [dbu $band_width])))}]
    set band_size [expr {max(1, ($x_high - $x_low + 1) / double($bands))}]

    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
      set members {}
      foreach item $group {
        set index [expr {min($bands - 1, int(([lindex $item 1] - $x_low) / $band_size))}]
        if {$index == $band} {
          lappend members $item
        }
      }
      # Even bands run away from the port edge, odd bands back to it
      set away [expr {$band % 2 == 0}]
      set decreasing [expr {($port_edge eq "north") == $away}]
      if {$decreasing} {
        set members [lsort -integer -decreasing -index 2 $members]
      } else {
        set members [lsort -integer -increasing -index 2 $members]
      }
      foreach item $members {
        lappend ordered [lindex $item 0]
      }
    }
    lappend chains $ordered
  }
  return $chains
}

# A chain must not end on a synchroniser's first stage, because that stage
# would then capture the chain's output asynchronously. The last flop that is
# not such a stage moves to the end.
proc keep_sync_off_chain_end {chain sync_pattern} {
  if {![string match $sync_pattern [[lindex $chain end] getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![string match $sync_pattern [$inst getName]]} {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  error "scan: chain holds only synchroniser first stages"
}

# ==============================================================================
# Stitching
# ==============================================================================

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  return $net
}

# The scan output ports are tied low in the RTL. The tie is cut off and the
# port moves to the last flop's output net.
proc connect_scan_output {block port_name last_net} {
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$old_net getBTerms]] == 0} {
      set drivers {}
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          set inst [$driver getInst]
          $driver disconnect
          if {[string match TIE* [[$inst getMaster] getName]]} {
            set in_use 0
            foreach iterm [$inst getITerms] {
              if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                set in_use 1
              }
            }
            if {!$in_use} {
              odb::dbInst_destroy $inst
            }
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
  }
  $bterm connect $last_net
}

proc stitch_chain {chain_name chain scan_in scan_out} {
  set block [ord::get_db_block]
  set previous [port_net $block $scan_in]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }
  connect_scan_output $block $scan_out $previous
  puts [format "scan: chain %-4s %5d flops  %s -> %s" $chain_name [llength $chain] $scan_in $scan_out]
}

# chain_plan: a list of {domain_port {chain_index ...}}. Chain k uses
# scan_in[k] and scan_out[k].
proc stitch_scan_chains {chain_plan port_edge sync_pattern report_file} {
  array set domain [scan_flops_by_domain]
  set planned {}
  set report [open $report_file w]
  set failures {}

  foreach {domain_port chain_indices} $chain_plan {
    lappend planned $domain_port
    if {![info exists domain($domain_port)]} {
      lappend failures "no scan flops on $domain_port"
      continue
    }
    set chains [order_chains $domain($domain_port) [llength $chain_indices] $port_edge 5.0]
    foreach chain $chains index $chain_indices {
      set chain [keep_sync_off_chain_end $chain $sync_pattern]
      stitch_chain $index $chain "scan_in\[$index\]" "scan_out\[$index\]"
      puts $report "chain $index domain $domain_port flops [llength $chain]"
      foreach inst $chain {
        puts $report "  [$inst getName]"
      }
    }
  }

  foreach name [array names domain] {
    if {$name ni $planned} {
      lappend failures "[llength $domain($name)] scan flops on $name have no chain"
    }
  }
  close $report
  return $failures
}
