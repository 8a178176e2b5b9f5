read_db $::env(DATABASE)
set block [ord::get_db_block]

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  error "no SI pin on [$net getName]"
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
