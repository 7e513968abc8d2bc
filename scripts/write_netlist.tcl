# Netlist of a placed or routed level

set build_dir $::env(KF_BUILD)
set output $::env(KF_NETLIST)
set stage 8_place
if {[info exists ::env(KF_STAGE)]} {
  set stage $::env(KF_STAGE)
}

set_thread_count $::env(KF_THREADS)

read_db $build_dir/$stage.odb
puts "read $build_dir/$stage.odb"

# Write without the cells that have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $output
puts "wrote $output"
