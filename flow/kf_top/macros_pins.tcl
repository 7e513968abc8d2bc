# Arborvitae-KF top macros and pins

top_plan
puts [format "west strip %.3f, east strip %.3f, spine %.3f, engine %.3f x %.3f" \
  $west_strip $east_strip $spine $engine_width $engine_height]

# Engines two by two around the spine, pin edges facing it
set east_column [expr {$west_strip + $engine_width + $engine_channel}]
set north_row [expr {$engine_height + $spine}]
foreach name {u_engine0 u_engine1 u_engine2 u_engine3} x [list $west_strip $east_column $west_strip $east_column] \
  y [list $north_row $north_row 0 0] orientation {R0 R0 MX MX} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# Layer table in the west strip, pins facing the input edge
set table [lindex [macros_of fakeram7_64x256] 0]
set table_height [microns [[$table getMaster] getHeight]]
place_macro -macro_name [$table getName] -location [list $table_channel [expr {$height - $table_height}]] \
  -orientation R0 -exact
keep_out [expr {$table_channel - $keepout}] [expr {$height - $table_height}] $table_channel $height

# Result banks in a column at the east edge, centred on the spine, pins facing the collector
set banks [macros_of fakeram7_128x64]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set column_height [expr {[llength $banks] * $bank_height + ([llength $banks] - 1) * $ram_gap}]
set bank_x [expr {floor(($width - $bank_width) / 0.054) * 0.054}]
set bank_y [expr {round(($height - $column_height) / 2 / 0.27) * 0.27}]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0 -exact
  keep_out [expr {$bank_x - $keepout}] $bank_y $bank_x [expr {$bank_y + $bank_height}]
  set bank_y [expr {$bank_y + $bank_height + $ram_gap}]
}
set column_top $bank_y

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

# Keep rows out of the pin keep-outs, and drop rows too short for a tap
cut_rows -halo_width_x $keepout -halo_width_y $row_halo -row_min_width 14

# Pins
# Streams enter on the west edge and results leave on the east edge above the banks. Clocks, resets and
# AXI sit at the south-west corner under the west strip, and scan under the east strip.
set_io_pin_constraint -region left:* -pin_names [ports_matching in*]
set_io_pin_constraint -region right:$column_top-$height -pin_names [ports_matching res_*]
set_io_pin_constraint -region bottom:0-$west_strip \
  -pin_names [concat [ports_matching clk] [ports_matching rst_n] [ports_matching axi_*] [ports_matching s_axi_*]]
set_io_pin_constraint -region bottom:[expr {$width - $east_strip}]-$width \
  -pin_names [concat [ports_matching scan_*] [ports_matching test_mode]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude top:*

# Result reset fence
# The reset synchronizer and the gate of res_valid are fenced beside that pin, because the output path
# leaves under half the cycle and would otherwise start at the core synchronizer in the far corner.
set block [ord::get_db_block]
set valid_box [[lindex [[$block findBTerm res_valid] getBPins] 0] getBBox]
set valid_y [microns [expr {([$valid_box yMin] + [$valid_box yMax]) / 2}]]
set fence_y [expr {floor(($valid_y - 2.16) / 0.27) * 0.27}]
set fence_box [list [expr {$width - 8.64}] $fence_y [expr {$width - 1.08}] [expr {$fence_y + 4.32}]]
set region [odb::dbRegion_create $block result_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap value $fence_box {expr {round($value * [$block getDbUnitsPerMicron])}}]
set group [odb::dbGroup_create $region result_reset]

# Add the synchronizer flops, the logic that their outputs feed and the gate that drives the pin
foreach inst [$block getInsts] {
  if {[string match {u_result_reset_sync.*} [$inst getName]]} {
    $group addInst $inst
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set reader [$load getInst]
        if {[$load isInputSignal] && ![[$reader getMaster] isSequential] && [$reader getGroup] eq "NULL"} {
          $group addInst $reader
        }
      }
    }
  }
}
foreach iterm [[$block findNet res_valid] getITerms] {
  if {[$iterm isOutputSignal] && [[$iterm getInst] getGroup] eq "NULL"} {
    $group addInst [$iterm getInst]
  }
}
puts [format "result fence %.3f %.3f to %.3f %.3f with %d cells" {*}$fence_box [llength [$group getInsts]]]
