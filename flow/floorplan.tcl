# ============================================================================
# floorplan.tcl : outline, macro rows, halos, pins, rows and tracks
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_views
read_verilog $::env(NETLIST)
link_design $design
read_timing_setup

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {int(round($value * $::dbu))}]
}

# ----------------------------------------------------------------------------
# Core size from the netlist with every register as its scan twin
# ----------------------------------------------------------------------------

set scan_twins [dict create {*}$scan_flop_map]
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set twin [$db findMaster [dict get $scan_twins $name]]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set scan_area [expr {$scan_area + $area}]
}
set scan_growth [expr {$scan_area / $cell_area}]
set core_target [expr {($scan_area + $macro_area) / $target_util}]

# The die is 3:2. The core lies on whole sites and rows from the die origin,
# with a margin of whole rows all round.
set margin_y  [expr {ceil($die_margin / $row_height) * $row_height}]
set margin_x  [expr {ceil($margin_y / $site_width) * $site_width}]
set quad_b    [expr {-($aspect_w_over_h * 2 * $margin_y + 2 * $margin_x)}]
set quad_c    [expr {4 * $margin_x * $margin_y - $core_target}]
set die_guess [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4 * $aspect_w_over_h * $quad_c)) / (2 * $aspect_w_over_h)}]
set core_rows [expr {int(round(($die_guess - 2 * $margin_y) / $row_height))}]
set core_h    [expr {$core_rows * $row_height}]
set die_h     [expr {$core_h + 2 * $margin_y}]
set die_w     [expr {$aspect_w_over_h * $die_h}]
set core_sites [expr {int(round(($die_w - 2 * $margin_x) / $site_width))}]
set core_w    [expr {$core_sites * $site_width}]
set core_x0   [expr {floor(($die_w - $core_w) / 2 / $site_width) * $site_width}]
set core_y0   $margin_y

# After RTL freeze the outline is fixed. The derived outline above is still
# reported, and the cells after scan and the macros must fill the frozen core
# to no more than the utilization that changes after freeze may reach.
if {[info exists frozen_die] && [llength $frozen_die] == 2} {
  lassign $frozen_die frozen_w frozen_h
  lassign $frozen_core fx0 fy0 fx1 fy1
  set frozen_util [expr {($scan_area + $macro_area) / (($fx1 - $fx0) * ($fy1 - $fy0))}]
  if {$frozen_util > $frozen_max_util} {
    puts [format "derived die %.2f x %.2f um, frozen die %.2f x %.2f um, %.2f %% of the frozen core" \
      $die_w $die_h $frozen_w $frozen_h [expr {100 * $frozen_util}]]
    error "floorplan.tcl: the netlist no longer fits the frozen outline at $frozen_max_util"
  }
  set die_w   $frozen_w
  set die_h   $frozen_h
  set core_x0 $fx0
  set core_y0 $fy0
  set core_w  [expr {$fx1 - $fx0}]
  set core_h  [expr {$fy1 - $fy0}]
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_w}] [expr {$core_y0 + $core_h}]]

set core   [$block getCoreArea]
set cx0    [$core xMin]
set cy0    [$core yMin]
set cx1    [$core xMax]
set cy1    [$core yMax]
set util   [expr {($scan_area + $macro_area) / ([um [expr {$cx1 - $cx0}]] * [um [expr {$cy1 - $cy0}]])}]

set sizing [open $report_dir/floorplan_sizing.txt w]
puts $sizing [format "%-28s %12.1f um2" "cells as synthesized" $cell_area]
puts $sizing [format "%-28s %12.4f" "scan flop growth" $scan_growth]
puts $sizing [format "%-28s %12.1f um2" "cells after scan" $scan_area]
puts $sizing [format "%-28s %12.1f um2" "macros" $macro_area]
puts $sizing [format "%-28s %12s" "outline" [expr {[info exists frozen_w] ? "frozen" : "derived"}]]
puts $sizing [format "%-28s %12.2f x %.2f um" "die" $die_w $die_h]
puts $sizing [format "%-28s %12.2f x %.2f um" "core" [um [expr {$cx1 - $cx0}]] [um [expr {$cy1 - $cy0}]]]
puts $sizing [format "%-28s %12.2f %%" "utilization at placement" [expr {100 * $util}]]
close $sizing
puts [exec cat $report_dir/floorplan_sizing.txt]

