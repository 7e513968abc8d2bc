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
set m5_pitch 0.048
set table_x [expr {round($table_channel / $m5_pitch) * $m5_pitch}]
place_macro -macro_name [$table getName] -location [list $table_x [expr {$height - $table_height}]] \
  -orientation R0 -exact
keep_out [expr {$table_x - $keepout}] [expr {$height - $table_height}] $table_x $height

# Result banks in a column at the east edge, centred on the spine, pins facing the collector
set banks [macros_of fakeram7_128x64]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set column_height [expr {[llength $banks] * $bank_height + ([llength $banks] - 1) * $ram_gap}]
# Keep their M4 pins on the M4 tracks and their pin column under an M5 track
set bank_x [expr {floor(($width - $bank_width) / $m5_pitch) * $m5_pitch}]
set bank_y [expr {round(($height - $column_height) / 2 / 2.16) * 2.16}]
set bank_step [expr {ceil(($bank_height + $ram_gap) / $m5_pitch) * $m5_pitch}]
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0 -exact
  keep_out [expr {$bank_x - $keepout}] $bank_y $bank_x [expr {$bank_y + $bank_height}]
  set bank_y [expr {$bank_y + $bank_step}]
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

# Drop the rows along the south and north edges, whose rails and via stacks would stand out past the die
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "dropped $edge_rows rows along the edges"

# Pins
# Streams enter on the west edge and results leave on the east edge above the banks. Clocks, resets and
# AXI sit at the south-west corner under the west strip, and scan under the east strip.
set_io_pin_constraint -region left:* -pin_names [ports_matching in*]
set_io_pin_constraint -region right:$column_top-$height -pin_names [ports_matching res_*]
set_io_pin_constraint -region bottom:0-[expr {$west_strip - $pin_margin}] \
  -pin_names [concat [ports_matching clk] [ports_matching rst_n] [ports_matching axi_*] [ports_matching s_axi_*]]
set_io_pin_constraint -region bottom:[expr {$width - $east_strip + $pin_margin}]-$width \
  -pin_names [concat [ports_matching scan_*] [ports_matching test_mode]]

# Keep the south pins off the strap pairs
# Each strap carries a via stack down to the edge rail, and a pin beside it has no clean access.
set strap_gaps {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  set gap_start [expr {max(0.0, $x - $strap_width - $strap_clearance)}]
  set gap_end [expr {min($width, $x + 2 * $strap_width + $strap_spacing + $strap_clearance)}]
  lappend strap_gaps -exclude [format "bottom:%.3f-%.3f" $gap_start $gap_end]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -exclude top:* {*}$strap_gaps

# Lay the M5 tracks in three runs, the middle one in step with the east engines
# The channel is no multiple of the M5 pitch, so with one run the east engines' pins would sit between
# tracks. The die's pins are already placed on the floorplan's run, which the outer runs keep. Each run
# ends a pitch short of the next.
set dbu [$block getDbUnitsPerMicron]
set m5 [[ord::get_db_tech] findLayer M5]
odb::dbTrackGrid_destroy [$block findTrackGrid $m5]
set m5_grid [odb::dbTrackGrid_create $block $m5]
set m5_offset 0.012
set east_end [expr {$east_column + $engine_width}]
set middle_first [expr {$east_column + $m5_offset}]
set middle_count [expr {int(floor(($east_end - $middle_first) / $m5_pitch + 1e-6)) + 1}]
set middle_last [expr {$middle_first + ($middle_count - 1) * $m5_pitch}]
set west_count [expr {int(floor(($middle_first - $m5_pitch - $m5_offset) / $m5_pitch + 1e-6)) + 1}]
set east_first [expr {ceil(($middle_last + $m5_pitch - $m5_offset) / $m5_pitch - 1e-6) * $m5_pitch + $m5_offset}]
set east_count [expr {int(floor(($width - $east_first) / $m5_pitch + 1e-6)) + 1}]
foreach {first count} [list $m5_offset $west_count $middle_first $middle_count $east_first $east_count] {
  $m5_grid addGridPatternX [expr {round($first * $dbu)}] $count [expr {round($m5_pitch * $dbu)}]
  puts [format "M5 run of %d tracks from %.3f to %.3f" $count $first [expr {$first + ($count - 1) * $m5_pitch}]]
}
set row_tracks [expr {int(floor(($height - $m5_offset) / $m5_pitch + 1e-6)) + 1}]
$m5_grid addGridPatternY [expr {round($m5_offset * $dbu)}] $row_tracks [expr {round($m5_pitch * $dbu)}]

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
