# ============================================================================
# trunk_loads.tcl : clock trunk loads and narrowest wires
# ============================================================================

# ROUTED_DEF=FILE SPEF=FILE EM_DIR=DIR openroad -exit -no_init
#   scripts/trunk_loads.tcl
# Writes trunks.tsv, or ends with TRUNK LOADS FAIL and exit code 1.

proc fail {text} {
  puts "TRUNK LOADS FAIL: $text"
  exit 1
}

foreach name {ROUTED_DEF SPEF EM_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {ROUTED_DEF SPEF} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}
set em_dir $::env(EM_DIR)
file mkdir $em_dir

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------

# Pin capacitance is taken at the typical corner, where the power was computed.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)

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
# Clock trunks
# ----------------------------------------------------------------------------

# One row a trunk net: its clock, the extracted wire capacitance, the pin
# capacitance it drives, its narrowest wire on each layer and its via with
# the fewest cuts on each cut layer.
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_dir grade clock_nets.tcl]

set scene [sta::cmd_scene]
set trunks [open $em_dir/trunks.tsv w]
puts $trunks "# written by scripts/trunk_loads.tcl from $::env(ROUTED_DEF) and $::env(SPEF)"
puts $trunks [join {clock net wire_f pin_f narrowest} \t]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set count 0
foreach clock {core_clk ring_clk} {
  foreach net [dict get [clock_tree_nets $clock] trunk] {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      fail "the timer has no net [$net getName]"
    }
    set wire_f [$sta_net wire_capacitance $scene max]
    set pin_f  [$sta_net pin_capacitance $scene max]
    if {$wire_f <= 0} {
      fail "trunk net [$net getName] has no extracted capacitance"
    }

    set narrowest [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fail "trunk net [$net getName] is not routed"
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [via_shapes $via] layer size
        } else {
          set layer [[$shape getTechLayer] getName]
          set size [expr {double(min([$shape getDX], [$shape getDY])) / $dbu}]
        }
        if {![dict exists $narrowest $layer] || $size < [dict get $narrowest $layer]} {
          dict set narrowest $layer $size
        }
      }
    }
    set sizes {}
    dict for {layer size} $narrowest {
      lappend sizes "$layer=$size"
    }
    puts $trunks [join [list $clock [$net getName] $wire_f $pin_f [join $sizes ,]] \t]
    incr count
  }
}
close $trunks
if {!$count} {
  fail "no clock trunk net found"
}

puts "TRUNK LOADS PASS: $count trunk nets in $em_dir"
