# Probe: swap the LVT registers that launch the short paths below 20 ps
# for their RVT twins on a routed macro, without moving a wire, and time it
# again at both corners. Run as a step of the flow, for example:
#   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=OUT \
#     FLOW_VARIANT=probe run RUN_SCRIPT=$PWD/runs/probes/launch_swaps.tcl \
#     ECO_SOURCE=build/flow/results/asap7/modinv/base VT_SCOPE=launch
# VT_SCOPE=all also swaps every other LVT cell on those paths, the clock
# buffers among them. Written for the record "Hold ECO trial".
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set src $::env(ECO_SOURCE)
read_db $src/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) { read_spef -corner $corner $src/6_final.spef }
set ::clock_tree_built 1
source $::env(MODINV_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) { read_spef -corner $corner $src/6_final.spef }
proc worst {} {
  set out {}
  foreach corner $::env(CORNERS) {
    foreach check {min max} {
      set w 1e30
      foreach pe [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1 -endpoint_path_count 1] { set w [expr {min($w, [sta::time_sta_ui [$pe slack]])}] }
      lappend out "$corner $check [format %.2f $w]"
    }
  }
  return [join $out ", "]
}
proc below {corner margin} {
  llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
}
puts "PROBE before: [worst]; FF endpoints below 20 ps: [below fast 20], SS: [below slow 20]"
set margin 20
set cands {}
set onpath 0
foreach corner $::env(CORNERS) {
  foreach pe [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    set path [$pe path]
    set pins [$path pins]
    set endinst [[lindex $pins end] instance]
    # the data path: from the launch register's output on
    set start 0
    for {set i 0} {$i < [llength $pins]} {incr i} {
      set inst [[lindex $pins $i] instance]
      if {$inst ne "NULL" && $inst ne "" && [[$inst cell] is_leaf] && [regexp {^(SDF|DFF|DHL|DLL)} [get_name [$inst cell]]]} { set start $i; break }
    }
    foreach pin [lrange $pins $start end] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq "" || $inst eq $endinst} continue
      set name [get_full_name $inst]
      set cell [get_name [$inst cell]]
      incr onpath
      if {$::env(VT_SCOPE) eq "launch" && ![regexp {^(SDF|DFF)} $cell]} continue
      if {[string match *_ASAP7_75t_L $cell]} { dict set cands $name $cell }
    }
  }
}
puts "PROBE: [dict size $cands] LVT instances on the short paths ($onpath pin visits)"
set kinds {}
dict for {name cell} $cands { dict incr kinds $cell }
dict for {cell n} $kinds { puts "PROBE:   $n $cell" }
set swapped 0
dict for {name cell} $cands {
  set twin [string map {_ASAP7_75t_L _ASAP7_75t_R} $cell]
  if {[catch {replace_cell $name $twin} msg]} { puts "PROBE: no swap $name $cell: $msg"; continue }
  incr swapped
}
puts "PROBE after $swapped swaps: [worst]; FF endpoints below 20 ps: [below fast 20], SS: [below slow 20]"
foreach pe [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1 -slack_max 20] {
  puts "PROBE residual [format %.2f [sta::time_sta_ui [$pe slack]]] at [get_full_name [$pe pin]]"
  foreach pin [[$pe path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} { puts "PROBE    port [get_full_name $pin]"; continue }
    puts "PROBE    [get_full_name $pin] [get_name [$inst cell]]"
  }
}
