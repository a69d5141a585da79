# Clock tree preparation

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] padding.tcl]

# Find macro clock pins that share a net with registers
# The tree builder gives such macros a tree of their own, clocked apart from the registers that
# feed and capture them. Each one is taken off before the tree and hung on its nearest register's
# leaf afterwards. The banks' pins behind their own clock gates stay on the tree, and are delayed
# to the registers' mean arrival once it is built.
set ::detached_macro_clocks {}
foreach inst [dict values [bank_macros]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![string match clk* [[$iterm getMTerm] getName]] || $net eq "NULL" } {
      continue
    }
    set nearest ""
    set best_distance 0
    set macro_x [[$inst getBBox] xMin]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if { [[$load_inst getMaster] getType] ne "CORE" || [[$load getMTerm] getName] ne "CLK" || [$load_inst findITerm Q] eq "NULL" } {
        continue
      }
      set box [$load_inst getBBox]
      set distance [expr { abs([$box xMin] - $macro_x) }]
      if { $nearest eq "" || $distance < $best_distance } {
        set nearest $load
        set best_distance $distance
      }
    }
    if { $nearest ne "" } {
      lappend ::detached_macro_clocks $iterm $nearest
      $iterm disconnect
    }
  }
}
puts "Clock: [expr { [llength $::detached_macro_clocks] / 2 }] macro clock pins share a net with registers and wait for the tree"
