# Cells of one level by module

# Keep every module, optimise across their borders, then run the level's own synthesis
# The kept borders change the netlist (0.2 to 2.7% fewer cells than the flat builds of the release top and
# the two-lane levels), so its rows only check how scripts/unit_cells.py shares out the flat netlist.
set_keep_hierarchy -all -across
source tools/synth.tcl

# Report by module and write the netlist with each cell named by its module path
report_cell_usage > $out_dir/reports/unit_modules.rpt
write_netlist -flat -paths $out_dir/unit_paths.v
