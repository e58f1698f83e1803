# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and Vt. dbInst swapMaster
# needs equal pin lists, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on any other flop, because it has no scan twin.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|SDFL)} $master_name]} {
    error "[$inst getName] is a $master_name, which has no scan twin"
  }
}
puts "Scan swap: $swapped flops"
