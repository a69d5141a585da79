# Patch mapped onto spare cell kinds

lassign $argv liberty patch mapped kinds
set text [read [open $liberty]]
set barred {}
foreach {match name} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
  if { $name ni $kinds } {
    lappend barred $name
  }
}
read_liberty -dont_use $barred $liberty
set_port_buffer -none
read_verilog $patch
link_design eco_patch
synthesize -goal area
report_cell_usage
write_verilog $mapped
