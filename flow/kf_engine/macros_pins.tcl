# Kalman engine macros and pins

# State regfiles side by side along the north edge, pins facing east to the lanes
set state_x 0.0
set state_height 0.0
foreach regfile [macros_of fakeregfile_64x64] {
  set regfile_width [microns [[$regfile getMaster] getWidth]]
  set regfile_height [microns [[$regfile getMaster] getHeight]]
  # Put the M4 pins on the M4 tracks, which the router needs to reach them
  set y [expr {floor(($height - $regfile_height) / 0.048) * 0.048}]
  set state_height $regfile_height
  place_macro -macro_name [$regfile getName] -location [list $state_x $y] -orientation MY -exact
  keep_out [expr {$state_x + $regfile_width}] $y [expr {$state_x + $regfile_width + $keepout}] $height
  set state_x [expr {ceil(($state_x + $regfile_width + $regfile_channel) / 0.054) * 0.054}]
}

# Queue regfile at the pin edge, pins facing the input lanes to its west
set queue [lindex [macros_of fakeregfile_128x64] 0]
set queue_width [microns [[$queue getMaster] getWidth]]
set queue_height [microns [[$queue getMaster] getHeight]]
set queue_x [expr {round($width * $queue_share / 0.054) * 0.054}]
# Keep it clear of the state row on an outline too low for both
if {$queue_height + $state_height + $keepout > $height} {
  set queue_x [expr {max($queue_x, ceil(($state_x + $keepout) / 0.054) * 0.054)}]
}
place_macro -macro_name [$queue getName] -location [list $queue_x 0] -orientation R0 -exact
keep_out [expr {$queue_x - $keepout}] 0 $queue_x $queue_height

foreach inst [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Keep rows out of the pin keep-outs, and drop rows too short for a tap
cut_rows -halo_width_x $keepout -halo_width_y $row_halo -row_min_width 14

# Drop the rows along the south and north edges
# Their rails, and the via stacks onto them, would stand out past the outline, and the abstract would
# then block the pins' way out at the top.
set edge_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
    odb::dbRow_destroy $row
    incr edge_rows
  }
}
puts "dropped $edge_rows rows along the edges"

# Signal pins on the south edge
# Measurements enter west of the queue, the broadcast in the middle and results leave at the east end.
set lane_end [expr {$queue_x - $keepout}]
set broadcast_end [expr {$width * 0.62}]
set_io_pin_constraint -region bottom:0-$lane_end -pin_names [concat [ports_matching meas_*]]
set_io_pin_constraint -region bottom:[expr {$queue_x + $queue_width}]-$broadcast_end \
  -pin_names [concat [ports_matching par_*] [ports_matching clk] [ports_matching rst_n] [ports_matching scan_*]]
set_io_pin_constraint -region bottom:$broadcast_end-$width \
  -pin_names [concat [ports_matching res_*] [ports_matching err*]]

# Keep pins off the strap pairs
# Each strap carries a via stack down to the edge rail, and a pin beside it has no clean access.
set strap_gaps {}
for {set x $strap_offset} {$x < $width} {set x [expr {$x + $strap_pitch}]} {
  set gap_start [expr {max(0.0, $x - $strap_width - $strap_clearance)}]
  set gap_end [expr {min($width, $x + 2 * $strap_width + $strap_spacing + $strap_clearance)}]
  lappend strap_gaps -exclude [format "bottom:%.3f-%.3f" $gap_start $gap_end]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude left:* -exclude right:* -exclude top:* {*}$strap_gaps
