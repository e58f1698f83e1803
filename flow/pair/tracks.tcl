# Routing tracks

# These are the platform's tracks, except that M6 starts at 0.048 um, not
# 0.016. The south margin of 4.32 um moves the ring pins of the macros by half
# an M6 pitch, and this keeps them on track.
make_tracks Pad -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.048 -y_pitch 0.064
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048

# Give the M5 pins of the macros a grid of their own where they are off the
# platform's grid, or the router finds no access to them. The west margin of
# 5.6 um is no multiple of the M5 pitch. The macro width of 117.6 um is, so
# both macros share one offset and one added grid.
set macro_width [[[ord::get_db] findMaster modinv] getWidth]
set west_x [ord::microns_to_dbu $::env(PAIR_WEST_MARGIN)]
set first [ord::microns_to_dbu 0.012]
set pitch [ord::microns_to_dbu 0.048]
set offsets {}
foreach origin [list $west_x [expr {$west_x + $macro_width}]] {
  set offset [expr {($origin + $first) % $pitch}]
  if {$offset != $first && $offset ni $offsets} {
    lappend offsets $offset
    make_tracks M5 -x_offset [ord::dbu_to_microns $offset] -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  }
}
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036

foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}

make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
