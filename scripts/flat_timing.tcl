# Flat timing of the top with its engines

source flow/backend.tcl

set mode $::env(KF_MODE)
set corner $::env(KF_CORNER)
set out_dir $::env(KF_OUT)
file mkdir $out_dir

# Take both levels' macros but not the engine's own view, so that the engines link from their netlist
set macro_names {fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64 fakeregfile_128x64}
dict set corner_macro_libs $corner [lmap name $macro_names { string cat $lib_dir/$name.lib }]

# Read the cells and both netlists
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach name $macro_names {
  read_lef $platform_dir/lef/$name.lef
}
define_corners $corner
read_corner_libraries $corner
puts "flat views: liberty $std_lib_dir"
puts "flat views: rules $rc_rules"
read_verilog $::env(KF_TOP_NETLIST)
read_verilog $::env(KF_ENGINE_NETLIST)
link_design -hier $top_module
puts "linked $top_module with the engine netlist"

# Find the engines, each of which the hierarchy gives a module of its own (kf_engine_u_engine1 and so on)
set engines {}
foreach cell [get_cells -filter "ref_name =~ kf_engine*" *] {
  if {[get_property $cell is_hierarchical]} {
    lappend engines [get_full_name $cell]
  }
}
if {![llength $engines]} {
  error "no kf_engine instance in $::env(KF_TOP_NETLIST)"
}
puts "engines: $engines"

# Read the parasitics of the top and of each engine
proc read_parasitics {} {
  global engines
  read_spef $::env(KF_TOP_SPEF)
  foreach engine $engines {
    read_spef -path $engine $::env(KF_ENGINE_SPEF)
  }
}
read_parasitics

# Read the mode's constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(KF_SDC)
set_propagated_clock [all_clocks]

# Derate the engines' regfiles as the engine's own constraints do, since the top's name only the top's SRAMs
foreach name {fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$name]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$name]
}

# Read the parasitics again, because the port loads were set after the first read
read_parasitics

# Stop on a design whose parasitics are missing in bulk
# An engine without its SPEF leaves some 78,000 drivers bare, while a complete read leaves only the
# unloaded half-adder outputs (150 on the first routed layout).
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] || $bare > 1000} {
  error "parasitics missing: $annotation"
}
puts "parasitics read, $bare drivers without them"
puts "constraints $::env(KF_SDC) read in mode $mode at corner $corner"

# Write the worst path of each kind of check
source scripts/worst_paths.tcl

# Gather the clock pins of every register and SRAM
set sram_clock_pins {fakeram7_* clk fakeregfile_* {rclk wclk}}
set sinks {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach {master names} $sram_clock_pins {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $master" *] {
    foreach name $names {
      set pin [get_pins -quiet [get_full_name $cell]/$name]
      if {[llength $pin]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# Write the arrival at each pin, without clock gates and dividers, which are no sinks of the tree
# Take the midpoint of early and late arrival, which takes the derates back out.
set arrivals [open $out_dir/arrivals.tsv w]
puts $arrivals "clock\tpin\tmaster\tarrival_ps"
set written 0
dict for {name pin} $sinks {
  set cell [get_property $pin instance]
  set gate 0
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    puts $arrivals [format "%s\t%s\t%s\t%.2f" [get_name $clock] $name [get_property $cell ref_name] \
      [expr {($early + $late) / 2.0}]]
    incr written
  }
}
close $arrivals
puts "wrote $written clock arrivals to $out_dir/arrivals.tsv"
puts "flat timing of $mode at $corner done"
