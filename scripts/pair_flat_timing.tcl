# Flat timing of the pair

# The pair's netlist and parasitics are read with both instances' own, and
# each instance's clock pins are moved by the top's offset in turn. Both
# clocks of an instance move together, because the offset between
# fabric_clk and core_clk at one instance is in the SDC's uncertainty
# between the clocks.
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CORNER PAIR_NETLIST PAIR_SPEF MACRO_NETLIST MACRO_SPEF PAIR_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
foreach name {PAIR_NETLIST PAIR_SPEF MACRO_NETLIST MACRO_SPEF PAIR_SDC} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is missing"
  }
}
set offset [expr {[info exists ::env(OFFSET_PS)] ? $::env(OFFSET_PS) : 40.0}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]

# read the cells of the corner
set libraries {}
# The file dates are those of the platform's own lists.
foreach vt {LVT RVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib*]
  }
}
if {[llength $libraries] != 10} {
  fail "found [llength $libraries] cell libraries for $corner, expected 10"
}
foreach library $libraries {
  read_liberty $library
}
foreach size {64x64 128x64} {
  read_liberty $platform/lib/NLDM/fakeregfile_$size.lib
}

# link both levels
read_verilog $::env(MACRO_NETLIST)
read_verilog $::env(PAIR_NETLIST)
link_design modinv_pair
read_spef $::env(PAIR_SPEF)
foreach instance {u_west u_east} {
  read_spef -path $instance $::env(MACRO_SPEF)
}
# Count the port budgets from the mean arrival at the instances' registers,
# which flat timing sees. PORT_REFERENCE=clock_port counts them from the
# clock ports instead, as the pair's views do.
set reference [expr {[info exists ::env(PORT_REFERENCE)] ? $::env(PORT_REFERENCE) : "registers"}]
if {$reference ni {registers clock_port}} {
  fail "unknown PORT_REFERENCE $reference"
}
set ::clock_tree_built [expr {$reference eq "registers"}]
source $::env(PAIR_SDC)
set_propagated_clock [all_clocks]
foreach clock {core_clk fabric_clk} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {$reference eq "registers" && [llength $chosen] != 1} {
    fail "$clock has no reference register"
  }
  if {[llength $chosen]} {
    puts "$clock budgets count from [lindex [split [lindex $chosen 0] ,] 1]"
  } else {
    puts "$clock budgets count from the clock port"
  }
}
puts "flat pair at $corner: [llength [get_cells -hierarchical *]] instances"

# find the first cells behind each instance's clock pins
# Each wire arc from the pair's clock driver into an instance gets the
# offset on top of its own delay.
set clock_arcs {}
foreach instance {u_west u_east} {
  foreach clock {core_clk fabric_clk} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/$clock]] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      lappend loads $pin
    }
    if {[llength $loads] == 0} {
      fail "no cell behind $instance/$clock"
    }
    foreach load $loads {
      set edges [get_timing_edges -to $load]
      if {[llength $edges] != 1} {
        fail "[get_full_name $load] has [llength $edges] wire arcs"
      }
      set edge [lindex $edges 0]
      set delays {}
      foreach key {max_rise max_fall min_rise min_fall} {
        lappend delays $key [get_property $edge delay_$key]
      }
      lappend clock_arcs [list $instance $clock $edge $delays]
    }
    puts "$instance/$clock: [llength $loads] clock loads"
  }
}

# Set every clock arc to its own delay, plus the offset on one instance.
# The SDC's derates scale assigned delays too, so the offset is divided by
# the scale that the first move shows, and every move is then measured.
set ::scale {max 1.0 min 1.0}
proc move_instance {late_instance offset} {
  foreach arc $::clock_arcs {
    lassign $arc instance clock edge delays
    set from [get_property $edge from_pin]
    set to [get_property $edge to_pin]
    foreach {key delay} $delays {
      lassign [split $key _] limit transition
      if {$instance eq $late_instance} {
        set delay [expr {$delay + $offset / [dict get $::scale $limit]}]
      }
      set_assigned_delay -net -$limit -$transition -from $from -to $to $delay
    }
  }
}

