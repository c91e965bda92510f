# ============================================================================
# view_timing.tcl : Liberty timing model of the block at one corner
# ============================================================================

proc fail {text} {
  puts "VIEW FAIL: $text"
  exit 1
}

foreach name {FINAL_DB VIEW_CORNER VIEW_MODE SPEF VIEW_LIB VIEW_NOTES} {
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
# Mode and corner
# ----------------------------------------------------------------------------

# The functional model keeps the library name of the first releases, and
# the shift model's name tells the two apart in the chip's session.
set mode $::env(VIEW_MODE)
switch -exact -- $mode {
  func    { set library_prefix ubr_engine }
  shift   { set library_prefix ubr_engine_shift }
  default { fail "VIEW_MODE is '$mode', not func or shift" }
}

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

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_db $::env(FINAL_DB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints of the mode without port drivers, clocks propagated
# ----------------------------------------------------------------------------

# A driving cell on the clock port would be counted into every arc of the
# model, so the constraints are read with PORT_DRIVERS=0.
set ::env(PORT_DRIVERS) 0
set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_CORNER   $cell_corner
set ::SIGNOFF_ROLE     $role
set ::clock_tree_built 1
set project_dir [file normalize [file join [file dirname [info script]] ..]]

# The model writer applies the derates to the port checks and the minimum
# period, but not to the clock-to-output arcs and the clock tree paths, and
# it cannot keep a bound that ignores clock latency. The derates and the
# inputs under such a bound are noted for the post-processing.
set notes {}
foreach command {set_timing_derate set_max_delay} {
  rename $command plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::notes [list COMMAND $args]
    uplevel 1 [list plain_COMMAND {*}$args]
  }]
}
if {![info exists ::env(SIGNOFF_SDC)] || [llength $::env(SIGNOFF_SDC)] == 0} {
  fail "SIGNOFF_SDC names no constraint file"
}
foreach sdc_file $::env(SIGNOFF_SDC) {
  read_sdc [file join $project_dir $sdc_file]
}
foreach command {set_timing_derate set_max_delay} {
  rename $command {}
  rename plain_$command $command
}
set_propagated_clock [all_clocks]

set file [open $::env(VIEW_NOTES) w]
foreach note $notes {
  lassign $note command words
  if {$command eq "set_timing_derate"} {
    if {[llength $words] != 3} {
      fail "derate on objects, which the model cannot carry: $words"
    }
    set side [lsearch -inline -regexp $words {^-(early|late)$}]
    set kind [lsearch -inline -regexp $words {^-(cell|net)_delay$}]
    puts $file "derate [string range $side 1 end] [string range $kind 1 end] [lindex $words end]"
  } elseif {"-ignore_clock_latency" in $words} {
    foreach option {-from -through} {
      set position [lsearch -exact $words $option]
      if {$position < 0} {
        continue
      }
      foreach object [lindex $words $position+1] {
        if {[sta::object_type $object] eq "Port"} {
          puts $file "latency_free [get_name $object]"
        }
      }
    }
  }
}
close $file

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${library_prefix}_$corner -cell_name ubr_engine $::env(VIEW_LIB)
report_clock_latency
puts "VIEW PASS: $mode $corner model $::env(VIEW_LIB)"
