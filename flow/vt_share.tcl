# Threshold voltage share

# Count logic cells by suffix, and stop over 35% SLVT by count

proc modinv_vt_share {} {
  set limit 35.0
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  if {$total == 0} {
    puts "Error: VT share: no logic cell found"
    exit 1
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "VT share: %d cells, LVT %d, RVT %d, SLVT %d (%.2f%% by count, limit %.0f%%)" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
  if {$share > $limit} {
    puts [format "Error: VT share: SLVT %.2f%% by count is over the limit of %.0f%%" $share $limit]
    exit 1
  }
}
modinv_vt_share
