set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set sweep [expr {[info exists ::env(SWEEP)] ? $::env(SWEEP) : ""}]
foreach {kind path} [list database $database "sweep report" $sweep] {
  if {![file exists $path]} {
    puts "FAIL unloaded: $kind '$path' not found"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]

# Names compare without the escapes that the database puts before brackets.
proc plain {name} { string map {\\ ""} $name }

# SWEEP REPORT
# One line for each input net of a cell that the sweep judged, so a cell may appear more than once.
set kept [dict create]
set removed [dict create]
set source [open $sweep]
set number 0
while {[gets $source line] >= 0} {
  incr number
  if {[string trim $line] eq ""} continue
  if {![regexp {^(removed|kept) (\S+) (\S+) net \S+ hold \S+ setup \S+ (pass [0-9]+ )?role \S.*$} $line -> action name master]} {
    puts "FAIL unloaded $database: line $number of $sweep is not understood: $line"
    exit 1
  }
  dict set $action [plain $name] $master
}
close $source
if {[dict size $kept] + [dict size $removed] == 0} {
  puts "FAIL unloaded $database: $sweep lists no cell"
  exit 1
}

# LOGIC CELLS WITHOUT A LOAD
# A load is an input pin of another instance or a port. Spares are left open by design.
set present [dict create]
set unloaded {}
set checked 0
set kept_found 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set present [plain [$inst getName]] [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {[regexp {^spare_[0-9]{2}_[a-z]+[0-9]+$} [$inst getName]]} continue
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { set loaded 1 }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && [$other isInputSignal]} { set loaded 1 }
    }
  }
  if {$outputs == 0} continue
  incr checked
  if {$loaded} continue
  set name [plain [$inst getName]]
  if {[dict exists $kept $name]} {
    incr kept_found
  } else {
    lappend unloaded [list $name [$master getName]]
  }
}

# FAULTS
set faults {}
set listed_as_removed 0
foreach entry [lsort -index 0 $unloaded] {
  lassign $entry name master
  if {[dict exists $removed $name]} { incr listed_as_removed }
  lappend faults "$name ($master) drives no load"
}
dict for {name master} $removed {
  if {[dict exists $present $name]} { lappend faults "$name is listed as removed but is still in the database" }
}
dict for {name master} $kept {
  if {![dict exists $present $name]} {
    lappend faults "$name is listed as kept but is not in the database"
  } elseif {[dict get $present $name] ne $master} {
    lappend faults "$name is listed as kept as a $master but is a [dict get $present $name]"
  }
}

if {[llength $faults]} {
  foreach text [lrange $faults 0 49] { puts $text }
  puts "FAIL unloaded $database: [llength $faults] faults, [llength $unloaded] logic cells without a load that the\
    sweep did not keep ($listed_as_removed listed as removed), first: [lindex $faults 0]"
  exit 1
}
puts "PASS unloaded $database: of $checked logic cells, none drives no load but the $kept_found kept by the sweep\
  and the spares, and none of the [dict size $removed] removed is left"
