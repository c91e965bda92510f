# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# START_DEF names the design at placement start, PLACED_DEF the placed one.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/config.tcl

set start_def  $::env(START_DEF)
set placed_def $::env(PLACED_DEF)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef]

# ----------------------------------------------------------------------------
# Targets of the block specification
# ----------------------------------------------------------------------------

set spec_util          0.52
set spec_util_slack    0.01
set spec_aspect        1.5
set spec_top_layer     Metal5
set spec_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set spec_grid_layers   {Metal1 Metal4 Metal5 TopMetal1}
set spec_north_row     {u_nco_table u_coef_b0_hi u_coef_b1_hi}
set spec_south_row     {u_coef_b0_lo u_coef_b1_lo u_ramp}
set spec_abutting      {{u_coef_b0_hi u_coef_b1_hi} {u_coef_b0_lo u_coef_b1_lo}}
set spec_chains        12
set spec_core_chains   {0 1 2 3 4 5 6 7 8 9 10}
set spec_ring_chains   {11}
set spec_chain_length  600
set spec_fanout        8

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

set failures 0
set passes   0

proc result {ok item text} {
  if {$ok} {
    incr ::passes
    puts [format "  ok    %-24s %s" $item $text]
  } else {
    incr ::failures
    puts [format "  FAIL  %-24s %s" $item $text]
  }
}

proc um {value} {
  return [expr {$value / 1000.0}]
}

# ----------------------------------------------------------------------------
# Design at placement start: utilization
# ----------------------------------------------------------------------------

if {![file exists $start_def] || ![file exists $placed_def]} {
  puts "CHECK FAIL: missing input ($start_def, $placed_def)"
  exit 1
}

set start_db [odb::dbDatabase_create]
foreach lef $lefs {
  odb::read_lef $start_db $lef
}
set start_block [[odb::read_def [$start_db getTech] $start_def] getBlock]

puts "Utilization at placement start ($start_def)"
set cell_area 0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$start_block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {($cell_area + $macro_area) / $core_area}]
# The outline was sized for the target at RTL freeze and is kept after it,
# so later changes may fill the frozen core up to the flow's ceiling.
set util_ceiling [expr {$spec_util + $spec_util_slack}]
if {[info exists frozen_core] && [llength $frozen_core] == 4} {
  lassign $frozen_core fx0 fy0 fx1 fy1
  set frozen_area [expr {($fx1 - $fx0) * ($fy1 - $fy0)}]
  result [expr {abs($core_area - $frozen_area) < 1.0}] frozen_core \
    [format "core %.0f um2, frozen core %.0f um2" $core_area $frozen_area]
  set util_ceiling $frozen_max_util
}
result [expr {$util >= $spec_util - $spec_util_slack && $util <= $util_ceiling}] utilization \
  [format "%.2f %% of the core (cells %.0f um2, macros %.0f um2, target %.0f %% at freeze, at most %.0f %%)" \
    [expr {100 * $util}] $cell_area $macro_area [expr {100 * $spec_util}] [expr {100 * $util_ceiling}]]
result [expr {$target_util == $spec_util}] utilization_setting "flow aims at [expr {100 * $target_util}] %"

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
read_def $placed_def
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

puts "Outline ($placed_def)"
set ratio [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($ratio - $spec_aspect) < 0.001}] outline \
  [format "die %.2f x %.2f um, width over height %.4f" [um [$die dx]] [um [$die dy]] $ratio]

# ----------------------------------------------------------------------------
# Macros: rows, order, orientation, pin edges, abutment, grid
# ----------------------------------------------------------------------------

proc macro_of {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro$" [$inst getName]]} {
      return $inst
    }
  }
  return {}
}

puts "Macros"
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
result [expr {$macro_count == 6}] macro_count "$macro_count macros"

