# Probe: skew between the copies of a clock gate
# Usage: DB=... [SPEF=...] [PARASITICS=spef|placement] [CORNER=SS|FF] [UNIT=...] [LIST=1]
#   [MOVE="GATE ..." MOVE_TO=GATE]
#   openroad -no_init -no_splash -exit runs/probes/gate_skew.tcl
# Times are late arrivals in ps, with the functional constraints.

set here [file dirname [file normalize [info script]]]
set root [file normalize $here/../..]
set unit [expr {[info exists ::env(UNIT)] ? $::env(UNIT) : "u_engine.u_batch_unit.u_unit_gate"}]
set mode [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "spef"}]

# Read the views of one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner $vt $corner]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(DB)

# Move gate clock pins onto the net of another gate's clock pin
if {[info exists ::env(MOVE)]} {
  set block [ord::get_db_block]
  set target [[[$block findInst $::env(MOVE_TO)] findITerm CLK] getNet]
  foreach name $::env(MOVE) {
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $target
    puts "PROBE moved $name/CLK onto [$target getName]"
  }
}

# Load the parasitics and constraints
set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7
source $root/flow/layer_rc.tcl
set_wire_rc -clock -layer M5
if {$mode eq "spef"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $root/constraints/modinv_func.sdc
puts "PROBE corner $corner, parasitics $mode"

# Format arrivals and slacks in ps
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }
proc arrival {pin} { format %.1f [get_property [sta::find_pin $pin] arrival_max_rise] }
proc early {pin} { format %.1f [get_property [sta::find_pin $pin] arrival_min_rise] }
proc pins {names} { lmap name $names {sta::find_pin $name} }

# Walk a clock pin back to the port
proc clock_path {pin_name} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set steps [list [list $pin_name [arrival $pin_name]]]
  while 1 {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend steps [list "[$net getName] (port)" ""]
      break
    }
    set inst [$driver getInst]
    lappend steps [list "[$inst getName]/[[$driver getMTerm] getName] ([[$inst getMaster] getName])" \
                     [arrival [$inst getName]/[[$driver getMTerm] getName]]]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
  }
  foreach step [lreverse $steps] {
    puts [format "PROBE   %8s  %s" [lindex $step 1] [lindex $step 0]]
  }
}

# Collect the register clock pins below a net
proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *DF* [$master getName]]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return $sinks
}

# Summarize the arrivals at a set of pins
proc spread {pins} {
  set times [lsort -real [lmap pin $pins {arrival $pin}]]
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  format "%d registers, %.1f to %.1f, mean %.1f" [llength $times] [lindex $times 0] [lindex $times end] \
    [expr {$sum / [llength $times]}]
}

# Report every copy of the gate
set block [ord::get_db_block]
set gates [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match ${unit}.u_icg* [$inst getName]]} continue
  $inst getName
}]]
array set registers {}
foreach gate $gates {
  set registers($gate) [sinks_below [[[$block findInst $gate] findITerm GCLK] getNet]]
  puts "PROBE gate $gate: CLK [arrival $gate/CLK] (early [early $gate/CLK]), GCLK [arrival $gate/GCLK], [spread $registers($gate)]"
}

# Trace the clock of each copy
foreach gate $gates {
  puts "PROBE path to $gate/CLK"
  clock_path $gate/CLK
}

# Find the worst setup path between each pair of copies
foreach from $gates {
  foreach to $gates {
    set paths [find_timing_paths -path_delay max -group_path_count 1 \
                 -from [pins $registers($from)] -to [pins [lmap pin $registers($to) {regsub {/CLK$} $pin /D}]]]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    puts [format "PROBE setup from %s to %s: %.1f ps (%s to %s)" [lindex [split $from .] end] [lindex [split $to .] end] \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Find the worst paths into and out of each copy
foreach gate $gates {
  set clocks [pins $registers($gate)]
  set data [pins [lmap pin $registers($gate) {regsub {/CLK$} $pin /D}]]
  set line "PROBE [lindex [split $gate .] end]:"
  foreach side {max min} {
    foreach {label option list} [list out -from $clocks in -to $data] {
      set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 $option $list] 0]
      append line [format " %s %s %.1f" $side $label [get_property $path slack]]
    }
  }
  puts $line
}

# Count the near-critical setup endpoints by launch and capture copy
set limit [expr {[info exists ::env(SLACK_LIMIT)] ? $::env(SLACK_LIMIT) : 50}]
array set owner {}
foreach gate $gates {
  foreach pin $registers($gate) { set owner([string map {\\ {}} [regsub {/CLK$} $pin {}]]) [lindex [split $gate .] end] }
}
array set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start [regsub {/[A-Z]+$} $start {}]
  set end [regsub {/[A-Z]+$} $end {}]
  set key "[expr {[info exists owner($start)] ? $owner($start) : "other"}] -> [expr {[info exists owner($end)] ? $owner($end) : "other"}]"
  incr count($key)
  if {[info exists ::env(LIST)]} {
    puts [format "PROBE   %s: %.1f ps, %s to %s" $key [get_property $path slack] $start $end]
  }
}
foreach key [lsort [array names count]] {
  puts "PROBE endpoints below $limit ps setup slack, $key: $count($key)"
}

# List the gates below each buffer of the gate tree
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] {list [$inst getName] $inst}]] {
  lassign $inst name inst
  if {![regexp {^(delaybuf_[0-9]+|clkbuf_[0-9_]+(_f)?|clkbuf_leaf_[0-9]+)_core_clk$} $name]} continue
  set net [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    regsub {^u_engine\.} [[$iterm getInst] getName] {}
  }]
  set below [sinks_below $net]
  set times [lsort -real [lmap pin $below {arrival $pin}]]
  puts "PROBE tree $name: Y [arrival $name/Y], [llength $below] registers at [lindex $times 0] to [lindex $times end], loads: [join $loads {, }]"
}

# Summarize the tree
set arrivals [lsort -real [lmap pin [sinks_below [[$block findBTerm core_clk] getNet]] {arrival $pin}]]
puts "PROBE core_clk register and memory arrival: [lindex $arrivals 0] to [lindex $arrivals end]"
puts "PROBE worst setup [ps [sta::worst_slack_cmd max]] ps, worst hold [ps [sta::worst_slack_cmd min]] ps"
