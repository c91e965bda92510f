# ============================================================================
# view_timing.tcl : Liberty timing model of the block at one corner
# ============================================================================

proc fail {text} {
  puts "VIEW FAIL: $text"
  exit 1
}

foreach name {FINAL_DB VIEW_CORNER SPEF VIEW_LIB VIEW_NOTES} {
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

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib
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
read_sdc [file join $project_dir constraints ubr_engine.sdc]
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
    set from [lsearch -exact $words -from]
    if {$from >= 0} {
      foreach object [lindex $words $from+1] {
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

write_timing_model -library_name ubr_engine_$corner -cell_name ubr_engine $::env(VIEW_LIB)
report_clock_latency
puts "VIEW PASS: $corner model $::env(VIEW_LIB)"
