# Endpoints under each timing exception

namespace eval exc {
  variable project [file normalize [file join [file dirname [info script]] .. ..]]
  variable tag exception_endpoints
  variable calls {}
  variable input_clocks {}
  variable sdc_files {}
  variable misses 0
  # Path exceptions are held back while the SDC is read; the others take effect as they are read.
  variable held {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
  variable passed {set_case_analysis set_disable_timing}
  # Options of each command: flags, then options that take a value.
  variable flags
  variable valued
  array set flags {
    set_false_path {-setup -hold -rise -fall -reset_path}
    set_multicycle_path {-setup -hold -rise -fall -start -end -reset_path}
    set_max_delay {-rise -fall -ignore_clock_latency -reset_path -probe}
    set_min_delay {-rise -fall -ignore_clock_latency -reset_path -probe}
    set_clock_groups {-logically_exclusive -physically_exclusive -asynchronous -allow_paths}
    set_case_analysis {}
    set_disable_timing {}
  }
  set through {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
  array set valued [list \
    set_false_path [concat $through -comment] \
    set_multicycle_path [concat $through -comment] \
    set_max_delay [concat $through -comment] \
    set_min_delay [concat $through -comment] \
    set_clock_groups {-name -group -comment} \
    set_case_analysis {} \
    set_disable_timing {-from -to}]
}

proc exc::say {text} {
  variable tag
  puts "$tag: $text"
}

proc exc::fail {text} {
  variable misses
  say "FAIL $text"
  incr misses
}

proc exc::setting {name default} {
  if {![info exists ::env($name)]} {
    return $default
  }
  if {[string trim $::env($name)] eq ""} {
    error "$name is set but empty"
  }
  return $::env($name)
}

proc exc::name {object} {
  return [get_full_name $object]
}

# Record a call, with the SDC line that made it
proc exc::record {command real args} {
  variable calls
  variable held
  variable sdc_files
  set site ""
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] in $sdc_files} {
      set site [file normalize [dict get $frame file]]:[dict get $frame line]
      break
    }
  }
  lappend calls [list $command $site $real $args]
  if {$command ni $held} {
    set call [linsert $args 0 $real]
    return [uplevel 1 $call]
  }
  return ""
}

# Note the clock of each input delay, for the fanout cross-check
proc exc::input_delay {real args} {
  variable input_clocks
  set clock ""
  set objects {}
  for {set at 0} {$at < [llength $args]} {incr at} {
    set word [lindex $args $at]
    if {$word in {-clock -reference_pin -clock_fall -level_sensitive -rise -fall -max -min -add_delay -network_latency_included -source_latency_included}} {
      if {$word in {-clock -reference_pin}} {
        incr at
        if {$word eq "-clock"} {
          set clock [lindex $args $at]
        }
      }
    } elseif {[string is double -strict $word]} {
      continue
    } else {
      set objects $word
    }
  }
  if {$clock ne ""} {
    set clock_name [expr {[string match *_p_Clock $clock] ? [get_name $clock] : $clock}]
    foreach port [get_ports -quiet $objects] {
      dict set input_clocks $clock_name [name $port] $port
    }
  }
  set call [linsert $args 0 $real]
  return [uplevel 1 $call]
}

proc exc::wrap {command handler} {
  set origin [namespace origin ::$command]
  set real ::exc::real_$command
  rename ::$command {}
  if {$origin ne "::$command"} {
    # The global name is an import of the STA command: call the STA command itself
    interp alias {} $real {} $origin
  } else {
    rename $origin $real
  }
  interp alias {} ::$command {} {*}$handler $real
}

# The command text at an SDC line, continuation lines joined
proc exc::text_at {site} {
  set number [lindex [split $site :] end]
  set file [join [lrange [split $site :] 0 end-1] :]
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set text ""
  for {set at [expr {$number - 1}]} {$at < [llength $lines]} {incr at} {
    set line [lindex $lines $at]
    if {[string index $line end] eq "\\"} {
      append text [string range $line 0 end-1] " "
      continue
    }
    append text $line
    if {[info complete $text]} {
      break
    }
    append text " "
  }
  return [string trim [regsub -all {\s+} $text " "]]
}

