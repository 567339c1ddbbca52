# Database of an ECO route

# A changed database gets the new wires of its changed nets from the spliced DEF and keeps
# everything else it holds, the access points, the dont_touch marks and the layers' resistance
# among them. A changed DEF is read whole with its LEFs, which give the layers no resistance:
# the extraction of such a database put 0 ohm on every via and 27% less resistance on net _00_
# of release 1.1 than the flow's database, so it is not for sign-off.

proc fail {message} {
  puts "eco_route_write: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Encode a net's DEF routing as its wire, the way the DEF reader does
proc encode_routing {net routing} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set words [regexp -all -inline {\S+} $routing]
  set type ROUTED
  set x ""
  set y ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      "+" - ";" {}
      ROUTED - FIXED - COVER - NOSHIELD - NEW {
        if {$word ne "NEW"} {
          set type $word
        }
        incr i
        set layer [$tech findLayer [lindex $words $i]]
        if {$layer eq "NULL"} {
          fail "unknown layer [lindex $words $i] in the routing of [$net getName]"
        }
        $encoder newPath $layer $type
      }
      TAPER {}
      "(" {
        set values {}
        while {[lindex $words [incr i]] ne ")"} {
          lappend values [lindex $words $i]
        }
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
      }
      RECT {
        $encoder addRect {*}[lrange $words [expr {$i + 2}] [expr {$i + 5}]]
        incr i 6
      }
      default {
        set via [$tech findVia $word]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $word]
          if {$via eq "NULL"} {
            fail "unknown via or word $word in the routing of [$net getName]"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

set input [setting ECO_WRITE_IN]
set out_def [setting ECO_WRITE_DEF]
set out_db [setting ECO_WRITE_DB]
set handle [open [setting ECO_WRITE_NETS]]
set names {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*([^#\s]\S*)} $line -> name]} {
    lappend names $name
  }
}
close $handle

if {[file extension $input] eq ".odb"} {
  read_db $input
  set block [ord::get_db_block]

  # Find the routing of each changed net in the spliced DEF and replace the net's wires
  set handle [open $out_def]
  set text [read $handle]
  close $handle
  set nets_start [string first "\nNETS " $text]
  set nets_end [string first "\nEND NETS" $text]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "net $name is not in $input"
    }
    set start [string first "\n    - $name " $text $nets_start]
    if {$start < 0 || $start > $nets_end} {
      fail "net $name is not in $out_def"
    }
    set end [string first "\n    - " $text [expr {$start + 1}]]
    if {$end < 0 || $end > $nets_end} {
      set end $nets_end
    }
    set entry [string range $text $start $end]
    if {[$net getNonDefaultRule] ne "NULL"} {
      fail "net $name has a non-default rule, which this writer does not encode"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[regexp {\s\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s.*$} $entry routing]} {
      encode_routing $net $routing
    }
  }
  puts "eco_route_write: wires of [llength $names] nets replaced in the database"
} else {
  foreach lef [setting ECO_WRITE_LEFS] {
    read_lef $lef
  }
  read_def $out_def
  puts "eco_route_write: the database from the DEF has no layer resistance, extract from a database input"
}
write_db $out_db
puts "eco_route_write: $out_db written"

# Check the antennas of the changed nets in the written database
set block [ord::get_db_block]
set antenna_nets 0
foreach name $names {
  if {[[$block findNet $name] getWire] ne "NULL" && [check_antennas -net $name] > 0} {
    incr antenna_nets
  }
}
puts "eco_route_write: $antenna_nets nets of the change with antenna violations in the database"
if {$antenna_nets > 0} {
  fail "antenna violations on the changed nets"
}
