# Pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# ring pins
# Each east pin takes the height and layer of its west partner, so abutted
# instances join without routing. The pairs stand 10 M6 tracks (0.64 um)
# apart, centred between 25 and 125 um, on the track grid of 0.064 um from
# 0.016 um.
set ring_pairs {}
foreach ring {res job} {
  lappend ring_pairs ${ring}_in_credit ${ring}_out_credit
  lappend ring_pairs ${ring}_in_valid ${ring}_out_valid
  for {set bit 0} {$bit < 72} {incr bit} {
    lappend ring_pairs "${ring}_in_flit\[$bit\]" "${ring}_out_flit\[$bit\]"
  }
}
set ring_pitch 0.64
set ring_span [expr {([llength $ring_pairs] / 2 - 1) * $ring_pitch}]
set ring_start [expr {0.016 + 0.064 * round((75.0 - $ring_span / 2 - 0.016) / 0.064)}]
if {$ring_start < 25.0 || $ring_start + $ring_span > 125.0} {
  error "ring pins do not fit between 25 and 125 um"
}

set y $ring_start
foreach {west east} $ring_pairs {
  place_pin -pin_name $west -layer M6 -location [list 0.2 $y] -pin_size {0.4 0.032} -force_to_die_boundary
  place_pin -pin_name $east -layer M6 -location [list [expr {$die_width - 0.2}] $y] -pin_size {0.4 0.032} -force_to_die_boundary
  set y [expr {$y + $ring_pitch}]
}

# south pins
# AXI4-Lite sits in the west part of the edge, under the AXI slave and the
# register file. The clocks and resets are placed at the middle and the test
# pins east of them, all on M5 tracks (0.048 um from 0.012) and clear of the
# keep-out by 3 um.
set port_names {}
foreach bterm [$block getBTerms] {
  lappend port_names [$bterm getName]
}
set axi_pins {}
foreach pattern {axi_aw* axi_w* axi_b* axi_ar* axi_r*} {
  lappend axi_pins {*}[lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
}
set test_pins {scan_en test_mode}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle_pins {fabric_rst_n fabric_clk core_clk core_rst_n}

set south_pitch 0.384
set south_first 2.0
set south_last [expr {$die_width - $::env(KEEPOUT_SIZE) - 3.0}]
set middle_first [expr {$die_width / 2 - 1.5 * 2 * $south_pitch}]

# Move a point east to the next M5 track.
proc south_track {x} {
  return [expr {0.012 + 0.048 * ceil(($x - 0.012) / 0.048)}]
}

# AXI4-Lite from the west end
set x [south_track $south_first]
foreach pin $axi_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.2] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}
if {$x > $middle_first} {
  error "AXI pins run into the middle of the south edge"
}

# clocks, resets and test pins from the middle
set x [south_track $middle_first]
foreach pin [concat $middle_pins $test_pins] {
  place_pin -pin_name $pin -layer M5 -location [list $x 0.2] -pin_size {0.024 0.4} -force_to_die_boundary
  set x [expr {$x + 2 * $south_pitch}]
}
if {$x > $south_last} {
  error "south pins run into the keep-out margin"
}

# Stop on any port that is still unplaced, to keep the north edge empty.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "port [$bterm getName] has no place"
  }
}
