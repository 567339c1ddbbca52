# Scan chain order by clock-tree leaf

# The chains were stitched by location before the tree was built, so neighbours in a chain
# often sit on different leaf buffers. The skew between leaves is larger than a direct QN to SI
# link, and in run 04 such links took most of the hold buffers. Here each chain keeps its
# flip-flops, and its links are redrawn so that the flip-flops of one leaf follow each other.
# The leaves follow each other in the order in which the old chain first met them.

set block [ord::get_db_block]

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Walk each chain from its input buffer to its output buffer
set chains {}
for {set chain 0} {[$block findInst "scan_in_buffer_$chain"] ne "NULL"} {incr chain} {
  set head [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set tail [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  set order {}
  set net $head
  while {[$tail getNet] ne $net} {
    set flop [scan_successor $net]
    if {$flop eq "NULL" || [llength $order] > 10000} {
      utl::error FLW 970 "scan_restitch: chain $chain breaks after [llength $order] flip-flops"
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains $order
}
if {![llength $chains]} {
  utl::error FLW 971 "scan_restitch: no scan chains found"
}

# Reorder each chain by leaf
# A synchronizer's first stage and the flip-flop after it stay together.
set links_before 0
set links_after 0
set restitched {}
foreach order $chains {
  set units {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    set flop [lindex $order $index]
    if {[string match "*/stage1*" [$flop getName]]} {
      lappend units [list $flop [lindex $order [incr index]]]
    } else {
      lappend units [list $flop]
    }
  }
  set leaves {}
  foreach unit $units {
    set leaf [scan_driver [[[lindex $unit 0] findITerm CLK] getNet]]
    if {![info exists members($leaf)]} {
      set members($leaf) {}
      lappend leaves $leaf
    }
    lappend members($leaf) $unit
  }
  set new_order {}
  foreach leaf $leaves {
    foreach unit $members($leaf) {
      lappend new_order {*}$unit
    }
    unset members($leaf)
  }
  if {[llength $new_order] != [llength $order]} {
    utl::error FLW 972 "scan_restitch: a chain of [llength $order] flip-flops became [llength $new_order]"
  }
  if {[string match "*/stage1*" [[lindex $new_order end] getName]]} {
    utl::error FLW 973 "scan_restitch: a chain would end on [[lindex $new_order end] getName]"
  }
  foreach list [list $order $new_order] count {links_before links_after} {
    set previous ""
    foreach flop $list {
      set leaf [scan_driver [[$flop findITerm CLK] getNet]]
      if {$previous ne "" && $leaf ne $previous} {
        incr $count
      }
      set previous $leaf
    }
  }
  lappend restitched $new_order
}

# Redraw the links
set chain 0
foreach order $restitched {
  set previous [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  foreach flop $order {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }
  set tail [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  $tail disconnect
  $tail connect $previous
  incr chain
}

# Remove the nets that only linked a chain
set removed 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && [string match *_scan [$net getName]]} {
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan_restitch: [llength $restitched] chains, links between leaves $links_before before and $links_after after, $removed unused nets removed"

# Write the chain order, with each chain's clock from the stitched order
set handle [open $::env(SCAN_CHAINS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) clock (\S+)} $line -> number clock]} {
    set chain_clock($number) $clock
  }
}
close $handle
set out [open $::env(SCAN_CHAINS_CTS) w]
puts $out "# Scan chains in shift order after the clock tree, by leaf buffer"
puts $out "# SDFH has only QN, so every flip-flop inverts and a chain of odd length inverts."
set chain 0
foreach order $restitched {
  if {![info exists chain_clock($chain)]} {
    utl::error FLW 974 "scan_restitch: chain $chain is not in $::env(SCAN_CHAINS)"
  }
  puts $out "chain $chain clock $chain_clock($chain) length [llength $order] inverting [expr {[llength $order] % 2}]"
  foreach flop $order {
    puts $out "  [$flop getName]"
  }
  incr chain
}
close $out
