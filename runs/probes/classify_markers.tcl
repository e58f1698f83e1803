# Probe: sort the markers of drt::check_drc on a routed database
# A marker that names one net and whose box that net's own metal covers
# (wires, patches and via pads, read from the database) is a gap that the
# checker saw and the database does not have; the rest are counted apart.
# Cell pins are not read. Environment: DB, FOUND (the checker's reports),
# FLOW_DIR. Written for the record "Hold ECO trial".
source $::env(FLOW_DIR)/eco_wires.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set text ""
foreach f $::env(FOUND) { set h [open $f]; append text [read $h]; close $h }
set markers {}
foreach v [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
  regsub {\nchecked \d+ boxes\n} $v "\n" v
  dict set markers [string trim $v] 1
}
proc net_boxes {net lname} {
  set out {}
  foreach s [wire_shapes [$net getWire]] {
    if {[llength $s] == 7} {
      lassign $s via x1 y1 x2 y2 px py
      foreach b [$via getBoxes] {
        if {[$b getTechLayer] ne "NULL" && [[$b getTechLayer] getName] eq $lname} {
          lappend out [list [expr {$px + [$b xMin]}] [expr {$py + [$b yMin]}] [expr {$px + [$b xMax]}] [expr {$py + [$b yMax]}]]
        }
      }
    } elseif {[[lindex $s 0] getName] eq $lname} {
      lappend out [lrange $s 1 4]
    }
  }
  return $out
}
proc covered {boxes x y} {
  foreach b $boxes {
    lassign $b x1 y1 x2 y2
    if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} { return 1 }
  }
  return 0
}
set tally {}
set cache {}
foreach m [dict keys $markers] {
  set lines [split $m \n]
  set type [string trim [lindex $lines 0]]
  regexp {srcs:(.*)$} [lindex $lines 1] -> srcs
  set nets {}
  foreach s [split [string trim $srcs]] { if {[regexp {^net:(.*)$} $s -> n]} { lappend nets $n } }
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $m -> x1 y1 x2 y2 layer]} {
    dict incr tally [list $type ? unparsed]; continue
  }
  lassign [lmap v [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $v}] x1 y1 x2 y2
  if {[llength $nets] != 1} {
    dict incr tally [list $type $layer "two nets"]
    continue
  }
  set net [$block findNet [lindex $nets 0]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { dict incr tally [list $type $layer "net not found"]; continue }
  set key "[lindex $nets 0] $layer"
  if {![dict exists $cache $key]} { dict set cache $key [net_boxes $net $layer] }
  set boxes [dict get $cache $key]
  # sample the marker box: its centre and points 1 dbu inside each corner
  set all 1
  set cx [expr {($x1 + $x2) / 2}]; set cy [expr {($y1 + $y2) / 2}]
  foreach {x y} [list $cx $cy [expr {min($x1 + 1, $cx)}] [expr {min($y1 + 1, $cy)}] [expr {max($x2 - 1, $cx)}] [expr {max($y2 - 1, $cy)}] \
      [expr {min($x1 + 1, $cx)}] [expr {max($y2 - 1, $cy)}] [expr {max($x2 - 1, $cx)}] [expr {min($y1 + 1, $cy)}]] {
    if {![covered $boxes $x $y]} { set all 0 }
  }
  dict incr tally [list $type $layer [expr {$all ? "one net, box covered by its own metal" : "one net, box not covered"}]]
}
puts "PROBE: [dict size $markers] markers"
dict for {k n} $tally { puts "PROBE: $n [join $k { | }]" }
if {[llength [dict filter $tally key {* unparsed}]] || [llength [dict filter $tally key {* {net not found}}]]} {
  puts "PROBE: FAIL, markers that could not be read"
  exit 1
}