# ----------------------------------------------------------------------------
# Tracks and routing layers
# ----------------------------------------------------------------------------

# The kit's default pitches miss the cell pin grid, so every signal layer
# takes the site width in x and a ninth of the row in y, in step with the core.
set offset_x [expr {fmod([um $cx0], $track_pitch_x)}]
set offset_y [expr {fmod([um $cy0], $track_pitch_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset $offset_x -y_offset $offset_y
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

# Each row is packed against both core ends: names before the gap run west
# to east from the west edge, names after it are stacked back from the east
# edge. Neighbours abut.
proc place_row {row orient y} {
  set gap [lsearch -exact $row {}]
  set west [lrange $row 0 [expr {$gap - 1}]]
  set east [lrange $row [expr {$gap + 1}] end]
  set x $::cx0
  foreach name $west {
    set inst [find_macro $name]
    if {$inst eq {}} {
      continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set gap_x0 $x
  set x $::cx1
  foreach name [lreverse $east] {
    set inst [find_macro $name]
    if {$inst eq {}} {
      continue
    }
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  return [list $gap_x0 $x]
}

set reference [find_macro [lindex $north_row end]]
if {$reference eq {}} {
  finish_stage floorplan
}
set macro_height [[$reference getMaster] getHeight]
set north_gap [place_row $north_row $north_orient [expr {$cy1 - $macro_height}]]
set south_gap [place_row $south_row $south_orient $cy0]

foreach {name gap} [list north $north_gap south $south_gap] {
  set width [um [expr {[lindex $gap 1] - [lindex $gap 0]}]]
  puts [format "%s gap %.2f um" $name $width]
  if {$width < $min_gap_width} {
    flow_error "$name gap of $width um is narrower than $min_gap_width um"
  }
}

# Rows under the macros and their halos are cut. The macros are flush with
# the core edges, so the vertical halo applies at the pin edge only. The
# rows are cut before the halos are recorded on the instances, because the
# row cutter would otherwise take the instance halos in place of these.
cut_rows -halo_width_x $halo_side -halo_width_y $halo_pin_edge

# Halos are kept in the macro's own frame, where the pin edge is the bottom
# edge in every orientation. A side that abuts a neighbour or the core edge
# gets none, so that the straps over abutting macros reach their edge pins.
foreach inst $macros {
  set box [$inst getBBox]
  set left [dbu $halo_side]
  set right [dbu $halo_side]
  if {[$box xMin] == $cx0} {
    set left 0
  }
  if {[$box xMax] == $cx1} {
    set right 0
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMin] != [$box yMin]} {
      continue
    }
    if {[$other_box xMax] == [$box xMin]} {
      set left 0
    }
    if {[$other_box xMin] == [$box xMax]} {
      set right 0
    }
  }
  odb::dbBox_create $inst $left [dbu $halo_pin_edge] $right 0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set edge_inset [expr {$halo_side + 2.0}]
set north_from [expr {[um [lindex $north_gap 0]] + $edge_inset}]
set north_to   [expr {[um [lindex $north_gap 1]] - $edge_inset}]
set south_from [expr {[um $cx0] + 2.0}]
set south_to   [expr {[um [lindex $south_gap 1]] - $edge_inset}]

set_io_pin_constraint -pin_names [ports_matching $pins_west] -region left:*
set_io_pin_constraint -pin_names [ports_matching $pins_east] -region right:*
set_io_pin_constraint -pin_names [ports_matching $pins_north_gap] -region top:$north_from-$north_to
set_io_pin_constraint -pin_names [ports_matching $pins_south_gap] -region bottom:$south_from-$south_to
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -corner_avoidance 20

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_timing_setup floorplan
check_macros
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    flow_error "port [$bterm getName] has no pin"
  }
}

save_stage 2_floorplan 1
finish_stage floorplan
