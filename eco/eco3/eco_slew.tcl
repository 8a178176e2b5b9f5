source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
set dir $::env(ECO_REPORTS)/timing
file mkdir $dir

# The sign-off judges clock-pin slew at TT, so this session times at TT alone.
set_thread_count $threads
define_corners tt
foreach lib $libraries(ss) {
  read_liberty -corner tt [string map {_SS_ _TT_} $lib]
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_both_modes
read_spef -corner tt $::env(INPUT_SPEF)
set block [ord::get_db_block]

# Every flip-flop's clock pin against the sign-off's 60 ps, and the joined leaf's against the 55 ps that its
# choice allowed.
set channel [open $::env(ECO_REPORTS)/leaf.txt]
regexp {^leaf (\S+)$} [gets $channel] -> leaf_name
close $channel
set worst 0.0
set worst_pin ""
set leaf_slew 0.0
foreach iterm [[ord::get_db_block] getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
  set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
  if {[[$iterm getNet] getName] eq $leaf_name} { set leaf_slew [expr {max($leaf_slew, $slew)}] }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [$inst getName]/CLK
  }
}
set channel [open $dir/slew.txt w]
puts $channel [format "worst flip-flop clock-pin slew at TT %.1f ps at %s (limit 60)" $worst $worst_pin]
puts $channel [format "joined leaf %s: worst clock-pin slew at TT %.1f ps (limit 55)" $leaf_name $leaf_slew]
close $channel
puts [exec cat $dir/slew.txt]
if {$worst > 60.0 || $leaf_slew > 55.0} { error "clock-pin slew over its limit; see $dir/slew.txt" }
