read_db $::env(DATABASE)
set block [ord::get_db_block]

# The database refuses to swap or reconnect a dont_touch instance or net, which the base level's damage
# scripts do, so their source is a copy of the final database with dont_touch lifted everywhere.
set instances 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr instances
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr nets
  }
}
puts "dont_touch lifted from $instances instances and $nets nets"
write_db $::env(COPY)
