# Macro and pin placement

source flow/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]

# Place macros and pins of this level
source flow/$level/macros_pins.tcl

save_stage 2_macros
