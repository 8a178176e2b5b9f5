set limit_pct 32.0
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {![file exists $database]} {
  puts "FAIL slvt: database '$database' not found"
  exit 1
}
read_db $database

# COUNT
# Macros, fill, decaps and taps are left out; every other instance is a standard cell.
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr total
  if {[string match *_SL [$master getName]]} { incr slvt }
}

if {$total == 0} {
  puts "FAIL slvt $database: no standard cell found"
  exit 1
}
set share_pct [expr {100.0 * $slvt / $total}]
set verdict [expr {$share_pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s slvt %s: %d of %d standard cells are SLVT, %.2f%% (limit %.0f%%)" \
  $verdict $database $slvt $total $share_pct $limit_pct]
if {$verdict eq "FAIL"} { exit 1 }
