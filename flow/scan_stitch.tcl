# Scan chain stitching

read_db $::env(SCAN_PLACED_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Chains by clock: chains 0 to 6 on clk, chain 7 on reg_clk
set chain_clocks {clk clk clk clk clk clk clk reg_clk}
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Find the port behind a clock net, through clock gates and buffers
proc master_clock {net} {
  set start $net
  if {[info exists ::master_clocks($start)]} {
    return $::master_clocks($start)
  }
  set clock ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      set clock $port
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKINVDC|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set ::master_clocks($start) $clock
  return $clock
}

# Find the port behind a data net, through buffers only
proc source_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" && [$master findMTerm QN] ne "NULL"}]
}

# Add the spare cells ahead of the chains, so that their flip-flops are stitched too
source [file join [file dirname [info script]] spares.tcl]

# Check that every register is a scan flip-flop
set flops {}
set plain {}
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} {
    incr gates
    continue
  }
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  } else {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "scan_stitch: [llength $flops] scan flip-flops, $gates clock gates"
if {[llength $plain]} {
  utl::error FLW 950 "scan_stitch: [llength $plain] registers without scan: [join [lrange $plain 0 9] {, }]"
}

# Check the scan enable of every flip-flop and clock gate
set unreached {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    if {$enable ne "NULL"} {
      lappend unreached [$inst getName]
    }
    continue
  }
  if {[source_port [$enable getNet]] ne "scan_en"} {
    lappend unreached [$inst getName]
  }
}
if {[llength $unreached]} {
  utl::error FLW 951 "scan_stitch: SE of [llength $unreached] cells does not come from scan_en:\
    [join [lrange $unreached 0 9] {, }]"
}
puts "scan_stitch: SE of every flip-flop and clock gate comes from scan_en"

# Sort the flip-flops by master clock
foreach clock [lsort -unique $chain_clocks] {
  set domain($clock) {}
}
foreach flop $flops {
  set clock [master_clock [[$flop findITerm CLK] getNet]]
  if {![info exists domain($clock)]} {
    utl::error FLW 952 "scan_stitch: [$flop getName] is clocked from '$clock', which has no chain"
  }
  lappend domain($clock) $flop
}
foreach clock [lsort -unique $chain_clocks] {
  puts "scan_stitch: [llength $domain($clock)] flip-flops on $clock"
}

# Pair each synchronizer's first stage with the flip-flop that it feeds
# A first stage may sit inside a chain but never at its end, so its second stage follows it.
proc follower {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $flop} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "D" && [is_scan_flop $inst]} {
          return $inst
        }
        if {$pin eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build units of one or two flip-flops, each with a location
proc build_units {flops} {
  set paired [dict create]
  set units {}
  foreach flop $flops {
    if {![string match "*/stage1*" [$flop getName]]} continue
    set next [follower $flop]
    if {$next eq "NULL"} {
      utl::error FLW 953 "scan_stitch: synchronizer stage [$flop getName] feeds no flip-flop"
    }
    dict set paired $flop 1
    dict set paired $next 1
    lassign [location $flop] x y
    lappend units [list $x $y [list $flop $next]]
    puts "scan_stitch: [$next getName] follows [$flop getName] in its chain"
  }
  foreach flop $flops {
    if {[dict exists $paired $flop]} continue
    lassign [location $flop] x y
    lappend units [list $x $y [list $flop]]
  }
  return $units
}

proc unit_size {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order one band as a U: out from the west edge along one half, back along the other
# The outgoing half is the one on the side of the chain's scan_in pin.
proc order_band {units chain} {
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set lower [lrange $units 0 [expr {$half - 1}]]
  set upper [lrange $units $half end]
  if {[port_y "scan_in\[$chain\]"] >= [port_y "scan_out\[$chain\]"]} {
    set out $upper
    set back $lower
  } else {
    set out $lower
    set back $upper
  }
  set order {}
  foreach unit [concat [lsort -integer -index 0 $out] [lsort -integer -decreasing -index 0 $back]] {
    lappend order {*}[lindex $unit 2]
  }
  return $order
}

# Cut each clock's units into bands of equal flip-flop count, by height
# Bands go to the clock's chains in the order of their scan_out pins, from south to north.
set chain_order {}
foreach clock [lsort -unique $chain_clocks] {
  set chains {}
  for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    if {[lindex $chain_clocks $chain] eq $clock} {
      lappend chains [list $chain [port_y "scan_out\[$chain\]"]]
    }
  }
  set chains [lsort -integer -index 1 $chains]
  set units [lsort -integer -index 1 [build_units $domain($clock)]]
  set remaining [llength $domain($clock)]
  set left [llength $chains]
  foreach item $chains {
    set chain [lindex $item 0]
    set target [expr {round(double($remaining) / $left)}]
    set band {}
    while {[unit_size $band] < $target && [llength $units]} {
      lappend band [lindex $units 0]
      set units [lrange $units 1 end]
    }
    set order($chain) [order_band $band $chain]
    incr remaining -[llength $order($chain)]
    incr left -1
  }
}

# Keep a synchronizer's first stage off the end of a chain
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  if {[string match "*/stage1*" [[lindex $order($chain) end] getName]]} {
    utl::error FLW 954 "scan_stitch: chain $chain ends on [[lindex $order($chain) end] getName]"
  }
}

proc place_near_port {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 2000, [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain: scan_in, an input buffer, the flip-flops by QN to SI, an output buffer, scan_out
set total_length 0
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]

  # Buffer scan_in
  set in_net [$in_bterm getNet]
  set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $head
  place_near_port $buffer $in_bterm

  # Link the flip-flops
  set previous $head
  set last_location [location $buffer]
  set length 0
  foreach flop $order($chain) {
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [output_net $flop]
    set here [location $flop]
    set length [expr {$length + abs([lindex $here 0] - [lindex $last_location 0]) + abs([lindex $here 1] - [lindex $last_location 1])}]
    set last_location $here
  }

  # Replace the tie cell on scan_out by a buffer from the last QN
  set out_net [$out_bterm getNet]
  set tie [driver_of $out_net]
  if {$tie ne "NULL"} {
    if {![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      utl::error FLW 955 "scan_stitch: scan_out\[$chain\] is driven by [[$tie getInst] getName], not a tie cell"
    }
    odb::dbInst_destroy [$tie getInst]
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_near_port $buffer $out_bterm

  set flop_count [llength $order($chain)]
  set chain_length($chain) $flop_count
  puts [format "scan_stitch: chain %d on %-7s %4d flip-flops, %s, %.0f um from cell to cell" $chain \
    [lindex $chain_clocks $chain] $flop_count [expr {$flop_count % 2 ? "inverting" : "not inverting"}] \
    [expr {double($length) / $dbu}]]
  set total_length [expr {$total_length + $length}]
}
puts [format "scan_stitch: %.0f um of chain from cell to cell" [expr {double($total_length) / $dbu}]]

# Write the chain order
set out [open $::env(SCAN_CHAINS) w]
puts $out "# Scan chains in shift order, from the flip-flop after scan_in to the one before scan_out"
puts $out "# SDFH has only QN, so every flip-flop inverts and a chain of odd length inverts."
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set flop_count $chain_length($chain)
  puts $out "chain $chain clock [lindex $chain_clocks $chain] length $flop_count inverting [expr {$flop_count % 2}]"
  foreach flop $order($chain) {
    puts $out "  [$flop getName]"
  }
}
close $out

# Legalize the port buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect

write_db $::env(SCAN_STITCHED_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
puts "scan_stitch: wrote $::env(SCAN_STITCHED_DB) and $::env(SCAN_CHAINS)"
