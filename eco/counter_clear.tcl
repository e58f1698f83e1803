# Counter clear change
# The registers of the request, the core reset, the counters and their
# clock gates are found by name in the hold ECO's result.

set address_n {}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend address_n [inverted_output [find_register "u_axi_slave.request_address\[$bit\]"]]
}
set write_n [inverted_output [find_register u_axi_slave.request_write]]
set strobe_full_n [inverted_output [find_register u_axi_slave.request_strobe_full]]
set reset_n [inverted_output [find_register "u_core_reset.stage\[3\]"]]

# Find the clock gates of the counters and the response registers
# Each gate's enable is the RTL's enable or the core reset. The response
# gate's enable (serve or reset) stands for serve in the clear below: while
# the core reset is asserted the counters load zero whatever the clear is.
proc gate_enable {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
    fail "no clock gate $name"
  }
  return [pin_net $inst ENA]
}
set serve_or_reset [gate_enable u_regs.u_response_gate.u_icg]
set response_error [find_register u_regs.response_error]

# Find each counter bit's next-state gate and its reset input
# Synthesis folds the synchronous reset into the gate that drives each D
# pin, an AND of the reset's complement and the incremented bit. Bit 0's
# incremented value is the flop's own QN.
proc counter_gates {counter} {
  set bits {}
  for {set bit 0} {$bit < 32} {incr bit} {
    set flop [find_register "u_regs.${counter}\[$bit\]"]
    set gate [[[pin_net $flop D] getFirstOutput] getInst]
    if {![string match AND* [[$gate getMaster] getName]]} {
      fail "[$flop getName]/D is driven by a [[$gate getMaster] getName], not an AND"
    }
    set reset_pin {}
    set own_pin {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[source_net [$iterm getNet]] eq $::reset_n} {
        lappend reset_pin $iterm
      } elseif {[$iterm getNet] eq [inverted_output $flop]} {
        lappend own_pin $iterm
      }
    }
    if {[llength $reset_pin] != 1} {
      fail "[$gate getName] before [$flop getName] has [llength $reset_pin] reset inputs"
    }
    if {$bit == 0 && ([llength $own_pin] != 1 || [llength [$gate getITerms]] != 5)} {
      fail "[$gate getName] before [$flop getName] is not an AND2 of the reset and the flop's QN"
    }
    lappend bits [list $flop $gate [lindex $reset_pin 0] [lindex $own_pin 0]]
  }
  return $bits
}
set done_bits [counter_gates jobs_done]
set failed_bits [counter_gates jobs_failed]
puts "ECO: found 14 request registers, the core reset, 3 clock gates, the response error and 64 counter bits"

# Decode a full write to JOBS_DONE or JOBS_FAILED
# The two addresses, 0x040 and 0x044, differ in bit 2 alone.
lassign [lrange $address_n 0 11] a0 a1 a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
set select_high [new_net counter_eco_select_high]
set select_low [new_net counter_eco_select_low]
set select_set [new_net counter_eco_select_set]
set counter_full_n [new_net counter_eco_counter_full_n]
add_cell counter_eco_select_high_and AND5x1_ASAP7_75t_R [list A $a11 B $a10 C $a9 D $a8 E $a7 Y $select_high]
add_cell counter_eco_select_low_and AND5x1_ASAP7_75t_R [list A $a5 B $a4 C $a3 D $a1 E $a0 Y $select_low]
add_cell counter_eco_select_set_nor NOR2x1_ASAP7_75t_R [list A $a6 B $strobe_full_n Y $select_set]
add_cell counter_eco_counter_full_nand NAND3x1_ASAP7_75t_R [list A $select_high B $select_low C $select_set Y $counter_full_n]

# Answer OKAY to such a write
# The response error's next state loses the counters' read-only term only
# for a full strobe. A read of the two counters already answers OKAY.
set error_d [pin_net $response_error D]
set response_next [new_net counter_eco_response_error]
add_cell counter_eco_response_and AND2x2_ASAP7_75t_R [list A $error_d B $counter_full_n Y $response_next]
move_pin [$response_error findITerm D] $response_next

# Decode the clear of each counter
set counter_write [new_net counter_eco_counter_write]
set address2 [new_net counter_eco_address2]
add_cell counter_eco_counter_write_nor NOR2x1_ASAP7_75t_R [list A $counter_full_n B $write_n Y $counter_write]
add_cell counter_eco_address2_inv INVx1_ASAP7_75t_R [list A $a2 Y $address2]
set clears {}
foreach counter {done failed} bit2 [list $a2 $address2] {
  set clear [new_net counter_eco_${counter}_clear]
  set clear_n [new_net counter_eco_${counter}_clear_n]
  add_cell counter_eco_${counter}_clear_and AND3x1_ASAP7_75t_R [list A $counter_write B $serve_or_reset C $bit2 Y $clear]
  add_cell counter_eco_${counter}_clear_nand NAND3x1_ASAP7_75t_R [list A $counter_write B $serve_or_reset C $bit2 Y $clear_n]
  dict set clears $counter [list $clear $clear_n]
}

# Load zero, or the commit's count, on a clear
# The reset input of bits 1 to 31 moves to the reset's complement ANDed
# with the clear's. Bit 0 takes the gate's old enable instead of its own
# QN on a clear: the enable is the commit or the reset, and the reset input
# of the bit's gate stays as it was, so a clear loads the commit.
# Open each counter's clock gate for a clear too.
foreach counter {done failed} bits [list $done_bits $failed_bits] {
  lassign [dict get $clears $counter] clear clear_n
  set icg [$block findInst u_regs.u_${counter}_gate.u_icg]
  set enable [gate_enable u_regs.u_${counter}_gate.u_icg]
  lassign [lindex $bits 1] flop gate reset_pin
  set keep [new_net counter_eco_${counter}_keep]
  add_cell counter_eco_${counter}_keep_and AND2x6_ASAP7_75t_R [list A [$reset_pin getNet] B $clear_n Y $keep]
  foreach bit [lrange $bits 1 end] {
    lassign $bit flop gate reset_pin
    move_pin $reset_pin $keep
  }
  lassign [lindex $bits 0] flop gate reset_pin own_pin
  set first [new_net counter_eco_${counter}_first]
  add_cell counter_eco_${counter}_first_ao AO22x1_ASAP7_75t_R \
    [list A1 $clear A2 $enable B1 $clear_n B2 [$own_pin getNet] Y $first]
  move_pin $own_pin $first
  set gate_enable [new_net counter_eco_${counter}_enable]
  add_cell counter_eco_${counter}_enable_or OR2x2_ASAP7_75t_R [list A $enable B $clear Y $gate_enable]
  move_pin [$icg findITerm ENA] $gate_enable
}
puts "ECO: [llength $new_cells] logic cells added, [dict size $changed_nets] nets changed"
