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

# The repair numbers its buffers hold<N> in every session. Each stage renames its own, so that the final
# count can be split by stage.
proc name_hold_buffers {stage} {
  set renamed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> number]} {
      $inst rename hold_${stage}_$number
      incr renamed
    }
  }
  return $renamed
}

# Hold repair may use the kit's delay cells, which the platform bars everywhere else. HB4xp67 gives about
# 30 ps at FF for 1.4 times the area of a BUFx2, which gives 12, and most repairs needed more than one BUFx2.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $delay_cells
}
