# The database file's bytes are not a fingerprint of its content: three builds of global_route.odb on one
# machine differed in their bytes and gave the same DEF, guides and routed result. The content is therefore
# hashed as the DEF and the global-routing guides that the database holds, beside the file itself.
set database $::env(DIGEST_DB)
set report $::env(DIGEST_REPORT)
set scratch [file rootname $report].def

read_db $database
set block [ord::get_db_block]
write_def $scratch

set guides {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides "[$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
set guide_file [file rootname $report].guides
set channel [open $guide_file w]
puts -nonewline $channel [join $guides \n]
close $channel

set file_md5 [lindex [exec md5sum $database] 0]
set def_md5 [lindex [exec md5sum $scratch] 0]
set guide_md5 [lindex [exec md5sum $guide_file] 0]
file delete $scratch $guide_file

set channel [open $report w]
puts $channel "database [file tail $database]"
puts $channel "file md5 $file_md5"
puts $channel "def md5 $def_md5"
puts $channel "guides md5 $guide_md5 ([llength $guides] guides)"
close $channel
puts [exec cat $report]
