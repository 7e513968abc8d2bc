# Kalman engine settings

set top_module kf_engine
set sdc_file constraints/kf_engine.func.sdc
source flow/kit_update.tcl

# Macros
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef $platform_dir/lef/fakeregfile_128x64.lef]
set macro_libs [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib]

# Outline
# The growth from the synthesized to the routed cell area was measured on the routed engine, which gives
# the frozen outline below at 66% utilization.
set utilization 0.66
set growth 1.25
set aspect 2.0
# Width and height in um once the outline is frozen; empty derives it from the netlist
set fixed_outline {200.88 100.44}
if {[info exists ::env(KF_OUTLINE)] && $::env(KF_OUTLINE) ne ""} {
  set fixed_outline $::env(KF_OUTLINE)
}

proc core_outline {cell_area macro_area} {
  global utilization growth aspect fixed_outline
  if {[llength $fixed_outline] == 2} {
    return $fixed_outline
  }
  set area [expr {($cell_area * $growth + $macro_area) / $utilization}]
  set height [expr {sqrt($area / $aspect)}]
  return [list [expr {$height * $aspect}] $height]
}

# Layers
# M1 carries the cell pins and rails, so the router starts at M2.
set signal_layers M2-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5
set supply_pin_layer M6

# Core straps on M5, paired VSS and VDD
set strap_pitch 4.32
set strap_offset 1.08
set strap_width 0.12
set strap_spacing 0.072
# Pins keep this clear of each strap pair, whose via stacks reach the die edge
set strap_clearance 0.2

# Regfiles
# The queue sits at the pin edge at this share of the width, with the input lanes west of it.
set queue_share 0.30
set keepout 3.0
set regfile_channel 8.0
set row_halo 2.0

# Placement and scan
set place_density 0.72
set scan_chains 8
set scan_in_bits {0 1 2 3 4 5 6 7}
set sync_first_stage {}
