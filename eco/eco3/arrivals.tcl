source flow/scripts/settings.tcl
source eco/eco1/procs.tcl
foreach name {DATABASE SPEF OUTPUT} {
  if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach path [list $::env(DATABASE) $::env(SPEF)] {
  if {![file readable $path]} { error "$path not found" }
}
open_stage $::env(DATABASE)
foreach corner {ss ff} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_both_modes

# CLOCK ARRIVALS
# The rise at the pin from the clock's rising edge, late at SS and early at FF. A register clock pin that
# neither tree reaches, such as a spare flip-flop's on its tie net, has no such arrival and is left out.
proc rising_arrival {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 6 $pin
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) } $line -> clock early late] && $clock in {core_clk ring_clk}} {
      lappend found $clock [expr {$scene eq "ss" ? $late : $early}]
    }
  }
  return $found
}

set lines {}
set unreached 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set ss [rising_arrival $name ss]
  set ff [rising_arrival $name ff]
  if {![llength $ss] && ![llength $ff]} {
    incr unreached
    continue
  }
  if {[llength $ss] != 2 || [llength $ff] != 2 || [lindex $ss 0] ne [lindex $ff 0]} {
    error "$name: rising arrivals {$ss} at SS and {$ff} at FF, one clock at both corners expected"
  }
  foreach value [list [lindex $ss 1] [lindex $ff 1]] {
    if {![string is double -strict $value]} { error "$name: arrival '$value' is not a number" }
  }
  set net [get_nets -of_objects $pin]
  if {[llength $net] != 1} { error "$name is on [llength $net] nets" }
  lappend lines [format "%s %s %.3f %.3f" $name [get_full_name $net] [lindex $ss 1] [lindex $ff 1]]
}
if {![llength $lines]} { error "no register clock pin that core_clk or ring_clk reaches in $::env(DATABASE)" }

set channel [open $::env(OUTPUT) w]
puts $channel [join [lsort -index 0 $lines] \n]
close $channel
puts "[llength $lines] register clock pins written to $::env(OUTPUT), $unreached that no clock reaches left out"
