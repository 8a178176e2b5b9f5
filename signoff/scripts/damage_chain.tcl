read_db $::env(DATABASE)
set block [ord::get_db_block]

# The next flip-flop on a chain, through the port buffer or hold buffers that may stand before its SI pin.
proc scan_load {net} {
  set start [$net getName]
  for {set depth 0} {$depth < 8} {incr depth} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} break
    set net [[$buffer findITerm Y] getNet]
  }
  error "no SI pin behind $start"
}

# The second and third flip-flops of chain 3.
set first [scan_load [[$block findBTerm "scan_in\[3\]"] getNet]]
set second [scan_load [[$first findITerm QN] getNet]]
set third [scan_load [[$second findITerm QN] getNet]]

switch $::env(KIND) {
  bypass {
    [$third findITerm SI] connect [[$first findITerm QN] getNet]
    puts "[$second getName] taken out of chain 3"
  }
  clock {
    [$second findITerm CLK] connect [[$block findBTerm ring_clk] getNet]
    puts "[$second getName] in chain 3 moved to ring_clk"
  }
  default { error "KIND must be bypass or clock" }
}
write_verilog $::env(NETLIST)
