# ============================================================================
# setup.tcl : kit files, stage loading and checks for every stage
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] .. grade clock_nets.tcl]

# Kit views. Technology, cells and their Liberty are the ones that sign-off
# reads, from the flow's IHP SG13G2 platform: the kit's own technology LEF
# names its top via rules otherwise, and sign-off cannot read a DEF made
# with it. The SRAM views come from the kit.
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_cells   {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set slow_libs    [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set sram_lefs  {}
foreach cell $sram_cells {
  lappend sram_lefs $kit_dir/sg13g2_sram/lef/$cell.lef
  lappend slow_libs $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
set fast_libs    [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach cell $sram_cells {
  lappend fast_libs $kit_dir/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
}
set rc_script    $platform_dir/setRC.tcl
set rc_rules     $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

set build_dir  $::env(FLOW_DIR)
set sdc_file   $::env(SDC_FILE)
set report_dir $build_dir/reports
file mkdir $report_dir

set flow_errors {}

# ----------------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------------

proc read_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc load_stage {name} {
  read_views
  read_db $::build_dir/$name.odb
  set ::block [ord::get_db_block]
  read_timing_setup
}

proc read_timing_setup {} {
  read_checked_sdc $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use_cells
}

# From the clock tree on, the session holds a slow and a fast corner. The
# constraints are read once with the slow corner's role, so the fast corner
# gets the aged late derate too, which makes its hold checks harder.
proc load_stage_corners {name} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $::build_dir/$name.odb
  set ::block [ord::get_db_block]
  read_checked_sdc $::sdc_file
  set_corner_rc
  run_hook estimates
  set_dont_use $::dont_use_cells
}

# Wire estimates per corner: the platform's values with the capacitance
# spread that extraction takes at each corner (max RC slow, min RC fast).
proc set_corner_rc {} {
  set file [open $::rc_script]
  set lines [split [read $file] "\n"]
  close $file
  foreach {corner scale} $::rc_capacitance_scale {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command words]} {
        continue
      }
      set index [lsearch -exact $words -capacitance]
      if {$index >= 0} {
        incr index
        lset words $index [expr {[lindex $words $index] * $scale}]
      }
      $command -corner $corner {*}$words
    }
  }
}

proc save_stage {name {with_def 0}} {
  write_db $::build_dir/$name.odb
  if {$with_def} {
    write_def $::build_dir/$name.def
  }
}

# Violations in a report of the router's checker; a missing report counts
# as a failure.
proc detailed_route_violations {file} {
  if {![file exists $file]} {
    flow_error "router report $file is missing"
    return -1
  }
  set handle [open $file]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# A copy of a SPEF file whose capacitance unit is scaled
proc scale_spef_capacitance {from to scale} {
  set input [open $from]
  set output [open $to w]
  set done 0
  while {[gets $input line] >= 0} {
    if {!$done && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set done 1
    }
    puts $output $line
  }
  close $input
  close $output
  if {!$done} {
    flow_error "$from has no capacitance unit"
  }
}

# Steps that need the layout tool's own commands are named hooks, kept with
# the tool's files. With no hook file the step is left to the plain commands.
proc run_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    puts "hook $name: no hook file, plain commands only"
    return
  }
  if {[info commands ::hook_$name] eq ""} {
    source $::env(LAYOUT_HOOKS)
  }
  if {[info commands ::hook_$name] ne ""} {
    ::hook_$name
  }
}

# ----------------------------------------------------------------------------
# Checks that end a stage with an error
# ----------------------------------------------------------------------------

proc flow_error {text} {
  puts "FLOW-ERROR: $text"
  lappend ::flow_errors $text
}

proc finish_stage {name} {
  if {[llength $::flow_errors] > 0} {
    puts "FLOW-FAIL: $name ended with [llength $::flow_errors] error(s)"
    exit 1
  }
  puts "FLOW-PASS: $name"
}

# Every object query of the SDC must match something. The queries are
# wrapped while the file is read, because the timer only warns.
proc read_checked_sdc {file} {
  set ::sdc_misses {}
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::flow_plain_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::flow_plain_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::flow_plain_$query ::$query
  }
  if {$status} {
    flow_error "SDC $file could not be read: $message"
  }
  foreach miss $::sdc_misses {
    flow_error "SDC query matches nothing: $miss"
  }
}

# Unconstrained endpoints, missing clocks and loops from the timer's own
# report.
proc check_timing_setup {name} {
  set report $::report_dir/${name}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set file [open $report]
  set text [read $file]
  close $file
  foreach line [split $text "\n"] {
    if {[string match "Warning:*" $line] || [string match "Error:*" $line]} {
      flow_error "timing setup: [string trim $line] (see $report)"
    }
  }
}

proc find_macro {wrapper} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] &&
        [regexp "(^|\[./\])${wrapper}\[./\]u_macro$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_error "macro of $wrapper found [llength $found] times"
    return {}
  }
  return [lindex $found 0]
}