# The exception command lines of an SDC file, as file:line
proc exc::exception_lines {file} {
  variable held
  variable passed
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set text ""
  set start 0
  for {set at 0} {$at < [llength $lines]} {incr at} {
    set line [lindex $lines $at]
    if {$text eq ""} {
      set start [expr {$at + 1}]
    }
    if {[string index $line end] eq "\\"} {
      append text [string range $line 0 end-1] " "
      continue
    }
    append text $line
    if {![info complete $text]} {
      append text "\n"
      continue
    }
    set word [lindex [regexp -inline {^\s*([A-Za-z_:]+)} $text] 1]
    if {[string trimleft $word :] in [concat $held $passed]} {
      lappend found [file normalize $file]:$start
    }
    set text ""
  }
  return $found
}

# The object queries written in a command text, each as its text between the brackets
proc exc::queries {text} {
  set found {}
  foreach {whole type} [regexp -all -indices -inline {\[\s*get_(ports|pins|cells|clocks|nets|lib_cells)\s} $text] {
    set first [lindex $whole 0]
    set depth 0
    for {set at $first} {$at < [string length $text]} {incr at} {
      set char [string index $text $at]
      if {$char eq "\["} {
        incr depth
      } elseif {$char eq "\]"} {
        incr depth -1
        if {$depth == 0} {
          break
        }
      }
    }
    if {$depth != 0} {
      error "unbalanced brackets"
    }
    lappend found [string trim [string range $text [expr {$first + 1}] [expr {$at - 1}]]]
  }
  return $found
}

# Check each object query written in the text: every name in it must match an object
proc exc::check_queries {prefix site text} {
  if {[catch {queries $text} found]} {
    fail "$prefix [place $site]: cannot parse the object queries: $found"
    return 0
  }
  set ok 1
  foreach inner $found {
    set query [lindex [split $inner] 0]
    set body [string range $inner [string length $query] end]
    if {[string first "\[" $body] >= 0 || [string first "\$" $body] >= 0 || ![string is list $body]} {
      # A nested query or a variable: check what the whole query returns
      if {[catch {uplevel #0 $inner} objects] || [llength $objects] == 0} {
        fail "$prefix [place $site]: \[$inner\] resolves to no object"
        set ok 0
      }
      continue
    }
    set options {}
    set names {}
    foreach word [concat {*}$body] {
      if {[string match -* $word]} {
        lappend options $word
      } else {
        lappend names $word
      }
    }
    if {[llength [lsearch -all -inline -not -exact $options -hierarchical]] > 0} {
      if {[catch {uplevel #0 $inner} objects] || [llength $objects] == 0} {
        fail "$prefix [place $site]: \[$inner\] resolves to no object"
        set ok 0
      }
      continue
    }
    if {[llength $names] == 0} {
      fail "$prefix [place $site]: \[$inner\] names nothing"
      set ok 0
    }
    foreach one $names {
      if {[catch {uplevel #0 [list $query -quiet {*}$options $one]} objects] || [llength $objects] == 0} {
        fail "$prefix [place $site]: '$one' of \[$inner\] resolves to no object"
        set ok 0
      }
    }
  }
  return $ok
}

proc exc::place {site} {
  variable project
  if {[string first $project/ $site] == 0} {
    return [string range $site [expr {[string length $project] + 1}] end]
  }
  return $site
}

# Split a call's arguments: flags, valued options (in order) and positional words
proc exc::parse {command arguments} {
  variable flags
  variable valued
  set given {}
  set options {}
  set words {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in $flags($command)} {
      lappend given $word
    } elseif {$word in $valued($command)} {
      if {$at + 1 >= [llength $arguments]} {
        error "$word has no value"
      }
      lappend options $word [lindex $arguments [incr at]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "unknown option $word"
    } else {
      lappend words $word
    }
  }
  switch $command {
    set_max_delay - set_min_delay {
      if {[llength $words] != 1 || ![string is double -strict [lindex $words 0]]} {
        error "needs one delay value, got '$words'"
      }
    }
    set_multicycle_path {
      if {[llength $words] != 1 || ![string is integer -strict [lindex $words 0]]} {
        error "needs one cycle count, got '$words'"
      }
    }
    set_false_path {
      if {[llength $words]} {
        error "unexpected words '$words'"
      }
    }
    set_clock_groups {
      if {[llength $words]} {
        error "unexpected words '$words'"
      }
      if {[llength [lsearch -all -exact $options -group]] == 0} {
        error "has no -group"
      }
    }
    set_case_analysis {
      if {[llength $words] != 2 || [lindex $words 0] ni {0 1 zero one rise rising fall falling}} {
        error "needs a value and objects, got '$words'"
      }
    }
    set_disable_timing {
      if {[llength $words] != 1} {
        error "needs one list of objects, got '$words'"
      }
    }
  }
  if {$command in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
    if {[llength [lsearch -all -regexp $options {^-(rise_|fall_)?(from|to|through)$}]] == 0} {
      error "names no -from, -to or -through, so it covers every path"
    }
  }
  return [list $given $options $words]
}

# Resolve a list of timing objects or names; every item must resolve
proc exc::resolve {objects what} {
  set resolved {}
  if {[llength $objects] == 0} {
    error "$what resolves to no object"
  }
  foreach item $objects {
    if {[regexp {_p_(Clock|Pin|Port|Instance|Net|LibertyCell)$} $item]} {
      lappend resolved $item
      continue
    }
    set found {}
    foreach query {get_clocks get_ports get_pins get_cells get_nets} {
      set found [$query -quiet $item]
      if {[llength $found]} {
        break
      }
    }
    if {[llength $found] == 0} {
      error "$what: '$item' resolves to no object"
    }
    lappend resolved {*}$found
  }
  return $resolved
}

proc exc::kind {object} {
  if {[regexp {_p_(Clock|Pin|Port|Instance|Net|LibertyCell)$} $object -> type]} {
    return $type
  }
  return unknown
}

proc exc::describe {objects} {
  set parts {}
  foreach object $objects {
    set type [string tolower [kind $object]]
    lappend parts "$type [name $object]"
  }
  if {[llength $parts] > 4} {
    return "[join [lrange $parts 0 3] {, }] and [expr {[llength $parts] - 4}] more"
  }
  return [join $parts ", "]
}

# Timing endpoints: the distinct pins at which find_timing_paths ends its paths
proc exc::ends {side filter} {
  set pins {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
    dict set pins [name [$end pin]] [$end pin]
  }
  return $pins
}

# What sort of endpoint a pin is
proc exc::sort_of {pin} {
  if {[$pin is_top_level_port]} {
    return [expr {[get_property $pin direction] eq "input" ? "input port" : "output port"}]
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    return "SRAM pin"
  }
  if {[get_property $cell is_clock_gate]} {
    return "clock-gate enable"
  }
  if {[dict exists $::exc::registers [name $cell]]} {
    return "register data pin"
  }
  return "other pin"
}

# Group endpoint names by register: bit indices and the netlist's cell suffix dropped
proc exc::group_of {label} {
  set pin [lindex [split $label /] end]
  set cell [join [lrange [split $label /] 0 end-1] /]
  regsub {\$_[A-Za-z0-9_]+_$} $cell {} cell
  regsub -all {\[[0-9]+\]} $cell {[*]} cell
  regsub -all {_[0-9]+_} $cell {_*_} cell
  if {$cell eq ""} {
    regsub -all {\[[0-9]+\]} $pin {[*]} pin
    return "port $pin"
  }
  return "$cell/$pin"
}

proc exc::summary {prefix pins} {
  set sorts {}
  set groups {}
  dict for {label pin} $pins {
    dict incr sorts [sort_of $pin]
    dict incr groups [group_of $label]
  }
  set words {}
  foreach sort {"register data pin" "SRAM pin" "clock-gate enable" "output port" "input port" "other pin"} {
    if {[dict exists $sorts $sort]} {
      set count [dict get $sorts $sort]
      lappend words "$count [expr {$count == 1 ? $sort : "${sort}s"}]"
    }
  }
  set count [dict size $pins]
  say "$prefix $count [expr {$count == 1 ? "endpoint" : "endpoints"}]: [expr {[llength $words] ? [join $words {, }] : "none"}]"
  set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $groups]]
  set shown 0
  foreach {group count} $ranked {
    if {[incr shown] > 12} {
      say "$prefix   and [expr {[dict size $groups] - 12}] more groups"
      break
    }
    say "$prefix   $count at $group"
  }
  set names [lsort -dictionary [dict keys $pins]]
  set picks [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend picks [lindex $names end]
  }
  if {[llength $picks]} {
    say "$prefix examples: [join $picks {, }]"
  }
}

# Structural cross-check: pins that the -from objects reach, within the -to objects and the
# -through objects' fanout, among every endpoint of the same side
proc exc::starts_of {objects} {
  variable input_clocks
  set starts {}
  foreach object $objects {
    switch [kind $object] {
      Clock {
        set clock [get_name $object]
        lappend starts {*}[all_registers -clock $object -output_pins]
        if {[dict exists $input_clocks $clock]} {
          lappend starts {*}[dict values [dict get $input_clocks $clock]]
        }
      }
      Instance {
        lappend starts {*}[get_pins -quiet -of_objects $object -filter "direction == output"]
      }
      default {
        lappend starts $object
      }
    }
  }
  return $starts
}

proc exc::reach {starts} {
  set reached {}
  if {[llength $starts]} {
    foreach pin [get_fanout -from $starts -flat -trace_arcs timing] {
      dict set reached [name $pin] 1
    }
  }
  return $reached
}

proc exc::cross_check {side options} {
  variable every
  set candidates [dict get $every $side]
  set steps {}
  foreach {option objects} $options {
    set type [regsub {^-(rise_|fall_)} $option -]
    if {$type eq "-from"} {
      set reached [reach [starts_of $objects]]
      set candidates [dict filter $candidates script {label pin} { dict exists $reached $label }]
      lappend steps "reached from [describe $objects]"
    } elseif {$type eq "-through"} {
      set reached [reach $objects]
      set candidates [dict filter $candidates script {label pin} { dict exists $reached $label }]
      lappend steps "reached through [describe $objects]"
    } else {
      set targets {}
      foreach object $objects {
        if {[kind $object] eq "Clock"} {
          set targets [dict merge $targets [ends $side [list -to $object]]]
        } elseif {[kind $object] eq "Instance"} {
          foreach pin [get_pins -quiet -of_objects $object] { dict set targets [name $pin] $pin }
        } else {
          dict set targets [name $object] $object
        }
      }
      set candidates [dict filter $candidates script {label pin} { dict exists $targets $label }]
      lappend steps "captured at [describe $objects]"
    }
  }
  return [list $candidates [join $steps "; "]]
}

proc exc::main {} {
  variable project
  variable calls
  variable held
  variable passed
  variable sdc_files
  variable every
  variable misses

  set mode [setting EXCEPTION_MODE func]
  set database [setting EXCEPTION_DB $project/build/final/correlator.odb]
  set lib_dir [setting EXCEPTION_LIB_DIR $project/build/platform/asap7/lib/NLDM]
  set macro_lib [setting EXCEPTION_MACRO_LIB $project/build/platform/macros/fakeregfile_128x64.lib]
  set spef [setting EXCEPTION_SPEF $project/build/final/correlator.spef]
  set sdc_files [lmap file [setting EXCEPTION_SDC $project/constraints/$mode.sdc] { file normalize $file }]

  # Inputs: the layout, the 15 SS standard-cell Liberty files, the SRAM's, the SPEF and the SDC
  set libraries {}
  foreach vt {LVT RVT SLVT} {
    lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  set missing 0
  foreach file [concat [list $database $macro_lib $spef] $libraries $sdc_files] {
    if {![file isfile $file]} {
      fail "missing file $file"
      incr missing
    }
  }
  if {$missing} {
    return 1
  }
  say "$mode: layout $database"
  if {![catch {exec sha256sum $database} digest]} {
    say "$mode: layout sha256 [lindex $digest 0]"
  }
  read_db $database
  foreach library $libraries {
    read_liberty $library
  }
  read_liberty $macro_lib
  say "$mode: [llength $libraries] SS standard-cell Liberty files and $macro_lib"
  read_spef $spef
  say "$mode: parasitics $spef"

  # Read the SDC with the path exceptions held back
  # The port budgets in the SDC follow the built tree, so the flag is set first.
  set ::clock_tree_built 1
  foreach command [concat $held $passed] {
    wrap $command [list ::exc::record $command]
  }
  wrap set_input_delay ::exc::input_delay
  foreach sdc $sdc_files {
    say "$mode: reading [place $sdc]"
    if {[catch {uplevel #0 [list source $sdc]} message]} {
      fail "$mode: [place $sdc] does not read: $message"
      return 1
    }
  }
  set_propagated_clock [all_clocks]

  # Every exception line of the SDC text must have been read, and every call placed on a line
  set expected {}
  foreach sdc $sdc_files {
    lappend expected {*}[exception_lines $sdc]
  }
  set sites [lmap call $calls { lindex $call 1 }]
  foreach site $expected {
    if {$site ni $sites} {
      fail "$mode: [place $site]: an exception line that was not read"
    }
  }
  foreach call $calls {
    if {[lindex $call 1] eq ""} {
      fail "$mode: [lindex $call 0] [lindex $call 3] was called from no SDC line"
    }
  }
  if {$misses} {
    return 1
  }
  set paths [llength [lsearch -all -inline -regexp $calls {^set_(false_path|multicycle_path|max_delay|min_delay|clock_groups) }]]
  say "$mode: [llength $calls] exception commands: $paths path exceptions, [expr {[llength $calls] - $paths}] case analysis or disabled arcs"
  if {[llength $calls] == 0} {
    say "$mode: the SDC has no exception"
  }

  # Registers and SRAMs, and every endpoint of each side for the cross-check
  variable registers {}
  foreach cell [all_registers -cells] {
    dict set registers [name $cell] 1
  }
  set every [dict create max [ends max {}] min [ends min {}]]
  # A register whose clock pin sees no rising edge has no check, so no exception can cover it
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set rise [get_property $pin arrival_max_rise]
    if {![string is double -strict $rise] || abs($rise) > 1e6} {
      lappend unclocked [name $pin]
    }
  }
  say "$mode: [llength $unclocked] of [llength [all_registers -clock_pins]] register clock pins see no rising clock edge in this mode"
  if {[llength $unclocked]} {
    say "$mode:   for example [join [lrange [lsort -dictionary $unclocked] 0 2] {, }]"
  }
  say "$mode: [dict size [dict get $every max]] setup and [dict size [dict get $every min]] hold endpoints with no path exception in force"

  # Each exception in SDC order
  set index 0
  set total 0
  set endpoints_by_call {}
  set broken {}
  foreach call $calls {
    lassign $call command site real arguments
    incr index
    set prefix "$mode: \[$index\]"
    # Until it is counted, the exception is taken as broken and is not handed to the timer
    dict set broken $index 1
    set text [text_at $site]
    say "$prefix [place $site]: $text"
    if {![check_queries $prefix $site $text]} {
      continue
    }
    if {[catch {parse $command $arguments} parsed]} {
      fail "$prefix [place $site]: cannot parse: $parsed"
      continue
    }
    lassign $parsed given options words
    set resolved {}
    set bad 0
    foreach {option objects} $options {
      if {$option in {-comment -name} || $command eq "set_disable_timing"} {
        continue
      }
      if {[catch {resolve $objects $option} found]} {
        fail "$prefix [place $site]: $found"
        set bad 1
        continue
      }
      lappend resolved $option $found
    }
    if {$bad} {
      continue
    }

    if {$command in {set_case_analysis set_disable_timing}} {
      # A constant or a disabled arc changes no path by name: count the endpoints behind it
      set objects [lindex $words end]
      if {[catch {resolve $objects objects} found]} {
        fail "$prefix [place $site]: $found"
        continue
      }
      if {$command eq "set_case_analysis"} {
        unset_case_analysis $found
        set reached [get_fanout -from $found -flat -trace_arcs timing]
        set pins {}
        foreach pin $reached {
          if {[$pin is_top_level_port]} {
            if {[get_property $pin direction] ne "input"} { dict set pins [name $pin] $pin }
            continue
          }
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set cell [get_cells -of_objects $pin]
          if {[dict exists $registers [name $cell]] || [get_property $cell is_clock_gate]} {
            dict set pins [name $pin] $pin
          }
        }
        set free_max [dict size [ends max {}]]
        set replay [linsert $arguments 0 $real]
        uplevel #0 $replay
        set held_max [dict size [dict get $every max]]
        say "$prefix method: fanout of [describe $found] with the constant lifted (get_fanout -flat), kept at register, clock-gate and SRAM inputs and output ports; then setup endpoints counted with and without it"
        summary $prefix $pins
        say "$prefix with the constant, $held_max setup endpoints are timed; without it, $free_max"
        if {[dict size $pins] == 0} {
          fail "$prefix [place $site]: the constant reaches no endpoint"
        }
      } else {
        fail "$prefix [place $site]: this check does not count the endpoints behind a disabled arc"
        continue
      }
      dict set endpoints_by_call $index {}
      dict unset broken $index
      continue
    }

    # Path exceptions: the paths that match its -from, -to and -through, on the sides it sets
    if {$command eq "set_clock_groups"} {
      set groups [lmap {option objects} $resolved { if {$option ne "-group"} continue; set objects }]
      if {[llength $groups] == 1} {
        lappend groups [lmap clock [all_clocks] { if {$clock in [lindex $groups 0]} continue; set clock }]
      }
      set filters {}
      foreach one $groups {
        foreach other $groups {
          if {$one ne $other} {
            lappend filters [list -from $one -to $other]
          }
        }
      }
      set sides {max min}
    } else {
      set filters [list $resolved]
      if {$command eq "set_max_delay"} {
        set sides max
      } elseif {$command eq "set_min_delay"} {
        set sides min
      } elseif {"-setup" in $given && "-hold" ni $given} {
        set sides max
      } elseif {"-hold" in $given && "-setup" ni $given} {
        set sides min
      } else {
        set sides {max min}
      }
    }
    set pins {}
    set crossed {}
    set how ""
    foreach filter $filters {
      foreach side $sides {
        if {[catch {ends $side $filter} found]} {
          fail "$prefix [place $site]: find_timing_paths failed: $found"
          set bad 1
          break
        }
        set pins [dict merge $pins $found]
        lassign [cross_check $side $filter] structural how
        set crossed [dict merge $crossed $structural]
      }
    }
    if {$bad} {
      continue
    }
    set words_of {max setup min hold}
    set side_words [join [lmap side $sides { dict get $words_of $side }] " and "]
    say "$prefix method: find_timing_paths -path_delay [join $sides /] with [describe_filter $filters], every endpoint (-endpoint_path_count 1), distinct pins, $side_words"
    summary $prefix $pins
    set only_timed [lsort [lmap label [dict keys $pins] { if {[dict exists $crossed $label]} continue; set label }]]
    set only_traced [lsort [lmap label [dict keys $crossed] { if {[dict exists $pins $label]} continue; set label }]]
    if {[llength $only_timed] == 0 && [llength $only_traced] == 0} {
      say "$prefix cross-check: fanout tracing ($how) finds the same [dict size $crossed]"
    } else {
      fail "$prefix [place $site]: fanout tracing ($how) finds [dict size $crossed] endpoints, the timer [dict size $pins]: only timed [lrange $only_timed 0 4], only traced [lrange $only_traced 0 4]"
    }
    if {[dict size $pins] == 0} {
      fail "$prefix [place $site]: the exception matches no path"
    }
    incr total [dict size $pins]
    dict set endpoints_by_call $index [dict keys $pins]
    dict unset broken $index
  }

  # The held exceptions must be accepted by the timer
  set index 0
  foreach call $calls {
    lassign $call command site real arguments
    if {[dict exists $broken [incr index]]} {
      continue
    }
    # The timer reads each caller's command as a list, so the call is made from a plain list
    set replay [linsert $arguments 0 $real]
    if {$command in $held && [catch {uplevel #0 $replay} message]} {
      fail "$mode: [place $site]: the timer refuses the exception: $message"
    }
  }

  set distinct {}
  dict for {index labels} $endpoints_by_call {
    foreach label $labels { dict set distinct $label 1 }
  }
  say "$mode: $paths path exceptions cover $total endpoints, counted once for each exception ([dict size $distinct] distinct pins)"
  if {$misses} {
    say "$mode: FAIL, $misses misses"
    return 1
  }
  say "$mode: pass"
  return 0
}

proc exc::describe_filter {filters} {
  set parts {}
  foreach filter $filters {
    set words {}
    foreach {option objects} $filter {
      lappend words "$option [describe $objects]"
    }
    lappend parts [join $words " "]
  }
  return [join $parts "; "]
}

if {[catch {exc::main} status]} {
  exc::say "FAIL $status"
  exit 1
}
exit $status
