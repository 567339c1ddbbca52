# Hand-off SDC of one mode
# The project's SDC finds its port budget reference, the register nearest the mean clock
# arrival, with a helper of the sign-off installation. OpenSTA writes the constraints out with
# that register's clock pin named, so the chip team's copy needs no project file.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_sdc_view: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

# Both corners, so that the reference register suits both
define_corners slow fast
foreach library [setting VIEWS_LIBS_SLOW] {
  read_liberty -corner slow $library
}
foreach library [setting VIEWS_LIBS_FAST] {
  read_liberty -corner fast $library
}
read_db [setting VIEWS_DB]
read_spef -corner slow [setting VIEWS_SPEF]
read_spef -corner fast [setting VIEWS_SPEF]

set ::clock_tree_built 1
source [setting VIEWS_MODE_SDC]

# Report the mean clock arrival that the port budgets count from
foreach clock {clk reg_clk} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict for {corner seconds} $means {
    puts [format "write_sdc_view: %s mean arrival at %s %.1f ps over %d registers" \
      $clock $corner [expr {$seconds * 1e12}] [dict size $pins]]
  }
}

set out [setting VIEWS_SDC_OUT]
write_sdc -no_timestamp $out

# Refuse a copy that still leans on a project or tool file
set handle [open $out]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\M} $text] || [string first at_mean_arrival $text] >= 0} {
  puts "write_sdc_view: FAIL $out still sources a file"
  exit 1
}
set references [regexp -all -- {-reference_pin} $text]
if {$references == 0} {
  puts "write_sdc_view: FAIL $out has no port budget against a reference register"
  exit 1
}
puts "write_sdc_view: $out, $references port budgets against a reference register"
