# Power grid

source flow/common.tcl
open_stage 2_macros

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grid of this level
source flow/$level/grid.tcl
pdngen

# Keep supply pins on their own layer only
set stray_shapes {}
foreach net_name {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        lappend stray_shapes $box
      }
    }
  }
}
foreach box $stray_shapes {
  odb::dbBox_destroy $box
}

save_stage 3_pdn
