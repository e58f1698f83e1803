# ECO wire shapes and layout check

# List the shapes of a wire: {layer x1 y1 x2 y2} for segments and patches,
# {via x1 y1 x2 y2 x y} for vias
# The path iterator gives segments and vias but no patches (RECT), so those
# are read from the wire's own stream, where each RECT carries its corners
# relative to the point before it.
proc wire_shapes {wire} {
  set shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [$shape getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        lappend shapes [list $via {*}$corners [$point getX] [$point getY]]
      } else {
        lappend shapes [list [$shape getTechLayer] {*}$corners]
      }
    }
  }
  set anchors {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      lappend anchors [list $layer $x $y]
    }
  }
  if {[llength $anchors]} {
    set index 0
    for {set i 0} {$i < [$wire length]} {incr i} {
      if {([$wire getOpcode $i] & 0x1F) != 14} continue
      lassign [lindex $anchors $index] layer x y
      lappend shapes [list $layer [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
        [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
      incr index
    }
    if {$index != [llength $anchors]} {
      error "[[$wire getNet] getName]: $index patches in the stream, [llength $anchors] from the decoder"
    }
  }
  return $shapes
}

# Describe a master's footprint: its size, and every pin and obstruction
# shape on every layer but the threshold-voltage implants (layers named
# *VT*), sorted, so that two masters whose layouts differ only in their
# threshold voltage describe the same
proc footprint {master} {
  set shapes {}
  foreach box [$master getObstructions] {
    set layer [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}]
    if {![string match *VT* $layer]} {
      lappend shapes [list OBS $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "" : [[$box getTechLayer] getName]}]
        lappend shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $shapes]]
}

# Create a net's guides again from their saved fields
proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $connected
  }
}

