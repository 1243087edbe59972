# dont_touch of every spare cell and spare tie net of a database (SPARE_DB), one per line

read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+$} [$inst getName]]} {
    puts "cell [$inst getName] [$inst isDoNotTouch]"
    incr count
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_tie_(hi|lo)$} [$net getName]]} {
    puts "net [$net getName] [$net isDoNotTouch]"
    incr count
  }
}
if {$count == 0} {
  puts stderr "spare flags: no spare cell or tie net in $::env(SPARE_DB)"
  exit 1
}
