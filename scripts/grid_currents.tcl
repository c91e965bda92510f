# ============================================================================
# grid_currents.tcl : supply grid segment currents for one power table
# ============================================================================

# ROUTED_DEF=FILE POWER_TABLE=FILE CURRENT_DIR=DIR openroad -exit -no_init
#   scripts/grid_currents.tcl
# Writes VDD.current.csv and VSS.current.csv, or ends with GRID FAIL and
# exit code 1.

proc fail {text} {
  puts "GRID FAIL: $text"
  exit 1
}

foreach name {ROUTED_DEF POWER_TABLE CURRENT_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {ROUTED_DEF POWER_TABLE} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}
set current_dir $::env(CURRENT_DIR)
file mkdir $current_dir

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
set tech  [ord::get_db_tech]

# Sheet and cut resistances from the kit's technology LEF
set lef [open $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s} $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
  }
}
close $lef

# ----------------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------------

set table [open $::env(POWER_TABLE)]
gets $table header
set columns [split $header "\t"]
set name_column  [lsearch -exact $columns instance]
set total_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $total_column < 0} {
  fail "$::env(POWER_TABLE) has no instance and total_w columns"
}
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $columns] || ![string is double -strict [lindex $fields $total_column]]} {
    fail "unparsed line of $::env(POWER_TABLE): $line"
  }
  dict set watts [lindex $fields $name_column] [lindex $fields $total_column]
}
close $table

set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  } elseif {![string match "*fill*" [[$inst getMaster] getName]]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing placed instances have no power in $::env(POWER_TABLE)"
}

# ----------------------------------------------------------------------------
# Solve each net
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0

# The solver feeds a net through its pins. The block's supply pins lie on the
# TopMetal1 straps, where the chip's grid meets them, so every strap becomes
# one source along its whole length.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps]} {
    fail "$net_name has no TopMetal1 strap"
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    fail "$net_name has no port"
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  foreach strap $straps {
    odb::dbBox_create $pin [$tech findLayer TopMetal1] {*}$strap
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $net_name -enable_em \
    -voltage_file $current_dir/$net_name.voltage.csv \
    -em_outfile $current_dir/$net_name.current.csv
  if {![file exists $current_dir/$net_name.current.csv]} {
    fail "no currents written for $net_name"
  }
}

puts "GRID PASS: currents in $current_dir"
