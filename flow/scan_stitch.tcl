# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and placed location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_1_global

set db    [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $scan_out_buffer]

# ----------------------------------------------------------------------------
# Netlist walking
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Follows a pin back through buffers, inverters and clock gates to the
# cell or port that drives it: {port NAME}, {cell INSTANCE} or {none}.
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {none}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {none}
}

proc clock_domain {flop} {
  set root [source_of [$flop findITerm CLK]]
  if {[lindex $root 0] eq "port"} {
    return [lindex $root 1]
  }
  return unknown
}

# A first stage of a synchronizer carries the name that the RTL gives it,
# takes its data from a register of the other clock, or is a reset
# synchronizer's first flop: constant data and a clear from a reset port.
proc first_stage {flop domain} {
  if {[string match $::sync_first_stage [$flop getName]]} {
    return 1
  }
  set data [source_of [$flop findITerm D]]
  if {[lindex $data 0] eq "cell"} {
    set driver [lindex $data 1]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master]} {
      return [expr {[clock_domain $driver] ne $domain}]
    }
    if {[string match sg13g2_tie* $master]} {
      set clear [source_of [$flop findITerm RESET_B]]
      return [expr {[lindex $clear 0] eq "port"}]
    }
  }
  if {[lindex $data 0] eq "port" && [string match *rst_n [lindex $data 1]]} {
    return 1
  }
  return 0
}

# Removes cells left driving nothing, and then their own drivers.
proc remove_dangling {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" &&
        [load_count [$iterm getNet]] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne {} && [load_count $net] == 0} {
      remove_dangling [$driver getInst]
    }
  }
}

proc add_buffer {name input output near} {
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_error "scan port $name is missing"
    return {}
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_location {name} {
  set box [[[$::block findBTerm $name] getBPins] getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_domain $inst]
  if {$domain eq $core_clock_port} {
    lappend core_flops $inst
  } elseif {$domain eq $ring_clock_port} {
    lappend ring_flops $inst
  } else {
    flow_error "scan flop [$inst getName] has no clock from a clock port"
  }
}

# ----------------------------------------------------------------------------
# Chain order by location
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}

# A strip of flops is walked north in its west half and back south in its
# east half, so both ends of a chain lie at the south edge near the scan
# pins. Within a band of four rows the walk runs across the half.
proc serpentine {flops} {
  set band [expr {int(round(4 * $::row_height * [$::block getDefUnits]))}]
  set sorted [lsort -command by_x $flops]
  set half [expr {[llength $sorted] / 2}]
  set order {}
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {up down} {
    set bands [dict create]
    foreach inst $part {
      dict lappend bands [expr {[lindex [centre $inst] 1] / $band}] $inst
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -command by_x [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $order
}

set core_count [llength $core_flops]
if {$core_count > $core_chains * $max_chain_length} {
  flow_error "$core_count core flops do not fit $core_chains chains of $max_chain_length"
}
if {[llength $ring_flops] > $max_chain_length} {
  flow_error "[llength $ring_flops] ring flops do not fit one chain of $max_chain_length"
}

set sorted [lsort -command by_x $core_flops]
set chains [dict create]
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {($core_count - $start) / ($core_chains - $chain)}]
  set strip [lrange $sorted $start [expr {$start + $length - 1}]]
  dict set chains $chain [list $core_clock_port [serpentine $strip]]
  incr start $length
}
dict set chains $ring_chain [list $ring_clock_port [serpentine $ring_flops]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set record [open $report_dir/scan_chains.txt w]
puts $record [format "%-6s %-10s %7s  %-40s %s" chain clock length first last]
dict for {chain entry} $chains {
  lassign $entry domain flops
  if {[llength $flops] == 0} {
    flow_error "chain $chain has no flops"
    continue
  }

  # A chain must not end on a synchronizer's first stage: such an end is
  # moved back behind the nearest ordinary flop.
  set last [expr {[llength $flops] - 1}]
  if {[first_stage [lindex $flops $last] $domain]} {
    set swap -1
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $flops $index] $domain]} {
        set swap $index
        break
      }
    }
    if {$swap < 0} {
      flow_error "chain $chain holds only synchronizer first stages"
    } else {
      set moved [lindex $flops $last]
      set flops [lreplace $flops $last $last [lindex $flops $swap]]
      set flops [lreplace $flops $swap $swap $moved]
    }
  }

  # Scan input through a buffer at the pin
  set in_name  "${scan_in_port}\[$chain\]"
  set out_name "${scan_out_port}\[$chain\]"
  set in_net [port_net $in_name]
  set first_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  add_buffer "scan_in_buffer_$chain" $in_net $first_net [pin_location $in_name]
  set previous $first_net
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # Scan output: the constant that drove the port goes, a buffer takes over
  set out_net [port_net $out_name]
  set old_driver [driver_of $out_net]
  if {$old_driver ne {}} {
    $old_driver disconnect
    remove_dangling [$old_driver getInst]
  }
  add_buffer "scan_out_buffer_$chain" $previous $out_net [centre [lindex $flops end]]

  puts $record [format "%-6s %-10s %7d  %-40s %s" $chain $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $record
puts [exec cat $report_dir/scan_chains.txt]

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The enable is a constant in the functional mode that the flow times, so
# the tree that placement has built for it is taken out and a plain one is
# grown here: the loads are split along their wider spread until no group
# holds more than the fanout limit, and each group is driven by a buffer at
# its centre. The buffers are kept from resizing, because timing repair in
# the functional mode sees a constant net and shrank the root to the
# smallest buffer.
set enable_master [$db findMaster $scan_enable_buffer]
set enable_net    [[$block findBTerm $scan_enable_port] getNet]

set enable_loads {}
set old_buffers {}
set nets [list [list $enable_net 0]]
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net inversions
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst findITerm X] getNet] $inversions]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
    } elseif {$inversions % 2} {
      flow_error "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
    } else {
      lappend enable_loads $iterm
    }
  }
}
set old_nets {}
foreach buffer $old_buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && $net ne "NULL"} {
      lappend old_nets $net
    }
  }
  odb::dbInst_destroy $buffer
}

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {$limit * int(ceil([llength $sorted] / (2.0 * $limit)))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

set level_loads {}
foreach iterm $enable_loads {
  lappend level_loads [list $iterm {*}[centre [$iterm getInst]]]
}
set level 0
set enable_buffers 0
set enable_instances {}
while {[llength $level_loads] > $max_fanout} {
  set next_loads {}
  set index 0
  foreach group [split_loads $level_loads $max_fanout] {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    set buffer [odb::dbInst_create $block $enable_master "scan_enable_buffer_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend enable_instances $buffer
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr index
    incr enable_buffers
  }
  set level_loads $next_loads
  incr level
}
foreach load $level_loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $enable_net
}
foreach net $old_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach buffer $enable_instances {
  $buffer setDoNotTouch 1
}
puts "scan enable: [llength $enable_loads] loads, $enable_buffers buffers in $level levels"

# Checks: no scan input is left on its own output
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]] &&
      [[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    flow_error "scan flop [$inst getName] is on no chain"
  }
}
global_connect
check_timing_setup stitch

save_stage 5_2_stitch
finish_stage scan_stitch
