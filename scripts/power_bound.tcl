# ============================================================================
# power_bound.tcl : instance power at the data activity bound
# ============================================================================

# ROUTED_DEF=FILE SPEF=FILE WORKLOAD_TABLE=FILE POWER_TABLE=FILE
#   openroad -exit -no_init scripts/power_bound.tcl
# Writes the table, or ends with POWER FAIL and exit code 1.

proc fail {text} {
  puts "POWER FAIL: $text"
  exit 1
}

foreach name {ROUTED_DEF SPEF WORKLOAD_TABLE POWER_TABLE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {ROUTED_DEF SPEF WORKLOAD_TABLE} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}

# ----------------------------------------------------------------------------
# Views, layout, parasitics and constraints at the typical corner
# ----------------------------------------------------------------------------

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

set ::SIGNOFF_MODE   func
set ::SIGNOFF_CORNER typ_1p20V_25C
set ::SIGNOFF_ROLE   typical
set ::clock_tree_built 1
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_dir grade clock_nets.tcl]
if {![info exists ::env(SIGNOFF_SDC)] || [llength $::env(SIGNOFF_SDC)] == 0} {
  fail "SIGNOFF_SDC names no constraint file"
}
foreach sdc_file $::env(SIGNOFF_SDC) {
  read_sdc [file join $project_dir $sdc_file]
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

# Every clock net, gated ones included, toggles twice a period of its clock,
# as if every gate were open.
set core_period 7.52e-9
set ring_period 40.0e-9
set clock_density [dict create]
foreach {clock period} [list core_clk $core_period ring_clk $ring_period] {
  set nets [clock_tree_nets $clock]
  foreach net [concat [dict get $nets trunk] [dict get $nets leaf]] {
    foreach iterm [$net getITerms] {
      set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      dict set clock_density $name [expr {2.0 / $period}]
    }
    foreach bterm [$net getBTerms] {
      dict set clock_density [$bterm getName] [expr {2.0 / $period}]
    }
  }
}

# Every other pin changes once per core_clk cycle, the most that a net fed
# from registers can do without glitches. Ring domain pins take the same
# rate, which is five times their own.
set data_density [expr {1.0 / $core_period}]
set clock_pins 0
set data_pins  0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[dict exists $clock_density $name]} {
    sta::set_power_pin_activity $pin [dict get $clock_density $name] 0.5
    incr clock_pins
  } else {
    sta::set_power_pin_activity $pin $data_density 0.5
    incr data_pins
  }
}
foreach port [get_ports *] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set name [get_full_name $port]
  if {[dict exists $clock_density $name]} {
    sta::set_power_input_port_activity $port [dict get $clock_density $name] 0.5
  } else {
    sta::set_power_input_port_activity $port $data_density 0.5
  }
}
if {$clock_pins == 0} {
  fail "no clock pin found"
}

# ----------------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------------

# The scan pins are held by case analysis here, so a few cells on them draw
# less than in the workload. Each instance takes the larger of its two powers.
set workload [dict create]
set input [open $::env(WORKLOAD_TABLE)]
gets $input header
if {$header ne [join {instance cell internal_w switching_w leakage_w total_w} \t]} {
  fail "$::env(WORKLOAD_TABLE) has the header '$header'"
}
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    fail "unparsed line of $::env(WORKLOAD_TABLE): $line"
  }
  dict set workload [lindex $fields 0] [lrange $fields 2 5]
}
close $input

set table [open $::env(POWER_TABLE) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set total  0.0
set raised 0
foreach inst [sta::network_leaf_instances] {
  set name  [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {![dict exists $workload $name]} {
    fail "$name has no power in $::env(WORKLOAD_TABLE)"
  }
  if {[lindex [dict get $workload $name] 3] > [lindex $power 3]} {
    set power [dict get $workload $name]
    incr raised
  }
  puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
  set total [expr {$total + [lindex $power 3]}]
}
close $table

puts [format "POWER PASS: %.2f mW with %d clock pins and %d data pins, %d instances at their workload power" \
  [expr {$total * 1e3}] $clock_pins $data_pins $raised]
