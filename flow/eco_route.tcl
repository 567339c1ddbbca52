# ECO route of a few nets on a routed layout

# A router started on the routed layout moves the wires of every net, so this session holds
# every net outside the change as a special net, its wires as special wires, and routes only
# the nets of the change. Their wires are then spliced into the DEF of the changed layout, so
# every other line of it stays as it was, and the database gets them from there.

proc fail {message} {
  puts "eco_route: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

set started [clock seconds]
set input [setting ECO_ROUTE_IN]
set work [setting ECO_ROUTE_WORK]
set out_def [setting ECO_ROUTE_OUT_DEF]
set out_db [setting ECO_ROUTE_OUT_DB]
set nets_file [setting ECO_ROUTE_NETS]
set threads [setting ECO_ROUTE_THREADS]
set helper [file join [file dirname [info script]] eco_route_def.py]
file mkdir $work
set_thread_count $threads

# Read the changed layout from its DEF
# A session that reads the database routes the change and then crashes in the router's write-back
# of the access points (dbITerm::setAccessPoint): the database holds the flow's access points
# for some instances and none for the others, the fillers among them. The DEF carries none, and
# the router finds them all afresh.
if {[file extension $input] eq ".odb"} {
  set start_def $work/eco_route_start.def
  exec openroad -no_init -exit -threads $threads << "read_db $input\nwrite_def $start_def\n" >@ stdout 2>@ stderr
} else {
  set start_def $input
}
foreach lef [setting ECO_ROUTE_LEFS] {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the nets of the change
set listed [dict create]
set handle [open $nets_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "net $name of the change is not in $input"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      fail "net $name of the change is a supply or special net"
    }
    dict set listed $name $net
  }
}
close $handle
if {[dict size $listed] == 0} {
  fail "$nets_file lists no nets"
}
puts "eco_route: [dict size $listed] nets in the change, [elapsed] s"

# Take the old wires off the nets of the change
dict for {name net} $listed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the nets of the change globally
# The held nets are still routed nets here, so the global router leaves them and counts their
# wires against the capacity of each tile.
set_routing_layers -signal [setting ECO_ROUTE_LAYERS]
set_global_routing_layer_adjustment [setting ECO_ROUTE_LAYERS] 0.25
global_route -congestion_iterations 30 -verbose
puts "eco_route: global route done, [elapsed] s"

# Read the patch rectangles of the held nets
# The wire path iterator leaves out a wire's RECT patches, so they come from the DEF text.
set patch_file $work/eco_route_patches.txt
exec python3 $helper patches --start $start_def --nets $nets_file --out $patch_file >@ stdout 2>@ stderr
set patches [dict create]
set handle [open $patch_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> name layer x0 y0 x1 y1]} {
    dict lappend patches $name [list [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
}
close $handle

# Widen the boxes of held nets that have a non-default rule
# The router keeps a rule's spacing to the wires that it routes, not to a special net: in a
# trial, new wires came within the rule's spacing of clock wires in 7 places (24 nm on M4, where
# the rule asks for 48). A segment of such a net is drawn here wider on each side by the rule's
# spacing less the layer's, so that a new wire keeps the rule's spacing to it; the wider boxes
# live in this session alone.
proc guard {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  set key "[$rule getName] [$layer getName]"
  if {![dict exists $::guards $key]} {
    set layer_rule [$rule getLayerRule $layer]
    set margin 0
    if {$layer_rule ne "NULL"} {
      set margin [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
    dict set ::guards $key $margin
  }
  return [dict get $::guards $key]
}
set guards [dict create]

# Hold every other net: its wires become special wires, and the net a special net
# The boxes are STRIPE shapes, which the router takes as drawn; a box of shape NONE is read
# as a path and extended by half its width at both ends.
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set boxes 0
set widened 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          set layer [$shape getTechLayer]
          set margin [guard $net $layer]
          odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
            [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] STRIPE
          if {$margin > 0} {
            incr widened
          }
        }
        incr boxes
      }
    }
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        odb::dbSBox_create $swire {*}$patch STRIPE
        incr boxes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held with $boxes special boxes, $widened widened for their rule's spacing, [elapsed] s"

# Route the nets of the change in detail
set drc_report $work/eco_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter [setting ECO_ROUTE_ITERATIONS] -verbose 1
puts "eco_route: detailed route done, [elapsed] s"

# Count the router's violations
if {![file exists $drc_report]} {
  fail "the router left no report $drc_report"
}
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set unrouted {}
dict for {name net} $listed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
puts "eco_route: [dict size $listed] nets routed, $violations router violations, [llength $unrouted] nets without wires"
if {$violations > 0 || [llength $unrouted] > 0} {
  fail "the route of the change is not clean: $violations violations in $drc_report, unrouted [join $unrouted {, }]"
}

# Check the antennas of the new wires
# Only the nets of the change have regular wires in this session, so the check sees them alone.
set antenna_report $work/eco_route_antennas.rpt
set antenna_nets [check_antennas -report_file $antenna_report]
puts "eco_route: $antenna_nets nets of the change with antenna violations"
if {$antenna_nets > 0} {
  fail "antenna violations on the new wires, see $antenna_report"
}

# Splice the new wires into the changed DEF
set routed_def $work/eco_route_routed.def
write_def $routed_def
exec python3 $helper splice --start $start_def --routed $routed_def --nets $nets_file --out $out_def \
  >@ stdout 2>@ stderr
puts "eco_route: DEF written to $out_def, [elapsed] s"

# Write the database in a session of its own
set writer [file join [file dirname [info script]] eco_route_write.tcl]
exec env ECO_WRITE_IN=$input ECO_WRITE_DEF=$out_def ECO_WRITE_DB=$out_db ECO_WRITE_NETS=$nets_file \
  ECO_WRITE_LEFS=[setting ECO_ROUTE_LEFS] openroad -no_init -exit -threads $threads $writer >@ stdout 2>@ stderr

# Read the database back and check that its DEF is the spliced one
set readback $work/eco_route_readback.def
exec openroad -no_init -exit -threads $threads << "read_db $out_db\nwrite_def $readback\n" >@ stdout 2>@ stderr
set handle [open $readback]
set readback_text [read $handle]
close $handle
set handle [open $out_def]
set out_text [read $handle]
close $handle
if {$readback_text ne $out_text} {
  fail "the DEF of $out_db differs from $out_def"
}
puts "eco_route: $out_db read back, its DEF is the spliced DEF to the byte"
puts "eco_route: done, [dict size $listed] nets routed, $violations violations, [elapsed] s in all"
