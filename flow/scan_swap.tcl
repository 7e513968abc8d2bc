# Scan flop swap

source flow/common.tcl
open_stage 4_taps

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop by the scan flop of the same size and Vt
# SDFH has only QN, like DFFHQN, so the data path keeps its polarity. Flops with an asynchronous reset
# (the reset synchronizers) have no scan twin and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
    if {[string match DFF* $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # Keep the flop in its placement group
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  $scan_flop rename $name
  incr swapped
}
global_connect

puts "swapped $swapped flops to scan flops"
puts "left off the chains: [llength $kept]"
foreach line $kept {
  puts "  $line"
}

save_stage 5_scan
