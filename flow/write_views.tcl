# Hand-off views at one corner
# Each corner is written in an OpenROAD session of its own: with several corners loaded, the
# fast view took the slow corner's clock-to-output, which hides hold misses at the top.

proc fail {message} {
  puts "write_views: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Every Liberty group that opens with head, with its braces
proc groups {text head} {
  set found {}
  set start [string first $head $text]
  while {$start >= 0} {
    set depth 0
    set index [string first "\{" $text $start]
    while {$index >= 0} {
      set open [string first "\{" $text $index]
      set close [string first "\}" $text $index]
      if {$close < 0} {
        fail "unbalanced braces after $head"
      }
      if {$open >= 0 && $open < $close} {
        incr depth
        set index [expr {$open + 1}]
      } else {
        incr depth -1
        set index [expr {$close + 1}]
        if {$depth == 0} {
          break
        }
      }
    }
    lappend found [string range $text $start [expr {$index - 1}]]
    set start [string first $head $text $index]
  }
  return $found
}

# Timing arcs of a pin as {type related values}, the values of delay and constraint tables alone
proc pin_arcs {text pin} {
  set body [lindex [groups $text "pin(\"$pin\")"] 0]
  if {$body eq ""} {
    fail "no pin $pin in the timing model"
  }
  set arcs {}
  foreach timing [groups $body "timing()"] {
    if {![regexp {related_pin : "([^"]+)"} $timing -> related] ||
        ![regexp {timing_type : (\w+)} $timing -> type]} {
      fail "timing group of pin $pin without related_pin or timing_type"
    }
    set values {}
    foreach table {cell_rise cell_fall rise_constraint fall_constraint} {
      foreach group [groups $timing "$table\("] {
        foreach {-> row} [regexp -all -inline {values\("([^"]*)"\)} $group] {
          lappend values {*}[split [string map {" " ""} $row] ","]
        }
      }
    }
    lappend arcs [list $type $related $values]
  }
  return $arcs
}

set corner [setting VIEWS_CORNER]
set out [setting VIEWS_OUT]

# Refuse an SDC with driving cells or loads, which write_timing_model would count into every arc
set sdc [setting VIEWS_SDC]
set handle [open $sdc]
set text [read $handle]
close $handle
foreach command {set_driving_cell set_load} {
  if {[regexp -line "^\\s*$command\\M" $text]} {
    fail "$sdc has $command"
  }
}

read_db [setting VIEWS_DB]
foreach library [setting VIEWS_LIBS] {
  read_liberty $library
}
read_spef [setting VIEWS_SPEF]

# Functional mode with the built tree
set ::clock_tree_built 1
source $sdc

# Timing model, before calibration
set model [setting VIEWS_MODEL]
write_timing_model -library_name correlator_$corner -cell_name correlator $model
puts "write_views: $corner timing model $model"

# Check the model's numbers and arcs
set handle [open $model]
set text [read $handle]
close $handle
if {[regexp -nocase {[^\w](nan|inf)[^\w]} $text match]} {
  fail "$model holds '[string trim $match]'"
}
foreach type {rising_edge setup_rising hold_rising} {
  set counts($type) [regexp -all "timing_type : $type;" $text]
  if {$counts($type) == 0} {
    fail "$model has no $type arc"
  }
}
puts "write_views: $corner arcs: $counts(rising_edge) clock-to-output, $counts(setup_rising) setup, $counts(hold_rising) hold"

# Clock-to-output below one clk period, setup and hold on every postcard input
set period [format %g [get_property [get_clocks clk] period]]
set found 0
foreach arc [pin_arcs $text export_tvalid] {
  lassign $arc type related values
  if {$type ne "rising_edge" || $related ne "clk"} {
    continue
  }
  set found 1
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  if {$low <= 0 || $high >= $period} {
    fail "clk to export_tvalid spans $low to $high ps, outside 0 to $period ps"
  }
  puts "write_views: $corner clk to export_tvalid $low to $high ps"
}
if {!$found} {
  fail "no clk to export_tvalid arc in $model"
}
set postcards [get_ports {postcard0_* postcard1_*}]
foreach port $postcards {
  set name [get_full_name $port]
  set types {}
  foreach arc [pin_arcs $text $name] {
    lassign $arc type related values
    if {$related eq "clk"} {
      lappend types $type
    }
  }
  foreach type {setup_rising hold_rising} {
    if {$type ni $types} {
      fail "postcard input $name has no $type arc to clk"
    }
  }
}
puts "write_views: $corner setup and hold to clk on [llength $postcards] postcard inputs"

if {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT) eq "1"} {
  set abstract $out/correlator.lef
  write_abstract_lef -bloat_occupied_layers $abstract
  puts "write_views: abstract $abstract"

  # Check the abstract's layers and pins
  set handle [open $abstract]
  set text [read $handle]
  close $handle
  if {[regexp {LAYER\s+(M8|M9|V7|V8|V9|Pad)\s} $text -> layer]} {
    fail "$abstract has shapes on $layer, above M7"
  }
  set pins [regexp -all {\n  PIN } $text]
  set terms [llength [[ord::get_db_block] getBTerms]]
  if {$pins != $terms} {
    fail "$abstract has $pins pins for the block's $terms terminals"
  }
  puts "write_views: abstract has $pins pins and no layer above M7"
}
