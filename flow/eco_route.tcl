# ECO routing round

source $::env(FLOW_DIR)/eco_wires.tcl
read_db $::env(ECO_ROUTE_DB)
set block [ord::get_db_block]
set file [open $::env(ECO_ROUTE_LIST)]
lassign [read $file] to_route places ours
close $file

# Choose the net to route again at each violation of the last round
# The shortest wire goes first, whether the ECO routed it or not. A long ECO
# net routed afresh met new neighbours each round, and a held net of 35 pins
# moved clear of one spot broke corner spacing at a pin next to it, where no
# net could move. A net with a pin at the spot is passed over, since a
# keep-out there would block its pin. When every net at the spot has a pin
# there, the shortest is routed again without a keep-out, so that the router
# can reach its pin another way.
set reach [ord::microns_to_dbu 0.05]
set keepouts {}
foreach place $places {
  lassign $place nets layer x1 y1 x2 y2
  set box [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
  lassign $box u1 v1 u2 v2
  set candidates {}
  set pinned_nets {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pinned 0
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {[$pin xMin] <= $u2 && $u1 <= [$pin xMax] && [$pin yMin] <= $v2 && $v1 <= [$pin yMax]} {
        set pinned 1
      }
    }
    if {$pinned} {
      lappend pinned_nets [list [expr {$name in $ours}] [[$net getWire] length] $name]
    } else {
      lappend candidates [list [expr {$name in $ours}] [[$net getWire] length] $name]
    }
  }
  if {![llength $candidates]} {
    if {![llength $pinned_nets]} {
      puts "ECO: no net to route again at ($x1 $y1) on $layer: [join $nets {, }]"
      continue
    }
    set name [lindex [lsort -integer -index 1 $pinned_nets] 0 2]
    if {$name ni $to_route} {
      lappend to_route $name
    }
    puts "ECO: routing $name again to its pin at ($x1 $y1) on $layer"
    continue
  }
  set name [lindex [lsort -integer -index 1 $candidates] 0 2]
  if {$name ni $to_route} {
    lappend to_route $name
  }
  lappend keepouts [list $layer {*}$box]
  puts "ECO: routing $name again clear of ($x1 $y1) on $layer"
}

# Destroy the wires of the nets to route
set names $to_route
set to_route {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend to_route $name
}
if {![llength $to_route]} {
  puts "ECO: no signal net to route"
  set file [open "[file rootname $::env(ECO_ROUTE_REPORT)].result" w]
  puts $file [list 0 {}]
  close $file
  exit 0
}

# Hold every other routed net
# Left alone, the router takes up every routed net of the block again,
# which went past 11 GB on the routed macro of run signoff-4e72a17, and
# moves wires that timing was closed on.
# A held net becomes a special net for the route: its wire is detached and
# drawn again as special shapes, patches included, and its guides are set
# aside, because the router stops on the guides of a special net (DRT-0218).
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} continue
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes $wire] {
    if {[llength $shape] == 7} {
      odb::dbSBox_create $swire [lindex $shape 0] [lindex $shape 5] [lindex $shape 6] NONE
    } else {
      odb::dbSBox_create $swire {*}$shape NONE
    }
  }
  odb::dbWire_detach $wire
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] [list $net $wire $swire $guides]
}
puts "ECO: [llength $to_route] nets to route, [dict size $held] held"

# Block the places of the last round's violations
# The router does not see a corner spacing to a held wire, so a net that is
# routed again to clear one is kept out of the spot, 50 nm around.
set blockages {}
foreach keepout $keepouts {
  lassign $keepout layer x1 y1 x2 y2
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
}

# Route in detail
# The router's own pin access crashes on the held nets, so it reads the
# access points that the ECO found before. It can stop with DRT-1231 (a pin
# without an access point) on a net that was not touched: such a net is
# released from the hold with its wire destroyed, and the route runs again.
set route_report $::env(ECO_ROUTE_REPORT)
set route_log "[file rootname $route_report].log"
set route_args [list -output_drc $route_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1 -no_pin_access]
file delete $route_report
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} break
  set file [open $route_log]
  set lines [regexp -all -inline -line {^.*DRT-1231.*$} [read $file]]
  close $file
  if {$attempt == 3 || ![llength $lines]} {
    puts "ECO: FAIL, detailed route stopped: $message"
    exit 1
  }
  set released 0
  foreach line $lines {
    foreach word [split [string map {\" " " ' " " ( " " ) " " , " "} $line]] {
      set iterm [$block findITerm $word]
      set net [expr {$iterm ne "NULL" ? [$iterm getNet] : [$block findNet $word]}]
      if {$net eq "NULL" || ![dict exists $held [$net getName]]} continue
      lassign [dict get $held [$net getName]] net wire swire guides
      odb::dbSWire_destroy $swire
      $net clearSpecial
      odb::dbWire_destroy $wire
      restore_guides $net $guides
      dict unset held [$net getName]
      lappend to_route [$net getName]
      incr released
    }
  }
  puts "ECO: DRT-1231 in [llength $lines] messages, $released held nets released"
  if {$released == 0} {
    puts "ECO: FAIL, no held net found in the DRT-1231 messages"
    exit 1
  }
}
set violations [detailed_route_num_drvs]
puts "ECO: router violations $violations"
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Give the held nets their wires and guides back
dict for {name item} $held {
  lassign $item net wire swire guides
  odb::dbSWire_destroy $swire
  $net clearSpecial
  odb::dbWire_attach $wire $net
  restore_guides $net $guides
}
write_db $::env(ECO_ROUTE_DB)
set file [open "[file rootname $route_report].result" w]
puts $file [list $violations $to_route]
close $file
