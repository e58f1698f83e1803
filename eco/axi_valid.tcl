# AXI accept change
# The slave's state, request and response registers, its request clock gate
# and the fabric reset are found by name in the counter clear ECO's result.
# The state register keeps the RTL's binary code, so WRITE_ACCEPT is 001,
# READ_ACCEPT is 010 and IDLE, the reset value, is 000.

for {set bit 0} {$bit < 3} {incr bit} {
  set state_flops($bit) [find_register "u_axi_slave.state\[$bit\]"]
  set state_n($bit) [inverted_output $state_flops($bit)]
}
set reset_n [inverted_output [find_register u_fabric_reset.reset]]
set gated_flops {}
foreach name {u_axi_slave.request u_axi_slave.axi_bvalid u_axi_slave.axi_rvalid} {
  lappend gated_flops [find_register $name]
}
set held_flops {}
foreach name {u_axi_slave.axi_bresp[1] u_axi_slave.axi_rresp[1]} {
  set flop [find_register $name]
  inverted_output $flop
  lappend held_flops $flop
}
set gate [$block findInst u_axi_slave.u_request_gate.u_icg]
if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
  fail "no clock gate u_axi_slave.u_request_gate.u_icg"
}

# Follow an input port through its input buffer and delay cells
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  for {set step 0} {$step < 8} {incr step} {
    set sinks [$net getITerms]
    if {[llength $sinks] != 1} break
    set master [[[[lindex $sinks 0] getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} break
    set net [output_net [[lindex $sinks 0] getInst]]
  }
  return $net
}
set awvalid [port_net axi_awvalid]
set wvalid [port_net axi_wvalid]
set arvalid [port_net axi_arvalid]
puts "ECO: found 3 state registers, the fabric reset, 5 response and request registers, the request gate and 3 valids"

# Decode an accept state whose valids are low
# drop = !reset & ((WRITE_ACCEPT & !(awvalid & wvalid)) | (READ_ACCEPT & !arvalid))
set state0 [new_net axi_eco_state0]
set write_lost [new_net axi_eco_write_lost]
set write_drop [new_net axi_eco_write_drop]
set read_drop [new_net axi_eco_read_drop]
set drop [new_net axi_eco_drop]
set drop_n [new_net axi_eco_drop_n]
add_cell axi_eco_state0_inv INVx1_ASAP7_75t_R [list A $state_n(0) Y $state0]
add_cell axi_eco_write_lost_nand NAND2x1_ASAP7_75t_R [list A $awvalid B $wvalid Y $write_lost]
add_cell axi_eco_write_drop_and AND3x1_ASAP7_75t_R [list A $state_n(1) B $state0 C $write_lost Y $write_drop]
add_cell axi_eco_read_drop_nor NOR3x1_ASAP7_75t_R [list A $state_n(1) B $state0 C $arvalid Y $read_drop]
add_cell axi_eco_drop_oa OA211x2_ASAP7_75t_R [list A1 $write_drop A2 $read_drop B $state_n(2) C $reset_n Y $drop]
add_cell axi_eco_drop_inv INVx2_ASAP7_75t_R [list A $drop Y $drop_n]

# Return to IDLE with no request and no response on a drop
# Each register's next state is ANDed with the drop's complement.
set index 0
foreach flop [list $state_flops(0) $state_flops(1) $state_flops(2) {*}$gated_flops] {
  set next [new_net axi_eco_next$index]
  add_cell axi_eco_next${index}_and AND2x2_ASAP7_75t_R [list A [pin_net $flop D] B $drop_n Y $next]
  move_pin [$flop findITerm D] $next
  incr index
}

# Keep the response codes on a drop
set index 0
foreach flop $held_flops {
  set value [new_net axi_eco_held$index]
  set next [new_net axi_eco_held_next$index]
  add_cell axi_eco_held${index}_inv INVx1_ASAP7_75t_R [list A [inverted_output $flop] Y $value]
  add_cell axi_eco_held${index}_ao AO22x1_ASAP7_75t_R [list A1 $drop A2 $value B1 $drop_n B2 [pin_net $flop D] Y $next]
  move_pin [$flop findITerm D] $next
  incr index
}

# Load the request registers only at a handshake
set enable [new_net axi_eco_request_enable]
add_cell axi_eco_request_enable_and AND2x2_ASAP7_75t_R [list A [pin_net $gate ENA] B $drop_n Y $enable]
move_pin [$gate findITerm ENA] $enable
