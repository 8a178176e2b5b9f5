# What a buffer drives: an SRAM input, a scan input, a flip-flop's data input, or logic ahead of one.
proc driven_pins {inst} {
  set kind logic
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [[$load getMTerm] getName]
      if {[[[$load getInst] getMaster] isBlock]} {
        set kind sram_input
      } elseif {$pin eq "SI" && $kind ne "sram_input"} {
        set kind scan_in
      } elseif {$pin eq "D" && $kind eq "logic"} {
        set kind data_in
      }
    }
  }
  return $kind
}