# Return the late and early arrival at the instance's first clock load.
proc load_arrival {instance} {
  foreach arc $::clock_arcs {
    lassign $arc arc_instance clock edge delays
    if {$arc_instance eq $instance} {
      set pin [get_property $edge to_pin]
      return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
}

move_instance none $offset
set base [load_arrival u_east]
move_instance u_east $offset
lassign [load_arrival u_east] late early
set ::scale [list max [expr {($late - [lindex $base 0]) / $offset}] min [expr {($early - [lindex $base 1]) / $offset}]]
puts [format "derate on the offset: late %.3f, early %.3f" [dict get $::scale max] [dict get $::scale min]]
move_instance u_east $offset
lassign [load_arrival u_east] late early
set moved_late [expr {$late - [lindex $base 0]}]
set moved_early [expr {$early - [lindex $base 1]}]
if {abs($moved_late - $offset) > 0.1 || abs($moved_early - $offset) > 0.1} {
  fail [format "the offset moved the clock by %.2f and %.2f ps" $moved_late $moved_early]
}

# Return the worst slack over every path group, through the ring pins if
# given, else between registers, or none.
proc worst_slack {limit {pins {}}} {
  if {[llength $pins] > 0} {
    set ends [find_timing_paths -through $pins -path_delay $limit -group_path_count 1 -endpoint_path_count 1]
  } else {
    set registers [all_registers -edge_triggered]
    set ends [find_timing_paths -from $registers -to $registers -path_delay $limit -group_path_count 1 -endpoint_path_count 1]
  }
  set worst none
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return $worst
}

# Print a slack in ps to one decimal. The verdicts use the unrounded value.
proc show {slack} {
  if {$slack eq "none"} {
    return none
  }
  return [format %.1f $slack]
}

# Return the pair's inputs, clocks aside.
proc data_inputs {} {
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk fabric_clk}} {
      lappend ports $port
    }
  }
  return $ports
}

# Return the worst slack of the paths from the pair's inputs and to its
# outputs, clocks aside. Each search frees the path ends of the one before,
# so every slack is read before the next search.
proc port_slack {limit} {
  set worst none
  foreach side {from to} {
    if {$side eq "from"} {
      set ends [find_timing_paths -from [data_inputs] -path_delay $limit -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to [all_outputs] -path_delay $limit -group_path_count 1 -endpoint_path_count 1]
    }
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return $worst
}

# time the pair's ports
# The locked budgets already hold the neighbours' 40 ps offset, so the
# ports are timed with both instances on time.
move_instance none $offset
set port_setup [port_slack max]
set port_hold [port_slack min]
set port_verdict pass
foreach slack [list $port_setup $port_hold] {
  if {$slack eq "none" || $slack < 0} {
    set port_verdict FAIL
  }
}
puts [format "%s ports with budgets from the %s: setup %s hold %s" $port_verdict \
  [expr {$reference eq "registers" ? "registers' mean arrival" : "clock ports"}] [show $port_setup] [show $port_hold]]
report_checks -from [data_inputs] -path_delay min -format full_clock_expanded -digits 1

# time each case
# The links are found by the instances' ring pins at the seam.
set link_pins [get_pins {u_west/job_out_* u_west/res_out_* u_east/job_in_* u_east/res_in_*}]
if {[llength $link_pins] != 296} {
  fail "found [llength $link_pins] ring pins at the seam, expected 296"
}
set failures 0
foreach late {none u_west u_east} {
  move_instance $late $offset
  set link_setup [worst_slack max $link_pins]
  set link_hold [worst_slack min $link_pins]
  set all_setup [worst_slack max]
  set all_hold [worst_slack min]
  set verdict pass
  foreach slack [list $link_setup $link_hold $all_setup $all_hold] {
    if {$slack eq "none" || $slack < 0} {
      set verdict FAIL
    }
  }
  if {$verdict ne "pass"} {
    incr failures
  }
  puts [format "%s %s late by %s ps: links setup %s hold %s, between registers setup %s hold %s" \
    $verdict $late $offset [show $link_setup] [show $link_hold] [show $all_setup] [show $all_hold]]
}

# show the worst link paths with the offsets on
move_instance u_east $offset
report_checks -through $link_pins -path_delay min -format full_clock_expanded -digits 1
move_instance u_west $offset
report_checks -through $link_pins -path_delay max -format full_clock_expanded -digits 1

if {$port_verdict ne "pass"} {
  incr failures
}
if {$failures > 0} {
  puts "FAIL flat pair timing at $corner: $failures of 4 cases missed"
  exit 1
}
puts "PASS flat pair timing at $corner"
exit 0
