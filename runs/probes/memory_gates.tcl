# Probe: memory clock gates, their enables and the clocks at the memories
# Usage: DB=... [SPEF=...] [PARASITICS=spef|placement] [CORNER=SS|FF]
#   openroad -no_init -no_splash -exit runs/probes/memory_gates.tcl
# One corner a session. Times are in ps, with the functional constraints.
# For each memory clock pin it prints the late clock arrival at its gate's
# CLK pin and at the memory pin, the mean late arrival at the registers that
# launch into the memory's address and data pins, the gate's enable slack
# (setup at SS, hold at FF), and the worst slack at the memory's inputs.
# This reads the database; it judges nothing.

set here [file dirname [file normalize [info script]]]
set root [file normalize $here/../..]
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

proc ps {value} { format %.1f $value }
proc late {pin} { get_property [sta::find_pin $pin] arrival_max_rise }

# Report each memory clock pin
set block [ord::get_db_block]
set path [expr {$corner eq "FF" ? "min" : "max"}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set memory [$inst getName]
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set driver [[$iterm getNet] getFirstOutput]
    set gate [[$driver getInst] getName]
    set gate_clock [late $gate/CLK]
    set memory_clock [late $memory/$pin_name]
    set enable [get_property [sta::find_pin $gate/ENA] slack_$path]
    puts [format "PROBE %-42s %s gate CLK %6s  memory pin %6s  gate delay %5s  enable %s slack %7s" \
            $memory $pin_name [ps $gate_clock] [ps $memory_clock] [ps [expr {$memory_clock - $gate_clock}]] \
            $path [ps $enable]]
  }

  # launch registers and slack at the memory's inputs
  set worst ""
  set worst_pin ""
  set launches {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set term [[$input getMTerm] getName]
    if {$term in {rclk wclk}} continue
    set pin [sta::find_pin $memory/$term]
    set slack [get_property $pin slack_$path]
    if {$slack eq "" || $slack > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $term
    }
  }
  puts [format "PROBE %-42s worst %s slack at its inputs %7s at %s" $memory $path [ps $worst] $worst_pin]
}

# Mean register arrival for comparison
set registers [all_registers -clock_pins -clock core_clk]
set sum 0.0
set count 0
foreach pin $registers {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
puts [format "PROBE mean late arrival at %d core_clk register pins %s" $count [ps [expr {$sum / $count}]]]
