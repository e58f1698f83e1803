# Hand-off views

foreach name {VIEWS_DB VIEWS_DIR VIEWS_STEP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: set VIEWS_DB, VIEWS_DIR and VIEWS_STEP (layout, ss, tt or ff)"
    exit 1
  }
}
set step $::env(VIEWS_STEP)
set views $::env(VIEWS_DIR)
set spef_file [file join $views modinv.spef]
file mkdir $views

proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Report every M1 to M4 rectangle of a LEF macro that enters the keep-out.
# Rectangles that only touch its edge are allowed.
proc keepout_intruders {lef_file} {
  set file [open $lef_file]
  set text [read $file]
  close $file
  if {![regexp {\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
    error "$lef_file has no SIZE"
  }
  set x0 [expr {$width - $::env(KEEPOUT_SIZE)}]
  set y1 $::env(KEEPOUT_SIZE)
  set layer ""
  set rectangles 0
  set intruders {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {![regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> a b c d]} {
      continue
    }
    if {$layer ni {M1 M2 M3 M4}} {
      continue
    }
    incr rectangles
    if {$c > $x0 && $a < $width && $d > 0 && $b < $y1} {
      lappend intruders "$layer $a $b $c $d"
    }
  }
  if {$rectangles == 0} {
    error "$lef_file has no rectangle on M1 to M4"
  }
  return $intruders
}

# Add each shift to the constraint values of one arc group. The key is
# {pin clock check edge}, as in input_slacks.
proc shift_constraints {source target shifts} {
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set clock ""
  set check ""
  set edge ""
  set used {}
  set output {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set clock ""
      set check ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clock ""
      set check ""
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set clock $name
    } elseif {[regexp {timing_type\s*:\s*(setup|hold)_} $line -> name]} {
      set check $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> name]} {
      set edge $name
    } elseif {[regexp {^\s*(cell|rise|fall)_} $line]} {
      set edge ""
    } elseif {$edge ne "" && $check ne "" && [regexp {values\(} $line]} {
      set key [list $pin $clock $check $edge]
      if {![dict exists $shifts $key]} {
        error "flat timing has no $check path from $edge $pin to $clock"
      }
      set shift [dict get $shifts $key]
      dict set used $key 1
      set numbers {}
      foreach number [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [lindex [split $line "\""] 1]] {
        lappend numbers [format %.5f [expr {$number + $shift}]]
      }
      regsub {"[^"]*"} $line "\"[join $numbers {, }]\"" line
    }
    lappend output $line
  }
  foreach key [dict keys $shifts] {
    if {![dict exists $used $key]} {
      error "the model lacks the [lindex $key 2] check from [lindex $key 3] [lindex $key 0] to [lindex $key 1]"
    }
  }
  set file [open $target w]
  puts -nonewline $file [join $output "\n"]
  close $file
  return [dict size $used]
}

# Worst setup and hold slack in ps from each input and data edge to each
# capturing clock.
proc input_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      foreach {check delay} {setup max hold min} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          set key [list [get_full_name $port] [get_name [$end target_clk]] $check $edge]
          set slack [expr {[$end slack] * 1e12}]
          if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
            dict set slacks $key $slack
          }
        }
      }
    }
  }
  return $slacks
}

# Earliest and latest arrival in ps at each output from each launching
# clock edge, counted from that edge at the clock port. The key is
# {port clock_port launch_edge output_edge}, the value {early late}. Paths
# that start at an input are left out.
proc output_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      foreach delay {min max} {
        set paths [$vertex path_iterator $edge $delay]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark] ||
              [[[$path start_path] pin] is_top_level_port]} {
            continue
          }
          set launch [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time $launch]) * 1e12}]
          set source [get_full_name [get_property [get_clocks $clock] sources]]
          set key [list [get_full_name $port] $source $launch $edge]
          set index [expr {$delay eq "min" ? 0 : 1}]
          set pair [expr {[dict exists $found $key] ? [dict get $found $key] : {{} {}}}]
          set known [lindex $pair $index]
          if {$known ne ""} {
            set time [tcl::mathfunc::$delay $time $known]
          }
          dict set found $key [lreplace $pair $index $index $time]
        }
        $paths finish
      }
    }
  }
  return $found
}

