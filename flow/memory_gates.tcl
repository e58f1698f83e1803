# Memory clock gates at their pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]

# Place each memory clock gate in the row of the clock pin that it drives,
# outside the memory's halo, and hold it there while the placer spreads the
# rest. Its output then stays a short wire on the pin's own edge. The two
# clock pins share a row, so the write gate stands beyond the read gate.
# The rows keep 1.08 um clear of each memory (MACRO_ROWS_HALO_X).
set halo [ord::microns_to_dbu 1.08]

# Drive each memory clock pin from a strong gate
# A gate takes the place of a leaf buffer, so its delay must be close to a
# leaf buffer's. Into a memory clock pin (25 fF) an ICGx1 takes 131 ps at SS
# and an ICGx8DC 33 ps.
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set memory_box [$inst getBBox]
  set offset 0
  foreach pin_name {rclk wclk} {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      error "[$inst getName]/$pin_name has no driver"
    }
    set gate [[$net getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "[$inst getName]/$pin_name is not driven by a clock gate of its own"
    }
    $gate swapMaster $strong_gate

    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set row [expr {($pin_y - [$core yMin]) / $row_height}]
    set y [expr {[$core yMin] + $row * $row_height}]
    set gate_width [[$gate getMaster] getWidth]
    if {$pin_x - [$memory_box xMin] < [$memory_box xMax] - $pin_x} {
      set x [expr {[$memory_box xMin] - $halo - $offset - $gate_width}]
      set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    } else {
      set x [expr {[$memory_box xMax] + $halo + $offset}]
      set x [expr {[$core xMin] + ($x - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    set offset [expr {$offset + $gate_width}]
    puts "Memory clock gate [$gate getName] ([[$gate getMaster] getName]) held beside [$inst getName]/$pin_name"
    incr placed
  }
}
if {$placed != 12} {
  error "expected 12 memory clock gates, placed $placed"
}
