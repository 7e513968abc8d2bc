# Synthesis of one level

set top $::env(KF_TOP)
set out_dir $::env(KF_OUT)
set lib_dir $::env(KF_LIB_DIR)
file mkdir $out_dir/reports

set_thread_count $::env(KF_THREADS)

# Read the slow corner, LVT first so that flops and clock gates come from it
set std_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend std_libs $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $std_libs

# Read the macros last, because the first library sets the units
foreach lib $::env(KF_MACRO_LIBS) {
  read_liberty $lib
}

# Keep cells off that scan, the clock tree or the kit rule out
source flow/dont_use.tcl
set_dont_use $dont_use_cells
if {$::env(KF_DONT_USE) ne ""} {
  set_dont_use $::env(KF_DONT_USE)
}

# Keep every register of the source
# The sign-off register check pairs registers by name, so none may be merged or held inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Price leakage so that SLVT stays under a third of the cells, and aim short of the period where a level asks
set estimate [list leak_price $::env(KF_LEAK_PRICE)]
if {[info exists ::env(KF_AIM)] && $::env(KF_AIM) ne ""} {
  lappend estimate aim $::env(KF_AIM)
}
set_layout_estimate -figures $estimate

# Read the design
foreach box $::env(KF_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(KF_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(KF_SDC)

# Keep the inner stages, which guide the equivalence check and leave the netlist as it is
file delete -force $out_dir/stages
synthesize -effort $::env(KF_EFFORT) -stages $out_dir/stages

# Reports and netlist
report_results > $out_dir/reports/synth_results.rpt
report_cell_usage -flat > $out_dir/reports/synth_cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/reports/synth_paths.rpt
write_netlist -flat $out_dir/synth.v