# Shortest and longest delay in ps from an input to an output for each
# {output input} pair, keyed as in output_arrivals with - as launch edge.
proc through_delays {pairs} {
  set found {}
  foreach pair $pairs {
    lassign $pair output input
    foreach edge {rise fall} {
      set delays {}
      foreach delay {min max} {
        set ends [find_timing_paths -from [get_ports $input] -${edge}_to [get_ports $output] \
                    -path_delay $delay -group_path_count 1]
        if {[llength $ends] == 0} {
          error "flat timing has no $edge path from $input to $output"
        }
        set end [lindex $ends 0]
        lappend delays [expr {([$end data_arrival_time] - [[[$end path] start_path] arrival]) * 1e12}]
      }
      dict set found [list $output $input - $edge] $delays
    }
  }
  return $found
}

# Every {output input} pair with a combinational arc in a model
proc combinational_arcs {lib_file} {
  set file [open $lib_file]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set related ""
  set pairs {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {timing_type\s*:\s*combinational} $line]} {
      lappend pairs [list $pin $related]
    }
  }
  return $pairs
}

# Copy a model under another library name, with the delay tables of every
# arc to an output moved by the shift of its output edge. The shifts are
# keyed as in output_arrivals.
proc write_early_model {source target library shifts} {
  set file [open $source]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set pin ""
  set direction ""
  set group {}
  set depth 0
  set moved 0
  foreach line $lines {
    if {[regexp {^library\s*\(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*comment\s*:)} $line -> head]} {
      set line "$head \"early delays, for read_liberty -min\";"
    } elseif {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set direction ""
    } elseif {$depth == 0 && [regexp {^\s*direction\s*:\s*(\w+)} $line -> name]} {
      set direction $name
    }
    if {$depth == 0 && $direction eq "output" && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set depth 1
      set group [list $line]
      continue
    }
    if {$depth == 0} {
      lappend output $line
      continue
    }

    # Collect the timing group
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set text [join $group "\n"]
    if {![regexp {related_pin\s*:\s*"([^"]+)"} $text -> related] ||
        ![regexp {timing_type\s*:\s*(rising_edge|falling_edge|combinational)} $text -> type]} {
      error "$pin has an arc of a type that the views give no early table"
    }
    set launch [dict get {rising_edge rise falling_edge fall combinational -} $type]

    # Move its delay tables
    set edge ""
    foreach member $group {
      if {[regexp {^\s*cell_(rise|fall)\(} $member -> name]} {
        set edge $name
      } elseif {[regexp {^\s*\w+\([^)]*\)\s*\{} $member]} {
        set edge ""
      } elseif {$edge ne "" && [regexp {values\(} $member]} {
        set key [list $pin $related $launch $edge]
        if {![dict exists $shifts $key]} {
          error "flat timing has no $edge path from $related to $pin"
        }
        set numbers {}
        foreach number [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} [lindex [split $member "\""] 1]] {
          lappend numbers [format %.5f [expr {$number + [dict get $shifts $key]}]]
        }
        regsub {"[^"]*"} $member "\"[join $numbers {,}]\"" member
        incr moved
      }
      lappend output $member
    }
  }
  set file [open $target w]
  puts -nonewline $file [join $output "\n"]
  close $file
  return $moved
}

# Take the database's checksum
# The layout step records it and the corners compare it, so that all views
# and the hand-off name one database.
set source_file [file join $views source.sha256]
set checksum "[lindex [exec sha256sum $::env(VIEWS_DB)] 0]  [file normalize $::env(VIEWS_DB)]"

# layout views
if {$step eq "layout"} {
  set file [open $source_file w]
  puts $file $checksum
  close $file
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]

  # Extract the routed wires. A database from global routing gets the
  # estimate from its routes in their place, so the views can be tried early.
  if {[is_routed $block]} {
    puts "Extracting [file tail $::env(VIEWS_DB)] with [file tail $::env(RCX_RULES)]"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
  } else {
    puts "[file tail $::env(VIEWS_DB)] is not routed: estimating from the global routes"
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty $lib
    }
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -global_routing -spef_file $spef_file
  }

  # Write the netlist without taps, fill and decap
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $views modinv.v]

  # Free the keep-out
  # The floorplan obstructs M1 to M4 there for this block's own router. The
  # top routes there, so the obstructions are removed before the abstract is
  # written. The database is not saved.
  set die [$block getDieArea]
  set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
  set keepout_x [expr {[$die xMax] - $keepout}]
  set keepout_y [expr {[$die yMin] + $keepout}]
  set freed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M1 M2 M3 M4} && [$box xMin] >= $keepout_x && [$box yMax] <= $keepout_y} {
      odb::dbObstruction_destroy $obstruction
      incr freed
    }
  }
  puts "Keep-out: $freed obstructions removed"

  # Check the layout's own shapes in the keep-out
  set shapes_file [file join $::env(OBJECTS_DIR) modinv_shapes.lef]
  write_abstract_lef $shapes_file
  set intruders [keepout_intruders $shapes_file]
  if {[llength $intruders]} {
    puts "Error: [llength $intruders] shapes on M1 to M4 in the keep-out, first [lindex $intruders 0]"
    exit 1
  }
  puts "Keep-out: no shape on M1 to M4 in the layout"

  # Cut the keep-out from the block-wide obstructions
  set bloated_file [file join $::env(OBJECTS_DIR) modinv_bloated.lef]
  write_abstract_lef -bloat_occupied_layers $bloated_file
  set file [open $bloated_file]
  set text [read $file]
  close $file
  set x [ord::dbu_to_microns $keepout_x]
  set y [ord::dbu_to_microns $keepout_y]
  set cut 0
  foreach layer {M1 M2 M3 M4} {
    set pattern "(\\n\\s*LAYER $layer ;\\n)(\\s*)RECT\\s+0 0 (\\S+) (\\S+) ;\\n"
    if {![regexp -indices $pattern $text whole head indent width height]} {
      continue
    }
    set width [string range $text {*}$width]
    set height [string range $text {*}$height]
    if {$width != [ord::dbu_to_microns [$die dx]] || $height != [ord::dbu_to_microns [$die dy]]} {
      continue
    }
    set head [string range $text {*}$head]
    set indent [string range $text {*}$indent]
    set parts "$head${indent}RECT  0 0 $x $height ;\n${indent}RECT  $x $y $width $height ;\n"
    set text [string replace $text {*}$whole $parts]
    incr cut
  }
  if {$cut != 4} {
    puts "Error: found $cut of the four block-wide obstructions on M1 to M4 in $bloated_file"
    exit 1
  }
  set lef_file [file join $views modinv.lef]
  set file [open $lef_file w]
  puts -nonewline $file $text
  close $file

  # Check the written abstract
  set intruders [keepout_intruders $lef_file]
  if {[llength $intruders]} {
    puts "Error: $lef_file has [llength $intruders] rectangles on M1 to M4 in the keep-out, first [lindex $intruders 0]"
    exit 1
  }
  puts "Keep-out: $lef_file is free on M1 to M4"
  exit 0
}

