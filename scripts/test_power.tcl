# ============================================================================
# test_power.tcl : instance power over a memory test window
# ============================================================================

# FINAL_DB=FILE or ROUTED_DEF=FILE, SPEF=FILE VCD=FILE POWER_TABLE=FILE
# [VCD_SCOPE=PATH]. Writes the table, or ends with TEST POWER FAIL and exit
# code 1.

proc fail {text} {
  puts "TEST POWER FAIL: $text"
  exit 1
}

set layout FINAL_DB
if {![info exists ::env(FINAL_DB)]} {
  set layout ROUTED_DEF
}
foreach name [list $layout SPEF VCD POWER_TABLE] {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name [list $layout SPEF VCD] {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}
set scope ubr_tb/dut
if {[info exists ::env(VCD_SCOPE)]} {
  set scope $::env(VCD_SCOPE)
}

# ----------------------------------------------------------------------------
# Views, layout, parasitics and constraints at the typical corner
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
if {$layout eq "FINAL_DB"} {
  read_db $::env(FINAL_DB)
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  }
  read_def $::env(ROUTED_DEF)
}
read_spef $::env(SPEF)

set ::SIGNOFF_MODE   func
set ::SIGNOFF_CORNER typ_1p20V_25C
set ::SIGNOFF_ROLE   typical
set ::clock_tree_built 1
set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(SIGNOFF_SDC)] || [llength $::env(SIGNOFF_SDC)] == 0} {
  fail "SIGNOFF_SDC names no constraint file"
}
foreach sdc_file $::env(SIGNOFF_SDC) {
  read_sdc [file join $project_dir $sdc_file]
}

# ----------------------------------------------------------------------------
# Activity of the window
# ----------------------------------------------------------------------------

# The dump holds the window alone, so its whole length is averaged.
read_vcd -scope $scope $::env(VCD)

with_output_to_variable annotation {report_activity_annotation}
puts $annotation
set annotated 0
set total_pins 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*([A-Za-z][A-Za-z ]*[a-z])\s+(\d+)\s*$} $line -> source count]} {
    if {[string tolower $source] ne "unannotated"} {
      incr annotated $count
    }
    incr total_pins $count
  }
}
if {$total_pins == 0} {
  fail "no pin counted in the annotation report"
}
set covered [expr {double($annotated) / $total_pins}]
if {$covered < 0.95} {
  fail [format "the dump gives the activity of %.1f %% of the pins, not 95 %%" [expr {$covered * 100}]]
}

# ----------------------------------------------------------------------------
# Power of each instance and of each group
# ----------------------------------------------------------------------------

report_power

set table [open $::env(POWER_TABLE) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
}
close $table

puts [format "TEST POWER PASS: %.3f mW, %.1f %% of %d pins annotated from %s" \
  [expr {$total * 1e3}] [expr {$covered * 100}] $total_pins [file tail $::env(VCD)]]
