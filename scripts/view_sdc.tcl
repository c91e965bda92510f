# ============================================================================
# view_sdc.tcl : constraints of a mode written out with every value resolved
# ============================================================================

proc fail {text} {
  puts "VIEW FAIL: $text"
  exit 1
}

foreach name {FINAL_DB SLOW_SPEF TYPICAL_SPEF FAST_SPEF VIEW_MODE VIEW_SDC SIGNOFF_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set sdc_names   $::env(SIGNOFF_SDC)
if {[llength $sdc_names] == 0} {
  fail "SIGNOFF_SDC names no constraint file"
}
set sdc_files [lmap name $sdc_names {file join $project_dir $name}]

set mode $::env(VIEW_MODE)
switch -exact -- $mode {
  func    { set view_name ubr_engine.sdc;       set mode_name functional }
  shift   { set view_name ubr_engine_shift.sdc; set mode_name shift }
  default { fail "VIEW_MODE is '$mode', not func or shift" }
}

# ----------------------------------------------------------------------------
# Reference registers of the port budgets
# ----------------------------------------------------------------------------

# Port delays count from the register nearest the mean clock arrival. With
# all three corners loaded, the register is the one nearest the mean at
# every corner, so that one file serves them all.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros       {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
define_corners slow typical fast
foreach {corner cell_corner sram_corner} {
  slow    slow_1p08V_125C slow_1p08V_125C
  typical typ_1p20V_25C   typ_1p20V_25C
  fast    fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $macros {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
}
read_db $::env(FINAL_DB)
read_spef -corner slow    $::env(SLOW_SPEF)
read_spef -corner typical $::env(TYPICAL_SPEF)
read_spef -corner fast    $::env(FAST_SPEF)

set ::env(PORT_DRIVERS) 0
set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_CORNER   slow_1p08V_125C
set ::SIGNOFF_ROLE     slow
set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  read_sdc $sdc_file
}

set reference_pins [dict create]
foreach clock {core_clk ring_clk} {
  set options [at_mean_arrival $clock]
  set index [lsearch -exact $options -reference_pin]
  if {$index < 0} {
    fail "no reference register found for $clock"
  }
  dict set reference_pins $clock [get_full_name [lindex $options $index+1]]
  puts "reference register of $clock: [dict get $reference_pins $clock]"
}

# ----------------------------------------------------------------------------
# Constraints replayed as text
# ----------------------------------------------------------------------------

# The project constraints run again in a plain interpreter whose constraint
# commands print themselves with their arguments evaluated. Each command
# takes along the comments above it, back to the command before it or to the
# section title, whichever is nearer.
set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_clock_groups set_clock_latency set_clock_transition set_case_analysis
  set_driving_cell set_load set_input_transition set_max_fanout set_max_transition
  set_max_capacitance set_timing_derate set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_data_check
}
set replay_body {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set lists   {all_clocks all_inputs all_outputs all_registers current_design}

  # A variable that holds one found object is a list of one query.
  proc word {item} {
    if {[regexp {^\[(get_|all_|current_design)} $item]} {
      return $item
    }
    if {[string index $item 0] eq "\{" && [llength $item] == 1 &&
        [regexp {^\[(get_|all_)} [lindex $item 0]]} {
      return [lindex $item 0]
    }
    return [list $item]
  }

  foreach command $constraint_commands {
    proc $command {args} [string map [list NAME $command] {
      set frame [info frame [expr {[info frame] - 1}]]
      if {![dict exists $frame file] || ![dict exists $frame line]} {
        error "NAME is not called from a constraint file"
      }
      emit [dict get $frame file] [dict get $frame line] [join [concat NAME [lmap item $args {word $item}]]]
    }]
  }
  # A query by filter or by other objects names nothing that the view can
  # keep, so the layout answers it, one query a found object.
  foreach query $queries {
    proc $query {args} [string map [list NAME $query] {
      if {"-filter" in $args || "-of_objects" in $args} {
        return [resolve NAME $args]
      }
      set flags {}
      set patterns {}
      foreach item $args {
        if {[string match -* $item]} {
          lappend flags $item
        } else {
          lappend patterns {*}$item
        }
      }
      set names [expr {[llength $patterns] == 1 ? [list [lindex $patterns 0]] : "{[join $patterns]}"}]
      return "\[[join [concat NAME $flags [list $names]]]\]"
    }]
  }
  foreach name $lists {
    proc $name {args} [string map [list NAME $name] {
      return "\[[join [concat NAME $args]]\]"
    }]
  }

  # Helpers outside the project are not read, and the reference register
  # stands in for the mean clock arrival.
  rename source plain_source
  proc source {file} {
    if {![string match "$::project_dir/*" [file normalize $file]]} {
      return
    }
    uplevel #0 [list plain_source $file]
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -reference_pin "\[get_pins [list [reference_pin $clock]]\]"]
  }
}

set emitted {}
set last_line [dict create]

proc file_lines {name} {
  if {![dict exists $::file_cache $name]} {
    set file [open $name]
    dict set ::file_cache $name [split [read $file] "\n"]
    close $file
  }
  return [dict get $::file_cache $name]
}
set file_cache [dict create]

# Each object that a query by filter or by other objects finds, as a query
# by its full name. Arguments that are such queries are answered first.
proc resolve {query words} {
  set words [lmap word $words {
    expr {[regexp {^\[get_[a-z_]+ .*\]$} $word] ? [uplevel #0 [list subst $word]] : $word}
  }]
  return [lmap object [$query {*}$words] {
    format {[%s %s]} $query [list [get_full_name $object]]
  }]
}

proc emit {file line text} {
  set lines [file_lines $file]
  set from [expr {[dict exists $::last_line $file] ? [dict get $::last_line $file] : 0}]
  dict set ::last_line $file $line
  set gap [lrange $lines $from [expr {$line - 2}]]

  # A section title is a comment between two ruled lines of dashes.
  set title {}
  set start 0
  for {set index 0} {$index + 2 < [llength $gap]} {incr index} {
    if {[regexp {^#\s*-{10,}\s*$} [lindex $gap $index]] &&
        [regexp {^#\s*-{10,}\s*$} [lindex $gap $index+2]]} {
      set title [string trim [string range [lindex $gap $index+1] 1 end]]
      set start [expr {$index + 3}]
    }
  }
  if {$title ne {}} {
    lappend ::emitted "" "# [string repeat - 77]" "# $title" "# [string repeat - 77]" ""
  }
  # A comment above a constraint that did not run belongs to a branch of
  # the other mode, and is left out with it. A comment inside a loop is
  # written once, at its first pass.
  set block {}
  set number [expr {$from + $start}]
  foreach item [lrange $gap $start end] {
    incr number
    set item [string trim $item]
    if {[string match "#*" $item] && ![regexp {^#\s*[-=]{10,}} $item]} {
      if {![dict exists $::comments_written "$file $number"]} {
        dict set ::comments_written "$file $number" 1
        lappend block $item
      }
    } elseif {[llength $block]} {
      if {[lindex [split $item] 0] ni $::constraint_commands} {
        lappend ::emitted {*}$block
      }
      set block {}
    }
  }
  lappend ::emitted {*}$block
  lappend ::emitted $text
}

# The files are replayed at each corner's own name, because the memory
# checks take their values by it.
proc replay {role corner} {
  set ::emitted {}
  set ::last_line [dict create]
  set ::comments_written [dict create]
  set child [interp create]
  $child eval [list set project_dir $::project_dir]
  $child eval [list set constraint_commands $::constraint_commands]
  $child eval $::replay_body
  $child alias emit emit
  $child alias resolve resolve
  $child alias reference_pin apply {{clock} {dict get $::reference_pins $clock}}
  $child eval {set ::env(PORT_DRIVERS) 0}
  foreach {name value} [list SIGNOFF_MODE $::mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role clock_tree_built 1] {
    $child eval [list set ::$name $value]
  }
  foreach sdc_file $::sdc_files {
    $child eval [list plain_source $sdc_file]
  }
  interp delete $child
  return $::emitted
}

set slow_lines    [replay slow    slow_1p08V_125C]
set typical_lines [replay typical typ_1p20V_25C]
set fast_lines    [replay fast    fast_1p32V_m40C]

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------

set corner_notes {}
foreach {label lines} [list typical $typical_lines fast $fast_lines] {
  foreach line $lines {
    if {$line ni $slow_lines} {
      lappend corner_notes "#   $label: $line"
    }
  }
}
foreach line $slow_lines {
  if {$line ni $typical_lines || $line ni $fast_lines} {
    lappend corner_notes "#   slow (this file): $line"
  }
}

set out [open $::env(VIEW_SDC) w]
puts $out "# [string repeat = 77]"
puts $out "# $view_name : $mode_name constraints of the routed block"
puts $out "# [string repeat = 77]"
puts $out ""
puts $out "# Generated by make views from [join $sdc_names {, }]"
puts $out "# and the grade scripts, for the $mode_name mode with clocks propagated."
puts $out "# Do not edit."
puts $out "# Port delays count from the clock arrival at a reference register, the"
puts $out "# one nearest the mean arrival at the slow, typical and fast corners."
puts $out "# Drivers are left to the chip. The derates are those of the slow corner"
puts $out "# at end of life. The other corners differ in these lines:"
puts $out [join $corner_notes "\n"]
puts $out [join $slow_lines "\n"]
close $out
puts "VIEW PASS: $mode constraints $::env(VIEW_SDC)"