# Check the layout around the named nets and cells
# A check of the whole macro (drt::check_drc) ran past 46 GB, so only boxes
# around the nets and cells are checked. Each bounds a net's wire or a cell,
# 2 um wider, and boxes are merged while they overlap, up to 20 um a side.
# Each check loads the whole block into the checker again, about 30 s on
# the routed macro in a session of one thread (67 boxes took 36 minutes),
# so the boxes are shared among ECO_CHECK_JOBS sessions (4 by default),
# which split NUM_CORES threads between them and each read the database;
# it must hold the layout of this session. Three boxes took 266 s in a
# session of one thread and 80 s in one of four. Violations
# that name one of the nets or cells are written to the report and
# returned with their count, each as its nets, layer and box; the others
# name only nets that the ECO left alone. drt::check_drc must run in a
# session that has not routed, or it sees the wires as the router left
# them; the checking sessions only read the database.
proc check_around {nets cells report_file database} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu 2]
  set largest [ord::microns_to_dbu 20]
  set boxes {}
  set named {}
  foreach name $nets {
    dict set named [string map {\\ ""} $name] 1
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach shape [wire_shapes [$net getWire]] {
      lappend xs [lindex $shape 1] [lindex $shape 3]
      lappend ys [lindex $shape 2] [lindex $shape 4]
    }
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }
  foreach name $cells {
    dict set named [string map {\\ ""} $name] 1
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Merge the widened boxes
  set merged_boxes {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    set merged 1
    while {$merged} {
      set merged 0
      set kept {}
      foreach other $merged_boxes {
        lassign $box x1 y1 x2 y2
        lassign $other u1 v1 u2 v2
        set joined [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
        if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2
            && [lindex $joined 2] - [lindex $joined 0] <= $largest
            && [lindex $joined 3] - [lindex $joined 1] <= $largest} {
          set box $joined
          set merged 1
        } else {
          lappend kept $other
        }
      }
      set merged_boxes $kept
    }
    lappend merged_boxes $box
  }

  # Check the boxes in sessions side by side
  # Each session writes the checker's report of every box in turn to a
  # file of its own and ends with a line that counts them, so that a
  # session that stopped early is not read as a clean one.
  set jobs [expr {[info exists ::env(ECO_CHECK_JOBS)] && $::env(ECO_CHECK_JOBS) ne "" ? $::env(ECO_CHECK_JOBS) : 4}]
  set cores [expr {[info exists ::env(NUM_CORES)] && $::env(NUM_CORES) ne "" ? $::env(NUM_CORES) : 1}]
  set threads [expr {max(1, $cores / $jobs)}]
  set stem [file rootname $report_file]
  set sessions {}
  for {set job 0} {$job < $jobs} {incr job} {
    set list_file "$stem.boxes$job"
    set part {}
    for {set i $job} {$i < [llength $merged_boxes]} {incr i $jobs} {
      lappend part [lindex $merged_boxes $i]
    }
    if {![llength $part]} continue
    set file [open $list_file w]
    puts $file $part
    close $file
    file delete "$stem.found$job"
    set channel [open [list | env -u ECO_AROUND_DB -u ECO_EXTRACT_DB ECO_BOXES_DB=$database ECO_BOXES_LIST=$list_file ECO_BOXES_OUT=$stem.found$job \
      $::env(OPENROAD_EXE) -no_init -no_splash -threads $threads -exit [file join $::env(FLOW_DIR) eco_wires.tcl] \
      > $stem.check$job.log 2>@1] w]
    lappend sessions $job [llength $part] $channel
  }
  set found {}
  foreach {job count channel} $sessions {
    if {[catch {close $channel} message]} {
      error "layout check session $job stopped: $message (see $stem.check$job.log)"
    }
    set file [open "$stem.found$job"]
    set text [read $file]
    close $file
    if {![regexp "\nchecked $count boxes\n\$" $text]} {
      error "layout check session $job did not check its $count boxes (see $stem.check$job.log)"
    }
    foreach violation [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
      regsub "\nchecked $count boxes\n\$" $violation "\n" violation
      dict set found "violation type:$violation" 1
    }
  }

  # Keep the violations at the named nets and cells
  set file [open $report_file w]
  set count 0
  set earlier 0
  set places {}
  foreach violation [dict keys $found] {
    set sources {}
    if {[regexp -line {srcs:(.*)$} $violation -> text]} {
      set sources [split [string trim $text]]
    }
    set ours 0
    foreach source $sources {
      if {[regexp {^(?:net|inst):(.*)$} $source -> name] && [dict exists $named [string map {\\ ""} $name]]} {
        set ours 1
      }
    }
    if {!$ours} {
      incr earlier
      continue
    }
    puts -nonewline $file $violation
    incr count
    set nets {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [$block findNet $name] ne "NULL"} {
        lappend nets $name
      }
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $violation -> x1 y1 x2 y2 layer]} {
      lappend places [list $nets $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]]
    }
  }
  close $file
  puts "ECO: layout checked in [llength $merged_boxes] boxes, $count violations at the rerouted nets or new cells, $earlier elsewhere"
  return [list $count $places]
}

# Extract a database for eco.tcl
if {[info exists ::env(ECO_EXTRACT_DB)]} {
  read_db $::env(ECO_EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_EXTRACT_SPEF)
}

# Check a list of boxes, for check_around (ECO_BOXES_DB), or run the check
# alone on a database, for a routing round of eco.tcl (ECO_AROUND_DB)
if {[info exists ::env(ECO_BOXES_DB)]} {
  read_db $::env(ECO_BOXES_DB)
  set file [open $::env(ECO_BOXES_LIST)]
  set boxes [read $file]
  close $file
  set out [open $::env(ECO_BOXES_OUT) w]
  set box_file "$::env(ECO_BOXES_OUT).box"
  foreach box $boxes {
    file delete $box_file
    drt::check_drc -box $box -output_file $box_file
    set file [open $box_file]
    puts -nonewline $out [read $file]
    close $file
  }
  file delete $box_file
  puts $out "\nchecked [llength $boxes] boxes"
  close $out
} elseif {[info exists ::env(ECO_AROUND_DB)]} {
  read_db $::env(ECO_AROUND_DB)
  set file [open $::env(ECO_AROUND_LIST)]
  lassign [read $file] nets cells
  close $file
  set result [check_around $nets $cells $::env(ECO_AROUND_REPORT) $::env(ECO_AROUND_DB)]
  set file [open "[file rootname $::env(ECO_AROUND_REPORT)].nets" w]
  puts $file $result
  close $file
}
