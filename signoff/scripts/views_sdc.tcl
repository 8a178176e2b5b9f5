source flow/scripts/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set table $::env(TABLE)
file delete -force $table

# DESIGN
foreach path [concat $libraries($corner) [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]] {
  if {![file readable $path]} { error "$path not found" }
}

# The kit's clock gates give GCLK's fall a condition, (ENA) + (!ENA * SE), that holds whenever SE is 1. With
# scan_en held at 1 in shift, OpenSTA then disables the unconditional rise from CLK, and every register behind
# a gate goes untimed. In shift the flip-flop libraries are read from copies without that condition, which is
# how the sign-off reads them.
set condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach lib $libraries($corner) {
  if {$mode eq "shift" && [string match *_SEQ_* $lib]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all $condition $text {\1} text]
    if {!$count} { error "$lib: no clock gate with the conditional fall of GCLK" }
    set lib [file rootname $table].[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    puts "clock gates: $count conditional falls of GCLK taken out in $lib"
  }
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# CONSTRAINTS
# The hand-off SDC of the mode and corner alone, as the top level reads it.
# OpenSTA only warns of a name that matches nothing, so any warning stops the check.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set messages [sta::redirect_string_end]
puts $messages
if {$failed} { error "$::env(SDC): $message" }
set warnings [regexp -all -inline -line {^.*(Warning|Error).*$} $messages]
if {[llength $warnings]} { error "$::env(SDC):\n[join $warnings \n]" }

# An endpoint left unconstrained drops out of the worst slack, which could then still agree with the sign-off's.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set unchecked [sta::redirect_string_end]

# The spare flip-flops hold their clock pins on their group's tie-low net, so the timer finds them unclocked.
# A clock pin passes only where it is a spare's and its net is driven by its own group's tie cell.
proc tied_spare_clock {name} {
  if {![regexp {^spare_(\d+)_flop\d+/CLK$} $name -> group]} { return 0 }
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]]] {
    if {[get_property $pin direction] eq "output"} {
      return [expr {[get_full_name $pin] eq "spare_${group}_tie0/L"}]
    }
  }
  return 0
}

set counts {}
set spares 0
set warning ""
set pins {}
set listed 0
foreach line [concat [split $unchecked \n] [list "Warning: There are 0 end."]] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)$} $line -> count text]} {
    if {$warning ne "" && $listed < [lindex $warning 0]} {
      error "check_setup listed $listed of the [lindex $warning 0] pins of: [lindex $warning 1]"
    }
    if {$warning ne "" && [llength $pins]} {
      lappend counts "Warning: There are [llength $pins] [lindex $warning 1] First: [lindex $pins 0]" [llength $pins]
    }
    set warning [list $count $text]
    set pins {}
    set listed 0
  } elseif {[string trim $line] ne ""} {
    set name [string trim $line]
    incr listed
    if {[string match *unclocked* [lindex $warning 1]] && [tied_spare_clock $name]} {
      incr spares
    } else {
      lappend pins $name
    }
  }
}

# WORST SLACK
set channel [open $table w]
puts $channel [join {check ps endpoint} \t]
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no $check path" }
  set endpoint [get_full_name [[[lindex $ends 0] path] pin]]
  set worst [sta::worst_slack_cmd $side]
  puts $channel [join [list $check [format %.3f [expr {1e12 * $worst}]] $endpoint] \t]
  report_checks -path_delay $side -format full_clock_expanded -digits 4
}
foreach {line count} $counts {
  puts $channel [join [list unchecked $count [string trim [regsub {^Warning: } $line ""]]] \t]
}
puts $channel [join [list spares $spares "spare flip-flop clock pins on their group's tie net"] \t]
close $channel
puts [exec cat $table]
