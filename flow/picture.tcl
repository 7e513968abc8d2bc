# Layout picture of a checkpoint

set platform_dir $::env(KF_PLATFORM)
set def_file $::env(KF_DEF)
set image $::env(KF_IMAGE)

# Read the kit and macro views, then the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach lef [glob $platform_dir/lef/fake*.lef] {
  read_lef $lef
}
foreach lef [split $::env(KF_EXTRA_LEF)] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $def_file

# Draw cells and macros without the power straps
# KF_DISPLAY adds settings as ITEM=VALUE words, such as Nets/Signal=false.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(KF_DISPLAY)]} {
  foreach setting $::env(KF_DISPLAY) {
    lassign [split $setting =] item value
    lappend options -display_option [list $item $value]
  }
}
set resolution [expr {[info exists ::env(KF_RESOLUTION)] ? $::env(KF_RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$options $image