# Every macro is placed and fixed inside the core, on the manufacturing
# grid, overlaps no other, sits in its row flush with the core edge, and
# turns its signal pins towards the band.
proc check_macros {} {
  set core [$::block getCoreArea]
  set grid [expr {int(round($::mfg_grid * [$::block getDefUnits]))}]
  set placed {}
  foreach {row orient} [list $::north_row $::north_orient $::south_row $::south_orient] {
    foreach wrapper $row {
      if {$wrapper eq {}} {
        continue
      }
      set inst [find_macro $wrapper]
      if {$inst eq {}} {
        continue
      }
      set box [$inst getBBox]
      set name [$inst getName]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        flow_error "macro $name is [$inst getPlacementStatus], not fixed"
      }
      if {[$inst getOrient] ne $orient} {
        flow_error "macro $name is [$inst getOrient], its row wants $orient"
      }
      if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
          [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        flow_error "macro $name lies outside the core"
      }
      if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        flow_error "macro $name is off the manufacturing grid"
      }
      if {$orient eq $::north_orient && [$box yMax] != [$core yMax]} {
        flow_error "macro $name is not flush with the north core edge"
      }
      if {$orient eq $::south_orient && [$box yMin] != [$core yMin]} {
        flow_error "macro $name is not flush with the south core edge"
      }
      set pin_y 0.0
      set pins 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          set pin_box [$iterm getBBox]
          set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
          incr pins
        }
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$pins == 0} {
        flow_error "macro $name has no signal pins"
      } elseif {$orient eq $::north_orient && $pin_y / $pins > $middle} {
        flow_error "macro $name turns its pins away from the band"
      } elseif {$orient eq $::south_orient && $pin_y / $pins < $middle} {
        flow_error "macro $name turns its pins away from the band"
      }
      foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          flow_error "macro $name overlaps [$other getName]"
        }
      }
      lappend placed $inst
    }
  }
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr count
    }
  }
  if {$count != [llength $placed]} {
    flow_error "design holds $count macros, the rows name [llength $placed]"
  }
}

# Every supply pin of every instance is on a supply net, each supply net
# reaches every instance through the grid, and every Metal4 supply shape of
# a macro carries a via up to the straps.
proc check_supplies {} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      set vias {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" &&
              [[[$sbox getBlockVia] getBottomLayer] getName] eq "Metal4"} {
            lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
      set shapes 0
      set bare 0
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne "Metal4"} {
          continue
        }
        incr shapes
        set reached 0
        foreach via $vias {
          lassign $via x0 y0 x1 y1
          if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          incr bare
        }
      }
      if {$shapes == 0 || $bare > 0} {
        flow_error "supply pin [$inst getName]/[[$iterm getMTerm] getName]: $bare of $shapes Metal4 shapes reach no strap"
      }
    }
  }

  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        flow_error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_error "power grid of $net: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Slack by corner
# ----------------------------------------------------------------------------

# Worst setup and hold slack of every path group at each corner, then the
# totals over both corners.
proc report_corner_slack {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
      with_output_to_variable text [list report_checks -path_delay $delay -scenes $corner -format slack_only]
      puts $out "$side, $corner corner"
      puts $out $text
    }
  }
  with_output_to_variable text {report_tns -max -digits 3}
  puts $out "setup $text"
  with_output_to_variable text {report_tns -min -digits 3}
  puts $out "hold $text"
  close $out
}

# ----------------------------------------------------------------------------
# Clock tree figures and structure
# ----------------------------------------------------------------------------

# Early and late arrival of the rising edge at every edge-triggered sink of
# a clock, macros included: {pin {early late}} for one corner.
# The test port clock pins of the macros have checks but no output arc, so
# they are not register clock pins. Every macro clock pin is taken by name,
# and a pin that the clock does not reach shows no arrival of it.
proc clock_sink_arrivals {clock corner} {
  set pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![is_macro_pin [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach name $::macro_clock_pins {
        lappend pins [get_pins [string map {\\ ""} [$inst getName]]/$name]
      }
    }
  }
  set found [dict create]
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set found [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

proc is_macro_pin {name} {
  set inst [$::block findInst [string map {\\ ""} [file dirname $name]]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [file dirname $name]]
  }
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# Insertion delay, skew and macro offsets from the late arrivals, which
# carry the corner's late derate. Returns the number of limits broken.
proc report_clock_sinks {file} {
  set out [open $file w]
  set broken 0
  puts $out [format "%-9s %-6s %6s %9s %9s %9s %9s %9s" clock corner sinks min_ns mean_ns max_ns skew_ns macro_ns]
  foreach clock {core_clk ring_clk} {
    foreach corner {slow fast} {
      set arrivals [clock_sink_arrivals $clock $corner]
      set registers {}
      set macros {}
      set all {}
      dict for {pin times} $arrivals {
        set late [lindex $times 1]
        lappend all $late
        if {[is_macro_pin $pin]} {
          lappend macros $pin $late
        } else {
          lappend registers $late
        }
      }
      if {![llength $registers]} {
        puts $out "$clock $corner: no register clock pin has an arrival"
        incr broken
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$registers] / double([llength $registers])}]
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      set worst_macro 0.0
      foreach {pin late} $macros {
        set worst_macro [expr {max($worst_macro, abs($late - $mean))}]
      }
      puts $out [format "%-9s %-6s %6d %9.3f %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $all] \
        $low $mean $high [expr {$high - $low}] $worst_macro]
      if {$clock eq "core_clk"} {
        if {$high > $::max_insertion || $high - $low > $::max_skew || $worst_macro > $::max_macro_offset} {
          incr broken
        }
        foreach {pin late} $macros {
          puts $out [format "    %-40s %9.3f %+9.3f" $pin $late [expr {$late - $mean}]]
        }
      }
    }
  }
  close $out
  return $broken
}

# Every clock net drives at most the fanout limit, and every leaf net is
# driven by a buffer of the leaf sizes.
proc check_clock_structure {} {
  set nets [clock_tree_nets {core_clk ring_clk}]
  foreach kind {trunk leaf} {
    foreach net [dict get $nets $kind] {
      set loads 0
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getMaster]
        }
      }
      if {$loads > $::max_fanout} {
        flow_error "clock net [$net getName] drives $loads pins"
      }
      if {$kind eq "leaf" && ($driver eq {} || [$driver getName] ni $::leaf_drivers)} {
        set name [expr {$driver eq {} ? "a port" : [$driver getName]}]
        flow_error "leaf clock net [$net getName] is driven by $name"
      }
    }
  }
}
