# Probe: worst setup into and out of each memory at SS
# Environment: DB, SPEF, ROOT (the checkout). Reads the platform's SS Liberty and
# the functional SDC. Written for the record "Memories on the strap grid".
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt SS $vt SS]
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(ROOT)/constraints/modinv_func.sdc
foreach m {u_job_queue.u_job_mem.u_macro u_engine.u_mem_f.u_macro u_engine.u_mem_g.u_macro u_engine.u_mem_d.u_macro u_engine.u_mem_e.u_macro u_result_queue.u_result_mem.u_macro} {
  foreach dir {from to} {
    set path [find_timing_paths -$dir [get_cells $m] -path_delay max -group_path_count 1]
    if {[llength $path]} {
      puts [format "MEMPATH %-40s %-4s setup %7.1f ps  %s" $m $dir [expr {[get_property [lindex $path 0] slack]}] [get_full_name [get_property [lindex $path 0] endpoint]]]
    } else {
      puts "MEMPATH $m $dir no path"
    }
  }
}