# timing views
set corner_libs [dict create ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $step]} {
  puts "Error: unknown step $step"
  exit 1
}
if {![file exists $spef_file] || ![file exists $source_file]} {
  puts "Error: $spef_file or $source_file is missing, so run the layout step first"
  exit 1
}
set file [open $source_file]
set recorded [string trim [read $file]]
close $file
if {[lindex $recorded 0] ne [lindex $checksum 0]} {
  puts "Error: the layout step read [lindex $recorded 1], which differs from $::env(VIEWS_DB)"
  exit 1
}

# Load this corner alone
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([dict get $corner_libs $step]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

# Read the constraints with ideal clocks, so that port delays count from the
# clock ports and not from a register of this layout.
read_sdc $::env(FLOW_DIR)/views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
if {$step eq "ss"} {
  write_sdc -no_timestamp [file join $views modinv.sdc]
}

# Clear the output loads, which write_timing_model would add to every point
# of its load tables. The parasitics are read after, so that the loads take.
set_load 0 [all_outputs]
read_spef $spef_file

# Write the model
file mkdir [file join $views nominal]
set nominal_file [file join $views nominal modinv_$step.lib]
write_timing_model -library_name modinv_$step -cell_name modinv $nominal_file

# Group the paths to outputs
# A path from an input to an output would otherwise share a group with that
# input's checks and hide them from the measurements below.
group_path -name outputs -to [all_outputs]

# Fold the derates into the checks
# write_timing_model drops the SDC's derates. The level above derates the
# model's delays itself but not its setup and hold, so each check is moved
# by what the derates take from its worst slack here.
set derated [input_slacks]
unset_timing_derate
set plain [input_slacks]
set shifts {}
dict for {key slack} $derated {
  if {![dict exists $plain $key]} {
    puts "Error: no path for [join $key] without derates"
    exit 1
  }
  dict set shifts $key [expr {[dict get $plain $key] - $slack}]
}
set lib_file [file join $views modinv_$step.lib]
set arcs [shift_constraints $nominal_file $lib_file $shifts]
foreach check {setup hold} {
  set moved {}
  dict for {key shift} $shifts {
    if {[lindex $key 2] eq $check} {
      lappend moved $shift
    }
  }
  puts [format "Derates: %s checks moved by %.1f to %.1f ps" $check \
    [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
}
puts "Wrote $lib_file with $arcs constraint tables"

# Give tied outputs their value
# write_timing_model gives an output that a tie cell drives no arc, so the
# level above would see an unconstrained endpoint. A function of 0 or 1
# makes it a constant there. The same pass labels the file as the late
# model.
set constants {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match TIELO* [$master getName]]} {
      dict set constants [$bterm getName] 0
    } elseif {[$iterm isOutputSignal] && [string match TIEHI* [$master getName]]} {
      dict set constants [$bterm getName] 1
    }
  }
}
set file [open $lib_file]
set lines [split [read $file] "\n"]
close $file
set output {}
set tied 0
foreach line $lines {
  regsub {^(\s*comment\s*:).*} $line "\\1 \"late delays, for read_liberty -max\";" line
  lappend output $line
  if {[regexp {^(\s*)pin\("([^"]+)"\)} $line -> indent name] && [dict exists $constants $name]} {
    lappend output "$indent  function : \"[dict get $constants $name]\";"
    incr tied
  }
}
if {$tied != [dict size $constants]} {
  puts "Error: found $tied of [dict size $constants] tied outputs in $lib_file"
  exit 1
}
set file [open $lib_file w]
puts -nonewline $file [join $output "\n"]
close $file
puts "Tied outputs: [lsort [dict keys $constants]]"

# Write the early model
# write_timing_model builds each delay table from the latest arrival, while
# the early paths of flat timing are faster than the derates alone make
# them, because the kit's pin capacitances and slews are lower for them.
# The early model moves each table to an output by the difference of the
# earliest and latest delay, both without derates, and keeps the checks. A
# parallel arc in the same cell cannot carry these tables, because OpenSTA
# times both arcs with the first one's. The level above must read both
# files of each corner:
#   read_liberty -max modinv_CORNER.lib
#   read_liberty -min modinv_CORNER_early.lib
set delays [through_delays [combinational_arcs $lib_file]]

# Clocked delays are measured without input delays, so that no path from an
# input reaches an output with a clock.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
}
set delays [dict merge $delays [output_arrivals]]
set shifts {}
dict for {key pair} $delays {
  lassign $pair early late
  if {$early eq "" || $late eq ""} {
    puts "Error: [join $key] has only one of its earliest and latest delays"
    exit 1
  }
  dict set shifts $key [expr {$early - $late}]
}
set early_file [file join $views modinv_${step}_early.lib]
set tables [write_early_model $lib_file $early_file modinv_${step}_early $shifts]
set moved [dict values $shifts]
puts [format "Wrote %s with %d delay tables moved by %.1f to %.1f ps" $early_file $tables \
  [tcl::mathfunc::min {*}$moved] [tcl::mathfunc::max {*}$moved]]
