# Pair synthesis with the macro as a black box

yosys -import

# read the register files' views, which the macro's RTL names
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
foreach size {64x64 128x64} {
  read_liberty -lib $flow_home/platforms/asap7/lib/NLDM/fakeregfile_$size.lib
}

# read the pair and keep the macro as a black box
set files [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/modinv_pkg.sv]
read_slang rtl/modinv_pkg.sv {*}$files rtl/pair/modinv_pair.sv --top modinv_pair --blackboxed-module modinv
hierarchy -top modinv_pair
opt_clean

# write the pair netlist
file mkdir build/pair
write_verilog -noattr build/pair/synth.v
