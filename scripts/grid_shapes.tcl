# ============================================================================
# grid_shapes.tcl : supply grid wires, vias and pins of a layout
# ============================================================================

# ROUTED_DEF=FILE EM_DIR=DIR openroad -exit -no_init scripts/grid_shapes.tcl
# Writes grid_shapes.tsv, or ends with GEOMETRY FAIL and exit code 1.

proc fail {text} {
  puts "GEOMETRY FAIL: $text"
  exit 1
}

foreach name {ROUTED_DEF EM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file exists $::env(ROUTED_DEF)]} {
  fail "$::env(ROUTED_DEF) does not exist"
}
set em_dir $::env(EM_DIR)
file mkdir $em_dir

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc via_shapes {via} {
  set cut_layer ""
  set cuts 0
  set metal [dict create]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      incr cuts
    } else {
      dict lappend metal [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [list $cut_layer $cuts $metal]
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

# One row a wire, via, macro pin or cell pin, in database units. A via row holds
# its cut layer, its cut count and the span of its metal on either side.
set grid [open $em_dir/grid_shapes.tsv w]
puts $grid "# written by scripts/grid_shapes.tcl from $::env(ROUTED_DEF)"
puts $grid "dbu\t$dbu"
puts $grid [join {net kind layer x0 y0 x1 y1 cuts below above} \t]
set master_pins [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $grid [join [list $net_name wire [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 - -] \t]
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [via_shapes $via] cut_layer cuts metal
      lassign [$box getViaXY] x y
      set layers [dict keys $metal]
      if {$cut_layer eq "" || [llength $layers] != 2} {
        fail "via [$via getName] of $net_name has no cut or not two metal layers"
      }
      set span {}
      foreach layer $layers {
        foreach rect [dict get $metal $layer] {
          lassign $rect x0 y0 x1 y1
          if {![llength $span]} {
            set span [list $x0 $y0 $x1 $y1]
          } else {
            lassign $span sx0 sy0 sx1 sy1
            set span [list [expr {min($sx0, $x0)}] [expr {min($sy0, $y0)}] [expr {max($sx1, $x1)}] [expr {max($sy1, $y1)}]]
          }
        }
      }
      lassign $span x0 y0 x1 y1
      set below [lindex $layers 0]
      set above [lindex $layers 1]
      if {[[[ord::get_db_tech] findLayer $below] getRoutingLevel] > [[[ord::get_db_tech] findLayer $above] getRoutingLevel]} {
        lassign [list $above $below] below above
      }
      puts $grid [join [list $net_name via $cut_layer [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}] $cuts $below $above] \t]
    }
  }

  # Macro supply pins carry the strap current into the macros, and the
  # cells' own supply pins join the rails. The solver meshes both.
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set kind   [expr {[$master isBlock] ? "pin" : "cellpin"}]
    set key    "[$master getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $master_pins $key]} {
      set rects {}
      foreach pin [[$iterm getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
          lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set master_pins $key $rects
    }
    set ox     [[$inst getBBox] xMin]
    set oy     [[$inst getBBox] yMin]
    set width  [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach rect [dict get $master_pins $key] {
      lassign $rect layer x0 y0 x1 y1
      switch -exact -- $orient {
        R0    { }
        MX    { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        MY    { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
        R180  {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default { fail "[$inst getName] has orientation $orient" }
      }
      puts $grid [join [list $net_name $kind $layer [expr {$ox + $x0}] [expr {$oy + $y0}] \
        [expr {$ox + $x1}] [expr {$oy + $y1}] 0 - -] \t]
    }
  }
}
close $grid


puts "GEOMETRY PASS: grid shapes of $::env(ROUTED_DEF) in $em_dir"
