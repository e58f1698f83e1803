# Clock arrivals at the macros

# Load a stage when run on its own, with extracted parasitics once routed.
if {[info exists ::env(PAIR_STAGE)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(PAIR_STAGE).odb $::env(PAIR_STAGE).sdc
  if {[string match 5_* $::env(PAIR_STAGE)] || [string match 6_* $::env(PAIR_STAGE)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  } else {
    estimate_parasitics -placement
  }
}
set_propagated_clock [all_clocks]

# Time the design first. Reading an arrival from an untimed graph crashes.
report_worst_slack -max

# offset limit of Tifton-MODINV integration notes, Clocks
set limit_ps [expr {[info exists ::env(PAIR_CLOCK_OFFSET_PS)] ? $::env(PAIR_CLOCK_OFFSET_PS) : 40}]

# Read the rising arrivals of each clock pin, late at the slow corner and
# early at the fast one.
set arrivals [dict create]
foreach instance {u_west u_east} {
  foreach clock {core_clk fabric_clk} {
    set pin [get_pins $instance/$clock]
    dict set arrivals late $instance $clock [get_property $pin arrival_max_rise]
    dict set arrivals early $instance $clock [get_property $pin arrival_min_rise]
  }
}

puts [format "%-6s %-8s %12s %12s" side instance core_clk fabric_clk]
set failed 0
dict for {side instances} $arrivals {
  foreach instance {u_west u_east} {
    set core [dict get $instances $instance core_clk]
    set fabric [dict get $instances $instance fabric_clk]
    puts [format "%-6s %-8s %9.1f ps %9.1f ps" $side $instance $core $fabric]
    if {abs($fabric - $core) > $limit_ps} {
      puts "FAIL $side: fabric_clk is [format %.1f [expr {$fabric - $core}]] ps from core_clk at $instance"
      set failed 1
    }
  }
  set spread [expr {[dict get $instances u_east core_clk] - [dict get $instances u_west core_clk]}]
  puts [format "%-6s core_clk at u_east less u_west: %.1f ps" $side $spread]
  if {abs($spread) > $limit_ps} {
    puts "FAIL $side: core_clk differs by [format %.1f $spread] ps between the instances"
    set failed 1
  }
}
if {$failed} {
  error "clock offsets at the macros exceed $limit_ps ps"
}
puts "Clock offsets at the macros within $limit_ps ps"
