# Power grid

# supply connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M9 straps
# The M9 straps are the supply pins. Their pitch of 5.6 um divides the die
# width, so the straps of abutted instances keep one pitch, and a VDD and a
# VSS strap cross every memory wherever it stands. Two-cut stacks drop from
# M9 to the rails and leave M3 to M7 to signals. M8 carries only their
# landing pads. The cut pitch of 0.114 um keeps V8 at its spacing inside the
# stack.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 0.6 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# memories
# Their supply pins are M4 bars across the macro, reached from M9 alone.
# Their stacks have four columns, because a memory crossed by one strap of
# a net dropped 2.84% on two, and stacks across the whole strap width left
# M7 pads wider than the 640 nm that M7.W.2 allows.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M9} -max_columns 4 -cut_pitch {0.114 0.114}