foreach {row orient edge} [list $spec_north_row R0 north $spec_south_row MX south] {
  set previous_x -1
  foreach wrapper $row {
    set inst [macro_of $wrapper]
    if {$inst eq {}} {
      result 0 $wrapper "no macro found"
      continue
    }
    set box [$inst getBBox]
    set flush [expr {$edge eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        incr pins
      }
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set facing [expr {$pins > 0 && ($edge eq "north" ? $pin_y / $pins < $middle : $pin_y / $pins > $middle)}]
    set on_grid [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
    set ok [expr {[$inst getOrient] eq $orient && $flush && $facing && $on_grid && $inside &&
                  [$box xMin] > $previous_x && [$inst isFixed]}]
    result $ok $wrapper [format "%s at (%.2f, %.2f), %s row, flush %d, pins to band %d, on grid %d, fixed %d" \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $edge $flush $facing $on_grid [$inst isFixed]]
    set previous_x [$box xMin]
  }
}
foreach pair $spec_abutting {
  set west [macro_of [lindex $pair 0]]
  set east [macro_of [lindex $pair 1]]
  if {$west ne {} && $east ne {}} {
    result [expr {[[$west getBBox] xMax] == [[$east getBBox] xMin]}] abutment "[join $pair { and }] abut"
  }
}

# Halos: as the flow sets them, and free of standard cells. The halos are
# read from the DEF text, in the macro's own frame as the flow writes them,
# because the database's reader reorders a halo whose left side exceeds its
# right one.
puts "Halos"
set file [open $placed_def]
set def_text [read $file]
close $file
set halos [dict create]
foreach {match name orient left bottom right top} [regexp -all -inline -- \
    {- (\S+) \S+ \+ (?:FIXED|PLACED|FIRM) \( -?\d+ -?\d+ \) (\S+) \+ HALO (\d+) (\d+) (\d+) (\d+)} $def_text] {
  dict set halos $name [list $orient $left $bottom $right $top]
}
set halo_rects {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $halos [$inst getName]]} {
    result 0 halo "[$inst getName] has no halo"
    continue
  }
  lassign [dict get $halos [$inst getName]] orient left bottom right top
  set sides [lsort -unique [list $left $right 0]]
  set ok [expr {$bottom == int($halo_pin_edge * 1000) && $top == 0 &&
                [llength $sides] <= 2 && [lindex $sides end] in [list 0 [expr {int($halo_side * 1000)}]]}]
  result $ok halo [format "%s: pin edge %.1f um, sides %.1f and %.1f um" [$inst getName] \
    [um $bottom] [um $left] [um $right]]
  if {$orient in {FS MX}} {
    lassign [list $top $bottom] bottom top
  }
  set box [$inst getBBox]
  lappend halo_rects [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach rect $halo_rects {
    lassign $rect x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] halo_keepout "$intruders standard cells inside a macro or its halo"

# ----------------------------------------------------------------------------
# Pins by edge
# ----------------------------------------------------------------------------

puts "Pins"
set nco [macro_of u_nco_table]
set b0_hi [macro_of u_coef_b0_hi]
set b0_lo [macro_of u_coef_b0_lo]
set gap_north [list [expr {$nco eq {} ? 0 : [[$nco getBBox] xMax]}] [expr {$b0_hi eq {} ? 0 : [[$b0_hi getBBox] xMin]}]]
set gap_south [list [$core xMin] [expr {$b0_lo eq {} ? 0 : [[$b0_lo getBBox] xMin]}]]

set edge_rules [list \
  {chan_*}     west  {} \
  {stk_*}      east  {} \
  {ring_*}     north $gap_north \
  {core_clk}   north $gap_north \
  {core_rst_n} south $gap_south \
  {scan_*}     south $gap_south \
  {mbist_*}    south $gap_south]
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach {pattern edge gap} $edge_rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $gap]
      break
    }
  }
  incr counted
  set box [$bterm getBBox]
  lassign $rule edge gap
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  switch $edge {
    west    { set ok [expr {[$box xMin] == [$die xMin]}] }
    east    { set ok [expr {[$box xMax] == [$die xMax]}] }
    north   { set ok [expr {[$box yMax] == [$die yMax] && $x > [lindex $gap 0] && $x < [lindex $gap 1]}] }
    south   { set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $gap 0] && $x < [lindex $gap 1]}] }
    default { set ok 0 }
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {!$ok || [lsearch -exact $spec_signal_layers $layer] < 0} {
    lappend misplaced "$name ($edge, $layer)"
  }
}
result [expr {[llength $misplaced] == 0}] pin_edges \
  "[expr {$counted - [llength $misplaced]}] of $counted pins on their edge and gap[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers and grid
# ----------------------------------------------------------------------------

puts "Layers"
set tech [[ord::get_db] getTech]
set order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend order [$layer getName]
  }
}
set top_index [lsearch -exact $order $signal_layer_max]
set low_index [lsearch -exact $order $signal_layer_min]
result [expr {$signal_layer_max eq $spec_top_layer && $low_index >= 0 && $low_index <= $top_index}] \
  signal_layers "flow routes signals on $signal_layer_min to $signal_layer_max"
set missing_tracks {}
foreach name $spec_signal_layers {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  if {$grid eq "NULL"} {
    lappend missing_tracks $name
  }
}
result [expr {[llength $missing_tracks] == 0}] tracks "signal layers without tracks: [llength $missing_tracks] $missing_tracks"
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        lappend grid_layers [[$sbox getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
set stray {}
foreach layer $grid_layers {
  if {[lsearch -exact $spec_grid_layers $layer] < 0} {
    lappend stray $layer
  }
}
result [expr {[llength $grid_layers] > 0 && [llength $stray] == 0}] grid_layers "grid on $grid_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Delay cells of hold repair count as buffers, so that a routed layout's
# chains are traced too.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_scan_flop {inst} {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return {}
}

proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Loads behind a net through buffers and inverters, each as
# {instance pin inversions} or {port name inversions}.
proc loads_behind {net} {
  set found {}
  set ::widest_fanout 0
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry current inversions
    if {$current eq "NULL"} {
      continue
    }
    set fanout 0
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
        incr fanout
      }
    }
    set ::widest_fanout [expr {max($::widest_fanout, $fanout)}]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT" || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {[is_buffer $inst]} {
        lappend nets [list [[output_of $inst] getNet] $inversions]
      } elseif {[is_inverter $inst]} {
        lappend nets [list [[output_of $inst] getNet] [expr {$inversions + 1}]]
      } else {
        lappend found [list $inst $pin $inversions]
      }
    }
  }
  return $found
}

