# Scan chain stitch by location

source flow/common.tcl
open_stage 6_global

set block [ord::get_db_block]

# Follow a clock net back through clock gates and buffers to its port
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return unknown
    }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return unknown
    }
    set net $next
  }
  return unknown
}

# Remove buffers and ties that drove a net that is now unread
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|INV|TIE|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unread $input
  }
}

# Net on a port, made if the netlist left the port open
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# Net on a flop output, made if nothing reads it yet
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    $iterm connect $net
  }
  return $net
}

# Collect the scan flops by clock domain, in bands of rows from south to north
set band [expr {10.0}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {int([microns $y] / $band)}]
  set across [expr {$row % 2 ? -[microns $x] : [microns $x]}]
  lappend flops [list [clock_root [[$inst findITerm CLK] getNet]] $row $across $inst]
}

# Keep the flops of each gated clock together
# A link from a free register into a gated one is captured late and needs hold buffers, so each gated
# group takes one place in the order, that of its centre, with its own flops in order there.
if {$scan_gate_groups} {
  set free_net [dict create]
  set net_counts [dict create]
  foreach entry $flops {
    dict incr net_counts [list [lindex $entry 0] [[[[lindex $entry 3] findITerm CLK] getNet] getName]]
  }
  foreach {key count} [lsort -stride 2 -index 1 -integer $net_counts] {
    dict set free_net [lindex $key 0] [lindex $key 1]
  }
  set groups [dict create]
  set items {}
  foreach entry $flops {
    lassign $entry root row across inst
    set net [[[$inst findITerm CLK] getNet] getName]
    if {$net eq [dict get $free_net $root]} {
      lappend items [list $root $row $across [list $entry]]
    } else {
      dict lappend groups $net $entry
    }
  }
  dict for {net members} $groups {
    set x 0.0
    set y 0.0
    foreach entry $members {
      lassign [[lindex $entry 3] getLocation] member_x member_y
      set x [expr {$x + [microns $member_x]}]
      set y [expr {$y + [microns $member_y]}]
    }
    set x [expr {$x / [llength $members]}]
    set row [expr {int($y / [llength $members] / $band)}]
    set members [lsort -index 2 -real $members]
    set members [lsort -index 1 -integer $members]
    lappend items [list [lindex $members 0 0] $row [expr {$row % 2 ? -$x : $x}] $members]
  }
  set items [lsort -index 2 -real $items]
  set items [lsort -index 1 -integer $items]
  set flops [concat {*}[lmap item $items {lindex $item 3}]]
  puts "kept [dict size $groups] gated groups together"
} else {
  set flops [lsort -index 2 -real $flops]
  set flops [lsort -index 1 -integer $flops]
}
set total [llength $flops]

# Put the flops of other clocks in the middle of the last chain
# A chain end on another clock would make its scan port cross clocks in capture mode.
set counts [dict create]
foreach entry $flops {
  dict incr counts [lindex $entry 0]
}
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
set main [lsearch -all -inline -index 0 -exact $flops $main_clock]
set others [lsearch -all -inline -index 0 -not -exact $flops $main_clock]
set tail [expr {min([llength $main], $total / $scan_chains / 2)}]
set flops [concat [lrange $main 0 end-$tail] $others [lrange $main end-[expr {$tail - 1}] end]]
if {$total < $scan_chains} {
  error "only $total scan flops for $scan_chains chains"
}

# Split into chains of equal length
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members [lmap entry [lrange $flops $first $last] {lindex $entry 3}]

  # Move a synchronizer's first stage off the end of a chain
  set end [lindex $members end]
  foreach pattern $sync_first_stage {
    if {[string match $pattern [$end getName]]} {
      set members [lreplace $members end-1 end $end [lindex $members end-1]]
      break
    }
  }
  lappend chains $members
}

# Wire each chain from its scan input to its scan output
set report [open $build_dir/reports/scan_chains.rpt w]
foreach members $chains bit $scan_in_bits {
  set previous [port_net scan_in\[$bit\]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set out_port [$block findBTerm scan_out\[$bit\]]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_unread $old_net
  }
  $out_port connect $previous
  set domains [lsort -unique [lmap inst $members {clock_root [[$inst findITerm CLK] getNet]}]]
  set line "chain $bit: [llength $members] flops, clocks $domains, first [[lindex $members 0] getName], last [[lindex $members end] getName]"
  puts $line
  puts $report $line
}
close $report

save_stage 7_stitch
