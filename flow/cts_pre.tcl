# Clock tree set-up

source [file join [file dirname [info script]] cts_wire_rc.tcl]

set block [ord::get_db_block]

# Hold the SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well ahead of the flip-flops.
# The pins join the leaves of the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 960 "cts_pre: [$inst getName]/$pin has no clock"
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Hold the spare flip-flops' clock pins off the tree
# They join leaves with room once the tree is built, so they never set its insertion delay.
set ::spare_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_*_flop_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 965 "cts_pre: spare [$inst getName] has no clock"
  }
  lappend ::spare_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "cts_pre: [llength $::spare_clock_pins] spare flip-flop clock pins held off the tree"
