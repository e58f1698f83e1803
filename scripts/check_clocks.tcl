# Clock tree, utilization and Vt check

foreach name {CLOCKS_DB FLOW_CONFIG PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    puts "usage: CLOCKS_DB=design.odb FLOW_CONFIG=flow/config.mk PLATFORM_DIR=.../asap7 \[CLOCKS_SPEF=design.spef | CLOCKS_SPEF_OUT=extracted.spef\] \[CLOCKS_SDC=func.sdc\] openroad -exit scripts/check_clocks.tcl"
    exit 2
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(CLOCKS_SDC)]} {
  set sdc_file $::env(CLOCKS_SDC)
} else {
  set sdc_file [file join $project constraints modinv_func.sdc]
}

# budgets in ps and percent
set insertion_budget 350.0
set skew_budget 80.0
set slvt_budget 35.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc pass {message} {
  puts "pass: $message"
}
proc judge {ok message} {
  if {$ok} {
    pass $message
  } else {
    fail $message
  }
}

set_thread_count 2
puts "Reading $::env(CLOCKS_DB)"
read_db $::env(CLOCKS_DB)
set block [ord::get_db_block]

# slow corner libraries
# The register files have only a typical view, which the constraints derate.
set lib_dir [file join $::env(PLATFORM_DIR) lib NLDM]
foreach vt {L R SL} {
  set files [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_*.lib.gz $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
  if {[llength $files] != 5} {
    fail "found [llength $files] of 5 SS libraries for ${vt}VT in $lib_dir"
    exit 1
  }
  foreach file $files {
    read_liberty $file
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
puts "Corner: SS (0.63 V, 100 C), register files at their typical view"

# constraints
source [file join $project flow layer_rc.tcl]
set ::clock_tree_built 1
puts "Reading $sdc_file"
source $sdc_file

# parasitics
# A routed database has wires on nearly every signal net, a globally routed
# one has none.
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
puts "Routed signal nets: $wired_nets of $signal_nets"
set spef_in [expr {[info exists ::env(CLOCKS_SPEF)] ? $::env(CLOCKS_SPEF) : ""}]
set spef_out [expr {[info exists ::env(CLOCKS_SPEF_OUT)] ? $::env(CLOCKS_SPEF_OUT) : ""}]
if {2 * $wired_nets <= $signal_nets} {
  puts "Parasitics: estimated from the global routes"
  if {$spef_in ne ""} {
    puts "The database is not routed, so $spef_in is not read."
  }
  estimate_parasitics -global_routing
} elseif {$spef_in ne ""} {
  puts "Parasitics: reading $spef_in"
  read_spef $spef_in
} else {
  puts "Parasitics: extracting the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
  if {$spef_out eq ""} {
    set channel [file tempfile spef_file .spef]
    close $channel
  } else {
    set spef_file $spef_out
  }
  write_spef $spef_file
  read_spef $spef_file
  if {$spef_out eq ""} {
    file delete $spef_file
  } else {
    puts "Parasitics written to $spef_file"
  }
}

# clock arrival
# Arrivals are the late rise at the clock pin of every register, latch and
# memory, with the constraints' 5% late derate.
set arrivals {}
foreach clock {core_clk fabric_clk} {
  set sinks [all_registers -clock_pins -clock $clock]
  if {![llength $sinks]} {
    fail "$clock reaches no register"
    continue
  }
  set times {}
  set memories 0
  foreach pin $sinks {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      incr memories
    }
    lappend times [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  set times [lsort -real -index 1 $times]
  lassign [lindex $times 0] earliest_pin earliest
  lassign [lindex $times end] latest_pin latest
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / [llength $times]}]
  dict set arrivals $clock $mean
  set spread [expr {$latest - $earliest}]

  puts ""
  puts "$clock: [llength $sinks] clock pins, $memories of them on memories"
  puts [format "  insertion delay %.1f ps at %s" $latest $latest_pin]
  puts [format "  earliest arrival %.1f ps at %s" $earliest $earliest_pin]
  puts [format "  mean arrival %.1f ps" $mean]
  puts [format "  spread %.1f ps" $spread]
  judge [expr {$latest <= $insertion_budget}] [format "%s insertion delay %.1f ps, budget %.0f ps" $clock $latest $insertion_budget]
  judge [expr {$spread <= $skew_budget}] [format "%s skew %.1f ps, budget %.0f ps" $clock $spread $skew_budget]
}

# skew as the timer reports it
# Report every clock at once, because report_clock_skew -clocks fails on an
# unset variable in this OpenSTA.
puts ""
report_clock_skew -setup
report_clock_skew -hold

# offset between the trees
# The constraints count port budgets from the mean of early and late arrival
# at the registers, memories left out, so the offset is given by that mean.
puts ""
if {[dict size $arrivals] == 2} {
  set core_mean [mean_clock_arrival core_clk]
  set fabric_mean [mean_clock_arrival fabric_clk]
  puts [format "Mean arrival for the port budgets: core_clk %.1f ps, fabric_clk %.1f ps, difference %.1f ps" $core_mean $fabric_mean [expr {$core_mean - $fabric_mean}]]
  puts [format "Mean late arrival at every clock pin: core_clk %.1f ps, fabric_clk %.1f ps, difference %.1f ps" \
    [dict get $arrivals core_clk] [dict get $arrivals fabric_clk] [expr {[dict get $arrivals core_clk] - [dict get $arrivals fabric_clk]}]]
}

# clock pin slew
# Look for a max transition in the constraints as the timer holds them.
set channel [file tempfile written_sdc .sdc]
close $channel
write_sdc $written_sdc
set channel [open $written_sdc]
set clock_slew_limit ""
foreach line [split [read $channel] "\n"] {
  if {![string match set_max_transition* $line] || [string match *-data_path* $line]} {
    continue
  }
  if {[string match *get_clocks* $line] || [string match *current_design* $line]} {
    regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.eE+-]+)} $line -> value
    if {$clock_slew_limit eq "" || $value < $clock_slew_limit} {
      set clock_slew_limit $value
    }
  }
}
close $channel
file delete $written_sdc