# Scan data pins and scan output ports behind a net, as {flop INSTANCE} or
# {port NAME}; an inverted link counts as a branch.
proc scan_loads {net} {
  set found {}
  foreach load [loads_behind $net] {
    lassign $load item pin inversions
    if {$item eq "port" && [string match "$::scan_out_port\\\[*" $pin]} {
      lappend found [list port $pin]
    } elseif {$item ne "port" && [is_scan_flop $item] && $pin eq "SCD"} {
      lappend found [list flop $item]
    } else {
      continue
    }
    if {$inversions % 2} {
      lappend found [list inverted $item]
    }
  }
  return $found
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return none
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return "cell $master"
    }
  }
  return none
}

# First stage of a synchronizer: by the name the RTL gives it, or by data
# that comes straight from a register of the other clock.
proc first_stage {flop} {
  if {[string match $::sync_first_stage [$flop getName]]} {
    return 1
  }
  set net [[$flop findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![is_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne {} && [is_scan_flop $driver]} {
    return [expr {[clock_port $driver] ne [clock_port $flop]}]
  }
  return 0
}

puts "Scan"
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* $master] || [string match sg13g2_dl\[hl\]* $master] ||
            [string match sg13g2_sdfbbp* $master]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $plain] == 0}] scan_flops "[llength $flops] scan flops, [llength $plain] plain registers"
result [expr {$max_chain_length <= $spec_chain_length && $core_chains == [llength $spec_core_chains]}] \
  chain_settings "flow builds $core_chains core chains of at most $max_chain_length flops"

set on_chain [dict create]
for {set chain 0} {$chain < $spec_chains} {incr chain} {
  set in_name "$scan_in_port\[$chain\]"
  set out_name "$scan_out_port\[$chain\]"
  set in_bterm [$block findBTerm $in_name]
  if {$in_bterm eq "NULL" || [$in_bterm getNet] eq "NULL"} {
    result 0 chain_$chain "port $in_name is missing or unconnected"
    continue
  }
  set domain [expr {$chain in $spec_ring_chains ? $ring_clock_port : $core_clock_port}]
  set loads [scan_loads [$in_bterm getNet]]
  set length 0
  set domains {}
  set problem {}
  set last {}
  while {$problem eq {}} {
    if {[llength $loads] != 1} {
      set problem "branches to [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      if {$item ne $out_name} {
        set problem "ends on $item"
      }
      break
    }
    if {[dict exists $on_chain [$item getName]]} {
      set problem "meets [$item getName] a second time"
      break
    }
    dict set on_chain [$item getName] $chain
    lappend domains [clock_port $item]
    incr length
    set last $item
    set loads [scan_loads [[$item findITerm Q] getNet]]
  }
  set domains [lsort -unique $domains]
  if {$problem eq {} && $domains ne [list $domain]} {
    set problem "clocks $domains, wants $domain"
  }
  if {$problem eq {} && $length > $spec_chain_length} {
    set problem "$length flops, over $spec_chain_length"
  }
  if {$problem eq {} && $last ne {} && [first_stage $last]} {
    set problem "ends on synchronizer first stage [$last getName]"
  }
  if {$problem eq {} && $length == 0} {
    set problem "holds no flop"
  }
  result [expr {$problem eq {}}] chain_$chain \
    "$in_name to $out_name, $length flops on $domains[expr {$problem ne {} ? ": $problem" : ""}]"
}
set off_chain [expr {[llength $flops] - [dict size $on_chain]}]
result [expr {$off_chain == 0}] every_flop_chained "$off_chain scan flops on no chain"

# Scan enable: every scan enable pin hangs on a buffer tree of fanout 8,
# without inversion
set enable_pins 0
set inverted 0
set odd_loads 0
foreach load [loads_behind [[$block findBTerm $scan_enable_port] getNet]] {
  lassign $load inst pin inversions
  if {$inst ne "port" && [is_scan_flop $inst] && $pin eq "SCE"} {
    incr enable_pins
    incr inverted [expr {$inversions % 2}]
  } elseif {$inst eq "port" || ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    incr odd_loads
  }
}
set widest $widest_fanout
result [expr {$enable_pins == [llength $flops] && $inverted == 0 && $odd_loads == 0}] scan_enable_tree \
  "$enable_pins of [llength $flops] scan enables reached, $inverted inverted, $odd_loads loads other than flops and clock gates"
result [expr {$widest <= $spec_fanout}] scan_enable_fanout "widest net of the scan enable tree drives $widest pins"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
if {$failures == 0} {
  puts "CHECK PASS: $passes items"
} else {
  puts "CHECK FAIL: $failures of [expr {$passes + $failures}] items failed"
  exit 1
}
