# deliberate test bug: thins the supply grid to four TopMetal1 straps a net
# ============================================================================
# thin_grid.tcl : routed layout with a thinned supply grid
# ============================================================================

# ROUTED_DEF=FILE THIN_DEF=FILE openroad -exit -no_init tests/faults/thin_grid.tcl

foreach name {ROUTED_DEF THIN_DEF} {
  if {![info exists ::env($name)]} {
    puts "THIN FAIL: $name is not set"
    exit 1
  }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
}
read_def $::env(ROUTED_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Straps kept
# ----------------------------------------------------------------------------

# One strap over each gap and macro pair keeps every rail and macro strap
# connected. The rails of the logic band stay tied to the middle two only.
set kept {
  VDD {211520 571520 991520 1411520}
  VSS {241520 601520 1021520 1441520}
}
set tied {
  VDD {211520 571520 991520 1411520}
  VSS {241520 601520 1021520 1441520}
}

# ----------------------------------------------------------------------------
# Thinning
# ----------------------------------------------------------------------------

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set band_rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {$layer eq "Metal1" && [$box getDX] > 1000000} {
        lappend band_rails [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  foreach x [dict get $kept $net_name] {
    if {$x ni $straps} {
      puts "THIN FAIL: $net_name has no strap at x = $x"
      exit 1
    }
  }

  # Every via and patch at a strap goes with the strap, and so does every
  # stack that ties a band rail to an untied strap.
  set doomed {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
      } elseif {[$box getDX] <= 4000} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      if {$x ni $straps} {
        continue
      }
      if {$x ni [dict get $kept $net_name]} {
        lappend doomed $box
      } elseif {$y in $band_rails && $x ni [dict get $tied $net_name]} {
        lappend doomed $box
      }
    }
  }
  foreach box $doomed {
    odb::dbSBox_destroy $box
  }
  puts "THIN: $net_name keeps [llength [dict get $kept $net_name]] of [llength $straps] straps, [llength $doomed] shapes removed"
}

write_def $::env(THIN_DEF)
puts "THIN PASS: $::env(THIN_DEF)"
