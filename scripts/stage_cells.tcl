# Cells of one stage database

set database $::env(STAGE_DB)
set listing $::env(STAGE_CELLS)
if { ![file readable $database] } {
  puts "Stage cells: FAIL, cannot read $database"
  exit 1
}
puts "Stage cells: reading $database"
read_db $database

# Write each instance with its master
# Names lose their escapes, as in the sign-off power tables, so that the two join on the name.
set count 0
set stream [open $listing.part w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $stream "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
  incr count
}
puts $stream "END $count"
close $stream
file rename -force $listing.part $listing
puts "Stage cells: $count instances in $listing"
