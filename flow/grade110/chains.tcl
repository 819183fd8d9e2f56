# ------------------------------------------------------------------------------
# chains.tcl
# 1.10 GHz grade: chain ends behind shared repair buffers
# ------------------------------------------------------------------------------

# Placement's repair at 909.09 ps can put one buffer behind a chain's last
# flop that feeds both the scan output and logic (the crossbar's scan_out[0]
# and scan_out[1]). The recovered layout's walk reconnected that buffer to the
# new last flop, which moved the logic too. This walk stops below the first
# net that has another load, so only the scan output's own wire moves.
proc chain_ends {block first last scan_out} {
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
    if {$loads > 1} {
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
