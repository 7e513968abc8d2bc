# Stage set-up shared by both levels

set level $::env(KF_LEVEL)
set build_dir $::env(KF_BUILD)
set platform_dir $::env(KF_PLATFORM)
set lib_dir $platform_dir/lib/NLDM
file mkdir $build_dir/reports

# Kit views, which a level's settings may point at an updated kit
set std_lib_dir $lib_dir
set rc_setup $platform_dir/setRC.tcl
set rc_rules $platform_dir/rcx_patterns.rules
set shift_sdc_file constraints/$level.shift.sdc
set extra_dont_use {}
set opt_config {}
set routed_stage 10_route
set routed_setup_options {-skip_pin_swap}
set late_clock_registers {}
set late_clock_pins {}
set scan_gate_groups 0
set load_centred_registers {}

set_thread_count $::env(KF_THREADS)

source flow/$level/settings.tcl

# Library views of the slow corner
proc read_libraries {} {
  global std_lib_dir macro_libs
  foreach vt {LVT RVT SLVT} {
    foreach group [list INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                        AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
      read_liberty $std_lib_dir/asap7sc7p5t_$group
    }
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Leave the test controls free in the flow
# Case analysis would hide the scan enable tree from repair and the shift paths from hold repair, while
# sign-off holds each control at its mode's value. The hand-off views keep the mode's constants.
set free_test_controls 1
proc free_test_controls {} {
  if {$::free_test_controls} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

# Constraints and wire values for timing
proc read_timing {} {
  global sdc_file rc_setup extra_dont_use
  read_sdc $sdc_file
  free_test_controls
  source $rc_setup
  source flow/dont_use.tcl
  set_dont_use [concat $dont_use_cells $extra_dont_use]
  if {[llength $::opt_config] > 0} {
    set_opt_config {*}$::opt_config
  }
}

# Open the checkpoint of an earlier stage
proc open_stage {name} {
  global build_dir
  read_libraries
  read_db $build_dir/$name.odb
  read_timing
}

# Write the checkpoint of this stage
proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
  puts "checkpoint $build_dir/$name.odb"
}

# Keep the buffers next to the ports
# Setup repair would take some of them out again, and sign-off wants a buffer at every port that switches.
proc keep_port_buffers {} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "kept $kept port buffers"
}

# Instances of a block master, by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Port names that match a pattern
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Keep cells off a macro's pin face
proc keep_out {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2]
}
