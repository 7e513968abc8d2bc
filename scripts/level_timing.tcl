# Timing of one level from its netlist and parasitics

source flow/backend.tcl

set mode $::env(KF_MODE)
set corner $::env(KF_CORNER)
set out_dir $::env(KF_OUT)
file mkdir $out_dir

# Read the cells, the macros and the netlist
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners $corner
read_corner_libraries $corner
read_verilog $::env(KF_NETLIST)
link_design $top_module
read_spef $::env(KF_SPEF)

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(KF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(KF_SPEF)

# Stop on parasitics missing in bulk
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] || $bare > 1000} {
  error "parasitics missing: $annotation"
}
puts "parasitics read, $bare drivers without them"
puts "constraints $::env(KF_SDC) read in mode $mode at corner $corner"

# Write the worst path of each kind of check
source scripts/worst_paths.tcl
report_tns -digits 1 > $out_dir/tns.rpt
report_checks -path_delay max -group_path_count 1 -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $out_dir/hold.rpt
puts "timing of $top_module in $mode at $corner done"