set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
puts [format "Worst clock pin slew: %.1f ps at %s" $worst_slew $worst_slew_pin]
if {$clock_slew_limit eq ""} {
  puts "The constraints set no max transition on the clocks, so the clock pin slew has no budget here."
} else {
  judge [expr {$worst_slew <= $clock_slew_limit}] [format "clock pin slew %.1f ps, max transition %.1f ps" $worst_slew $clock_slew_limit]
}

# utilization
# Cells, taps and macros count, fill and decap do not. The plan's 52% is
# taken over the core less the keep-out, and the standard cells alone are
# also given over the core less the keep-out and the macros.
proc read_settings {path} {
  set settings {}
  set config [open $path]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*include\s+.*?([\w.]+\.mk)\s*$} $line -> included]} {
      set settings [dict merge $settings [read_settings [file join [file dirname $path] $included]]]
    } elseif {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
  return $settings
}
set settings [read_settings $::env(FLOW_CONFIG)]
if {![dict exists $settings KEEPOUT_SIZE]} {
  fail "$::env(FLOW_CONFIG) does not set KEEPOUT_SIZE"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [ord::microns_to_dbu [dict get $settings KEEPOUT_SIZE]]
set overlap_x [expr {max(0, min([$core xMax], [$die xMax]) - max([$core xMin], [$die xMax] - $keepout))}]
set overlap_y [expr {max(0, min([$core yMax], [$die yMin] + $keepout) - max([$core yMin], [$die yMin]))}]
set free_area [expr {double([$core dx]) * [$core dy] - double($overlap_x) * $overlap_y}]

set cell_area 0.0
set macro_area 0.0
set vt_count {}
set vt_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> vt]} {
    set vt other
  }
  dict incr vt_count $vt
  dict set vt_area $vt [expr {([dict exists $vt_area $vt] ? [dict get $vt_area $vt] : 0.0) + $area}]
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts ""
puts [format "Utilization %.1f%%: %.0f um2 of cells and taps and %.0f um2 of macros over %.0f um2 of core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / $free_area}] [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] [expr {$free_area / $dbu2}]]
puts [format "Standard cell utilization %.1f%%: cells and taps over the core less the keep-out and the macros" \
  [expr {100.0 * $cell_area / ($free_area - $macro_area)}]]

# threshold voltage share
# Shares are of the placed logic cells, with fill, decap and taps left out.
set total_count [tcl::mathop::+ {*}[dict values $vt_count]]
set total_area [tcl::mathop::+ {*}[dict values $vt_area]]
foreach vt {L R SL SRAM other} {
  if {![dict exists $vt_count $vt]} {
    dict set vt_count $vt 0
    dict set vt_area $vt 0.0
  }
  puts [format "  %-5s %6d cells %5.1f%%, %8.1f um2 %5.1f%%" $vt [dict get $vt_count $vt] \
    [expr {100.0 * [dict get $vt_count $vt] / $total_count}] [expr {[dict get $vt_area $vt] / $dbu2}] \
    [expr {100.0 * [dict get $vt_area $vt] / $total_area}]]
}
set slvt_count [expr {100.0 * [dict get $vt_count SL] / $total_count}]
set slvt_area [expr {100.0 * [dict get $vt_area SL] / $total_area}]
judge [expr {$slvt_count <= $slvt_budget}] [format "SLVT share by count %.1f%%, budget %.0f%%" $slvt_count $slvt_budget]
judge [expr {$slvt_area <= $slvt_budget}] [format "SLVT share by area %.1f%%, budget %.0f%%" $slvt_area $slvt_budget]

puts ""
if {$failures} {
  puts "Clock check: $failures failed"
  exit 1
}
puts "Clock check: all passed"
exit 0
