# ============================================================================
# view_timing.tcl : Liberty timing model of the block at one corner
# ============================================================================

proc fail {text} {
  puts "VIEW FAIL: $text"
  exit 1
}

foreach name {FINAL_DB VIEW_CORNER SPEF VIEW_LIB} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {FINAL_DB SPEF} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

# The SRAMs have no fast view at -40 C, so the fast corner takes their
# -55 C view, as sign-off does.
set corner $::env(VIEW_CORNER)
switch -exact -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set role        slow
  }
  typical {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
    set role        typical
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set role        fast
  }
  default {
    fail "VIEW_CORNER is '$corner', not slow, typical or fast"
  }
}

# ----------------------------------------------------------------------------
# Views, layout and parasitics of this corner alone
# ----------------------------------------------------------------------------

# The model writer leaves set_timing_derate out, so at the slow corner the
# grade's derates come in through copies of the Liberty files whose delays
# are already scaled (LIBERTY_DIR).
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  lappend libraries $kit_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach library $libraries {
  if {[info exists ::env(LIBERTY_DIR)] && $::env(LIBERTY_DIR) ne ""} {
    set library [file join $::env(LIBERTY_DIR) [file tail $library]]
  }
  if {![file exists $library]} {
    fail "$library does not exist"
  }
  read_liberty $library
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Functional constraints without port drivers, clocks propagated
# ----------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# model, so the constraints are read with PORT_DRIVERS=0.
set ::env(PORT_DRIVERS) 0
set ::SIGNOFF_MODE     func
set ::SIGNOFF_CORNER   $cell_corner
set ::SIGNOFF_ROLE     $role
set ::clock_tree_built 1
set project_dir [file normalize [file join [file dirname [info script]] ..]]
read_sdc [file join $project_dir constraints ubr_engine.sdc]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name ubr_engine_$corner -cell_name ubr_engine $::env(VIEW_LIB)
report_clock_latency
puts "VIEW PASS: $corner model $::env(VIEW_LIB)"
