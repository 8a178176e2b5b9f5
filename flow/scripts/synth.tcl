yosys -import
source flow/scripts/settings.tcl

set rtl_files $::env(RTL_FILES)
set netlist $flow_dir/synth.v
file mkdir $report_dir/synth

# READ
foreach lib [concat $synthesis_libraries [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
read_slang --top $design {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Carry chains take the platform's Kogge-Stone network instead of Yosys's default lookahead unit, which
# maps to a ripple of majority gates.
synth -flatten -top $design -noabc -extra-map $platform_dir/../common/lcu_kogge_stone.v
opt -purge

# CLOCK GATING
# Each set of at least eight flip-flops with one enable gets an ICG in place of its feedback multiplexers.
# Like the RTL's own gates, it takes scan_en as its test enable, so that shift clocks every flip-flop.
set free_gates [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L]] \n]
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -min_net_size 8
foreach gate [split [string trim [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L]] \n] {
  if {$gate in $free_gates} continue
  connect -port [lindex [split $gate /] end] SE scan_en
}

# FLIP-FLOPS
# Each register bit gets its own wire and the flip-flop takes that wire's name, so that the netlist keeps
# the RTL's register names through mapping.
splitnets
yosys rename -wire t:*DFF*
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty [lsearch -inline $synthesis_libraries *_SEQ_*] {*}$dont_use_args
opt

# LOGIC MAPPING
set constraints_file $flow_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach lib $synthesis_libraries { lappend liberty_args -liberty $lib }
setundef -zero
# The merged library cache of this Yosys build gives ABC a library that crashes it: read the Liberty files directly.
libcache -scl -disable
abc -D $core_period_ps {*}$liberty_args {*}$dont_use_args -constr $constraints_file

# CLEAN UP
splitnets
opt_clean -purge
# One tie cell for each constant pin, so that no tie net spans the block.
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# REPORT AND WRITE
tee -o $report_dir/synth/stat.txt stat {*}$liberty_args -liberty $sram_lib
write_verilog -noattr -noexpr -nohex -nodec $netlist
