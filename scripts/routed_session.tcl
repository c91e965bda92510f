# ============================================================================
# routed_session.tcl : routed layout timed at one corner
# ============================================================================

# Sourced by the routed-layout checks. Needs ROUTED_DEF, SPEF and
# CHECK_CORNER (slow or fast), and a proc fail that ends the check.
# CHECK_MODE selects the constraints' mode, func unless given.

foreach name {ROUTED_DEF SPEF CHECK_CORNER} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {ROUTED_DEF SPEF} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}
set corner $::env(CHECK_CORNER)
switch -exact -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "CHECK_CORNER is '$corner', not slow or fast"
  }
}

# ----------------------------------------------------------------------------
# Views, layout and parasitics
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros       {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode, with the corner's derates
# ----------------------------------------------------------------------------

set ::SIGNOFF_MODE   func
if {[info exists ::env(CHECK_MODE)]} {
  set ::SIGNOFF_MODE $::env(CHECK_MODE)
}
set ::SIGNOFF_CORNER $cell_corner
set ::SIGNOFF_ROLE   $corner
set ::clock_tree_built 1
set project_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $project_dir grade clock_nets.tcl]
if {![info exists ::env(SIGNOFF_SDC)] || [llength $::env(SIGNOFF_SDC)] == 0} {
  fail "SIGNOFF_SDC names no constraint file"
}
foreach sdc_file $::env(SIGNOFF_SDC) {
  read_sdc [file join $project_dir $sdc_file]
}

# Every driver that has loads carries extracted parasitics. Unused macro
# outputs drive no net and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unparsed line of the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[llength $bare] loaded drivers have no parasitics, first [lindex $bare 0]"
}
