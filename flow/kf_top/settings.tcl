# Arborvitae-KF top settings

set top_module kf_top
set sdc_file constraints/kf_top.func.sdc
source flow/kit_update.tcl

# Macros, with the engine from its placed abstract
# A derivative names the level of its own engine before it reads these settings.
if {![info exists engine_level]} {
  set engine_level kf_engine
}
set engine_dir [file dirname $build_dir]/$engine_level
set macro_lefs [list $platform_dir/lef/fakeram7_64x256.lef $platform_dir/lef/fakeram7_128x64.lef $engine_dir/abstract.lef]
set macro_libs [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_128x64.lib $engine_dir/abstract.lib]

# Outline
set aspect 2.0
set least_strip 35.0
# The spine's east-west wires may take 60% of the routing tracks of M2, M4 and M6
set least_spine 47.0
set engine_channel 10.0
set table_channel 10.0
set ram_gap 2.0

# Strip and spine widths from the engine and table sizes, for a 2:1 die
proc top_plan {} {
  global aspect least_strip least_spine engine_channel table_channel
  global engine_width engine_height west_strip east_strip spine die_width die_height
  set db [ord::get_db]
  set engine [$db findMaster kf_engine]
  set table [$db findMaster fakeram7_64x256]
  set engine_width [microns [$engine getWidth]]
  set engine_height [microns [$engine getHeight]]
  set west_strip [expr {max($least_strip, $table_channel + [microns [$table getWidth]] + 2.0)}]
  set east_strip $least_strip
  set die_width [expr {$west_strip + 2 * $engine_width + $engine_channel + $east_strip}]
  set spine [expr {$die_width / $aspect - 2 * $engine_height}]
  if {$spine < $least_spine} {
    set widen [expr {2 * ($least_spine - $spine)}]
    set west_strip [expr {$west_strip + $widen / 2}]
    set east_strip [expr {$east_strip + $widen / 2}]
    set die_width [expr {$die_width + $widen}]
  }
  # Put the west engines on the site and M5 track grid, and the north ones on the row and M4 track grid
  set west_strip [expr {ceil($west_strip / 0.432) * 0.432}]
  set east_strip [expr {ceil($east_strip / 0.054) * 0.054}]
  set die_width [expr {$west_strip + 2 * $engine_width + $engine_channel + $east_strip}]
  set die_height [expr {ceil($die_width / $aspect / 2.16) * 2.16}]
  set spine [expr {$die_height - 2 * $engine_height}]
}

proc core_outline {cell_area macro_area} {
  global die_width die_height
  top_plan
  return [list $die_width $die_height]
}

# Layers
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M9

# Core straps on M5, paired VSS and VDD
set strap_pitch 4.32
set strap_offset 1.08
set strap_width 0.12
set strap_spacing 0.072
# Pins keep this clear of each strap pair, and of the engines' edges
set strap_clearance 0.2
set pin_margin 1.0

set keepout 3.0
set row_halo 2.0

# Placement and scan
set place_density 0.65
set scan_chains 4
set scan_in_bits {0 1 2 3}
set sync_first_stage {*first_stage*}

# Repair
# On the updated kit the barycenter units' reciprocal missed by 164 ps on the two-lane top after the
# placement's repair, which gave up early at the default price of speed. A price of 20 closes it.
set opt_config {-area_per_period 20}
