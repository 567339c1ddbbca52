# Power grid on M1, M6 and M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap sizes
# Widths come from the width tables of M6 and M7 (0.032 0.16 0.288 0.416 0.544). A strap of
# width w blocks the tracks within w/2 + 0.072 + 0.016 um of its centre, the wide-metal spacing
# plus half a minimum wire. M7 (pitch 0.064): a 0.544 strap blocks 11 tracks, so a VDD and VSS
# pair every 5.76 um (90 tracks) takes 22/90 = 24.4% of M7. M6 (pitch 0.064): a 0.16 strap
# blocks 5 tracks. Over the logic two pairs every 8.64 um (135 tracks) take 20/135 = 14.8%, and
# over an SRAM a pair every 3.84 um (60 tracks) takes 10/60 = 16.7%.
set m7_width 0.544
set m7_pitch 5.76
set m6_width 0.160
set m6_period 8.64
set sram_pitch 3.84

# Find the M6 straps over the logic
# Each strap lies on an M6 track and over a rail of its own net, so that no rail runs under a
# strap of the other net. Rows (0.27 um) and M6 tracks (0.064 um) meet every 32 rows, 8.64 um,
# and within that period the rails of rows 2 and 20 (VSS) and 11 and 29 (VDD) lie within 4 nm
# of a track.
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_y [lindex [$row getOrigin] 1]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
set track_y [lindex [$tracks getGridY] 0]
set track_pitch [expr {[lindex [$tracks getGridY] 1] - $track_y}]
set m6_offsets {}
foreach {target net} {2 VSS 11 VDD 20 VSS 29 VDD} {
  set best {}
  foreach rail [list [expr {$target - 2}] $target [expr {$target + 2}]] {
    set y [expr {$row_y + $rail * $row_height}]
    set track [expr {$track_y + round(double($y - $track_y) / $track_pitch) * $track_pitch}]
    set miss [expr {abs($track - $y)}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $track $miss $rail]
    }
  }
  lassign $best track miss rail
  if {$miss > 4} {
    utl::error FLW 940 "pdn: no M6 track within 4 nm of a $net rail near row $target"
  }
  lappend m6_offsets $net [expr {($track - [$core yMin]) / double($dbu)}]
  puts [format "pdn: M6 %s strap over row %d, %.3f um, %d nm off its rail" $net $rail [expr {$track / double($dbu)}] $miss]
}

# Core grid
# The M7 straps run over the whole height to the die edge, where their ends are the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
foreach {net offset} $m6_offsets {
  add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_period -offset $offset -nets $net
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -offset 1.44 -snap_to_grid -extend_to_boundary

# Stack the rails up to M7
# Cuts on V6 stand 0.08 um apart, so they keep the 45 nm spacing of V6. V2 to V5 split into
# single cuts on every other M3 and M5 track. On every track (0.036 and 0.048 um), the M3 pads
# stood 18 nm apart and the V4 cuts 24 nm, against the deck's 25 and 33 nm (M3.S.2, M3.S.6,
# M5.S.1, V4.S.1-2-3 and M5.AUX.3 at every stack of run 03).
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch {0.08 0.08} -split_cuts {M3 0.072 M5 0.096}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Declare M1 to M6 so pdngen takes the rails under the M6 straps as served. It finds no via
# for a rail along a strap (PDN-0110), and pdn_finish.tcl stacks those rails at each M7 strap.
add_pdn_connect -grid core -layers {M1 M6}

# SRAM grid
# M6 straps lie over every fifth VSS and VDD stripe of the SRAM's M4, VSS first, and drop to
# it by via stacks. The macro placement puts those stripes on M6 tracks.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M6 -width $m6_width -pitch $sram_pitch \
  -spacing [expr {$sram_pitch / 2 - $m6_width}] -offset 0.048 -starts_with GROUND
add_pdn_connect -grid sram -layers {M4 M6} -split_cuts {M5 0.096}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
