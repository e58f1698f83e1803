# Synthesis size report

set block [ord::get_db_block]
set logic_cells 0
set buffers 0
set flops 0
set cell_area 0
set macro_area 0
set scan_growth 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(BUF|HB|TIE)} $name]} {
    incr buffers
    continue
  }
  incr logic_cells
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    incr flops
    set scan [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    set scan_growth [expr {$scan_growth + ([$scan getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
  }
}
puts [format "Synthesis: %d logic cells (%d buffers and ties aside, cap 99000), %d flops" $logic_cells $buffers $flops]
puts [format "Synthesis: cell area %.1f um2, scan swap adds %.1f um2, macros %.1f um2" \
  $cell_area $scan_growth $macro_area]

# outline at 52%
# The core is inset by 1.08 um on each side. The width is a whole number of
# M9 pitches (5.6 um), the height a whole number of 2.16 um (8 rows and 27
# M8 tracks) that gives 52%, and the pair nearest 1.25 is taken. Taps are
# left out here, they add about 0.3%.
set keepout [expr {$::env(KEEPOUT_SIZE) * $::env(KEEPOUT_SIZE)}]
set needed [expr {$cell_area + $scan_growth + $macro_area}]
set core_area [expr {$needed / 0.52 + $keepout}]
set best ""
set best_error 1e9
for {set pitches 10} {$pitches < 40} {incr pitches} {
  set width [expr {5.6 * $pitches}]
  set height [expr {2.16 * round(($core_area / ($width - 2.16) + 2.16) / 2.16)}]
  set error [expr {abs($height / $width - 1.25)}]
  if {$error < $best_error} {
    set best_error $error
    set utilization [expr {100.0 * $needed / (($width - 2.16) * ($height - 2.16) - $keepout)}]
    set best [format "%.1f x %.2f um (%.1f%%, height %.3f of the width)" \
      $width $height $utilization [expr {$height / $width}]]
  }
}
puts "Synthesis: outline at 52% is $best"
