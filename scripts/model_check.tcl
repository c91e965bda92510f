# ============================================================================
# model_check.tcl : port figures of the flat block or its model
# ============================================================================

# CHECK_SIDE=flat|model CHECK_MODE=func|shift CHECK_CORNER=slow|typical|fast FIGURES=FILE
#   openroad -exit -no_init scripts/model_check.tcl
# flat reads ROUTED_DEF and SPEF; model reads MODEL_LIB, BLOCK_LEF, NETLIST
# and the flat side's FIGURES as FRAME. Ends with FIGURES PASS or FIGURES FAIL.

proc fail {text} {
  puts "FIGURES FAIL: $text"
  exit 1
}

set side_inputs {
  flat  {ROUTED_DEF SPEF}
  model {MODEL_LIB BLOCK_LEF NETLIST FRAME}
}
foreach name {CHECK_SIDE CHECK_MODE CHECK_CORNER FIGURES} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set side $::env(CHECK_SIDE)
if {![dict exists $side_inputs $side]} {
  fail "CHECK_SIDE is '$side', not flat or model"
}
foreach name [dict get $side_inputs $side] {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}

set mode $::env(CHECK_MODE)
if {$mode ni {func shift}} {
  fail "CHECK_MODE is '$mode', not func or shift"
}

set corner $::env(CHECK_CORNER)
switch -exact -- $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  typical {
    set cell_corner typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    fail "CHECK_CORNER is '$corner', not slow, typical or fast"
  }
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros       {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib

# ----------------------------------------------------------------------------
# Flat block: routed layout and parasitics
# ----------------------------------------------------------------------------

if {$side eq "flat"} {
  foreach macro $macros {
    read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
    read_liberty $kit_dir/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  read_def $::env(ROUTED_DEF)
  read_spef $::env(SPEF)
  set design [[ord::get_db_block] getName]

  # A net left without parasitics would make the flat side look better
  # than it is, and hide an optimistic model.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set bare 0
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
      incr bare
    }
  }
  if {$bare} {
    fail "$bare loaded drivers have no parasitics"
  }
}

# ----------------------------------------------------------------------------
# Model: the block's cell in a harness with the same ports
# ----------------------------------------------------------------------------

# The harness is written from the module header of the routed netlist, so
# that new ports come along without a change here.
if {$side eq "model"} {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(MODEL_LIB)

  # Header lines only: the port list, then its declarations up to the
  # first wire or cell.
  set file [open $::env(NETLIST)]
  set header ""
  while {[gets $file line] >= 0} {
    if {[string match "*);*" $header] &&
        ([regexp {^\s*(wire|assign)\M} $line] || [regexp {^\s*\w+\s+\S+\s*\(} $line])} {
      break
    }
    append header $line "\n"
  }
  close $file
  if {![regexp {module\s+(\w+)\s*\(([^;]*)\);(.*)$} $header -> design port_list declarations]} {
    fail "no module header found in $::env(NETLIST)"
  }
  set ports {}
  foreach line [split $declarations ";"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(input|output)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)$} $line -> direction range name]} {
      fail "unparsed port declaration in $::env(NETLIST): $line"
    }
    lappend ports $direction $range $name
  }
  set names [lmap item [split $port_list ","] {string trim $item}]
  if {[llength $names] != [llength $ports] / 3} {
    fail "$::env(NETLIST) declares [expr {[llength $ports] / 3}] of its [llength $names] ports"
  }

  set harness [file join [file dirname $::env(FIGURES)] ${design}_harness.v]
  set file [open $harness w]
  puts $file "module ${design}_harness ([join $names {, }]);"
  foreach {direction range name} $ports {
    puts $file "  $direction $range $name;"
  }
  puts $file "  $design u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $file "endmodule"
  close $file

  read_verilog $harness
  link_design ${design}_harness
}

# ----------------------------------------------------------------------------
# Port budgets of the mode
# ----------------------------------------------------------------------------

# Port delays are counted here from the clock edge at the source shifted by
# the flat block's mean register arrival (later for inputs, earlier for
# outputs), which the model side takes from the flat side's figures. Both
# sides then get exactly the same port timing, where a reference register
# would exist in the flat block alone.
set ::SIGNOFF_MODE     $mode
set ::SIGNOFF_CORNER   $cell_corner
set ::SIGNOFF_ROLE     $corner
set ::clock_tree_built 1
set project_dir [file normalize [file join [file dirname [info script]] ..]]

# The port budgets' helper is replaced once it is read, because its
# reference register exists in the flat block alone. Port delays are held
# back until the mean arrivals are known.
set port_delays {}
rename source plain_source
proc source {args} {
  uplevel 1 [list plain_source {*}$args]
  proc ::at_mean_arrival {clock} {
    return [list -clock $clock]
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command plain_$command
  proc $command {args} [string map [list COMMAND $command] {
    lappend ::port_delays COMMAND $args
  }]
}
if {![info exists ::env(SIGNOFF_SDC)] || [llength $::env(SIGNOFF_SDC)] == 0} {
  fail "SIGNOFF_SDC names no constraint file"
}
# The harness holds the block as one cell with no memory inside, so the
# model side reads the block's own constraints alone. The files after it
# time pins inside the block, which no model arc reaches.
set sdc_files $::env(SIGNOFF_SDC)
if {$side eq "model"} {
  set sdc_files [lrange $sdc_files 0 0]
}
foreach sdc_file $sdc_files {
  read_sdc [file join $project_dir $sdc_file]
}
rename source {}
rename plain_source source
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename plain_$command $command
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set arrivals [dict create]
if {$side eq "flat"} {
  foreach clock $clocks {
    dict set arrivals $clock [mean_clock_arrival $clock]
  }
} else {
  set file [open $::env(FRAME)]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "mean_arrival"} {
      dict set arrivals [lindex $line 2] [lindex $line 3]
    }
  }
  close $file
  foreach clock $clocks {
    if {![dict exists $arrivals $clock]} {
      fail "$::env(FRAME) gives no mean arrival of $clock"
    }
  }
}

# The delay is the first word that is neither an option nor its value.
foreach {command words} $port_delays {
  set clock ""
  set shifted {}
  set delay_done 0
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-clock -reference_pin}} {
      set value [lindex $words [incr index]]
      if {$word eq "-clock"} {
        set clock [get_name [lindex [get_clocks $value] 0]]
      }
      lappend shifted $word $value
    } elseif {!$delay_done && [string is double -strict $word]} {
      if {$clock eq ""} {
        fail "$command without a clock: $words"
      }
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      lappend shifted [expr {$word + $sign * [dict get $arrivals $clock]}]
      set delay_done 1
    } else {
      lappend shifted $word
    }
  }
  if {!$delay_done} {
    fail "$command without a delay: $words"
  }
  $command {*}$shifted
}

# The model carries the grade's derates in its own figures, so the chip
# must not derate the block's cell again.
if {$side eq "model"} {
  set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
  set_timing_derate -cell_delay -late  1.0 [get_cells u_block]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set out [open $::env(FIGURES) w]
foreach clock $clocks {
  puts $out [format "mean_arrival - %s %.4f" $clock [dict get $arrivals $clock]]
}

# One path comes back for each path group, so the least slack is taken.
proc worst {args} {
  set slacks [lmap end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    get_property $end slack
  }]
  if {[llength $slacks] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc port_figures {out suffix} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $::clocks} {
      continue
    }
    foreach clock $::clocks {
      if {$direction eq "input"} {
        set setup [worst -from $port -to [get_clocks $clock] -path_delay max]
        set hold  [worst -from $port -to [get_clocks $clock] -path_delay min]
        set kinds [list input_setup $setup input_hold $hold]
      } else {
        set setup [worst -from [get_clocks $clock] -to $port -path_delay max]
        set hold  [worst -from [get_clocks $clock] -to $port -path_delay min]
        set kinds [list output_max $setup output_min $hold]
      }
      foreach {kind slack} $kinds {
        if {$slack ne ""} {
          puts $out [format "%s%s %s %s %.4f" $kind $suffix $name $clock $slack]
        }
      }
    }
  }
}

port_figures $out ""

# ----------------------------------------------------------------------------
# Other slews and loads
# ----------------------------------------------------------------------------

# The chip may drive and load the ports otherwise than the budgets assume,
# so the port figures are written again with a strong driver and a light
# load, with a weak driver behind 0.1 pF of wire and a heavy load, and with
# a weak driver and 1 fF loads on no wire. The weak driver's delay then
# depends on the pin capacitance that each side shows. The clock ports keep
# their drivers, so the clock trees stay as above.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clocks} {
    lappend data_inputs $port
  }
}
foreach {point driver wire load} {
  sharp sg13g2_buf_16 0.0 0.005
  soft  sg13g2_buf_1  0.1 0.100
  light sg13g2_buf_1  0.0 0.001
} {
  set_driving_cell -lib_cell $driver -pin X $data_inputs
  set_load $wire $data_inputs
  set_load $load [all_outputs]

  # The parasitics are read again, because OpenSTA keeps each net's reduced
  # parasitics with the port loads of its first delay calculation.
  if {$side eq "flat"} {
    read_spef $::env(SPEF)
  }
  port_figures $out "@$point"
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Flat: the earliest and the latest arrival of each clock edge over the
# register and macro clock pins. Model: the arrival and slew at the block's
# clock pin, to which the model's clock tree paths are added later. Times
# count from the edge at the clock source.
proc clock_arrivals {pin clock} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set found {}
  foreach {edge mark} {rise {\^} fall v} {
    if {![regexp "\\($clock $mark\\) r (\\S+) f (\\S+)" $text -> rising falling]} {
      continue
    }
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    foreach times [list $rising $falling] {
      if {[scan $times %f:%f early late] == 2} {
        dict set found $edge [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
      }
    }
  }
  foreach edge {rise fall} {
    if {![dict exists $found $edge]} {
      fail "no $edge arrival of $clock at [get_full_name $pin]"
    }
  }
  return $found
}

foreach clock $clocks {
  puts $out [format "period - %s %.4f" $clock [get_property [get_clocks $clock] period]]
  if {$side eq "model"} {
    set pin [get_pins u_block/$clock]
    dict for {edge times} [clock_arrivals $pin $clock] {
      lassign $times early late
      set slew [get_property $pin slew_max_$edge]
      puts $out [format "clock_pin_%s %s %s %.4f %.4f %.4f" $edge $clock $clock $early $late $slew]
    }
    continue
  }

  set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
  if {[llength $sinks] == 0} {
    fail "$clock reaches no register"
  }
  set earliest [dict create rise 1e9 fall 1e9]
  set latest [dict create rise -1e9 fall -1e9]
  foreach pin $sinks {
    dict for {edge times} [clock_arrivals $pin $clock] {
      lassign $times early late
      dict set earliest $edge [expr {min([dict get $earliest $edge], $early)}]
      dict set latest $edge [expr {max([dict get $latest $edge], $late)}]
    }
  }
  foreach edge {rise fall} {
    puts $out [format "tree_min_%s %s %s %.4f" $edge $clock $clock [dict get $earliest $edge]]
    puts $out [format "tree_max_%s %s %s %.4f" $edge $clock $clock [dict get $latest $edge]]
  }
}

# ----------------------------------------------------------------------------
# Minimum pulse widths
# ----------------------------------------------------------------------------

# OpenSTA leaves out the pulse width checks of a clock that a path exception
# starts from, so the exceptions between the clocks are taken off first.
# They bound data paths alone, and every figure above is already written.
# Flat: the least slack of each clock's high and low pulse over every sink.
# Model: the slack at the block's clock pin, where the model's own minimum
# pulse width stands for all of its sinks.
foreach from $clocks {
  foreach to $clocks {
    unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
  }
}
with_output_to_variable text {report_check_types -min_pulse_width -verbose -digits 4 -max_count 1000000}
set pulse [dict create]
set pin ""
set clock ""
set level ""
set checks 0
foreach line [split $text "\n"] {
  if {[regexp {^Pin: (\S+)} $line -> pin]} {
    set clock ""
    set level ""
  } elseif {$clock eq "" && [regexp {^\s*\S+\s+\S+\s+clock (\S+) \((rise|fall) edge\)} $line -> clock]} {
  } elseif {[regexp {required pulse width \((high|low)\)} $line -> level]} {
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
    if {$pin eq "" || $clock eq "" || $level eq ""} {
      fail "unparsed pulse width check ending in: $line"
    }
    if {$side eq "model" && $pin ne "u_block/$clock"} {
      fail "pulse width check of the model at $pin, not at the block's clock pin"
    }
    set key "$level $clock"
    if {![dict exists $pulse $key] || $slack < [dict get $pulse $key]} {
      dict set pulse $key $slack
    }
    incr checks
    set pin ""
  }
}
foreach clock $clocks {
  foreach level {high low} {
    if {![dict exists $pulse "$level $clock"]} {
      fail "no $level pulse width check of $clock"
    }
    puts $out [format "pulse_%s %s %s %.4f" $level $clock $clock [dict get $pulse "$level $clock"]]
  }
}
puts "pulse width checks read: $checks"

# ----------------------------------------------------------------------------
# Register to register
# ----------------------------------------------------------------------------

# With every port path cut, the worst setup slack between the registers of
# one clock is what the model's minimum period must not undercut.
if {$side eq "flat"} {
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]
  foreach clock $clocks {
    set slack [worst -from [get_clocks $clock] -to [get_clocks $clock] -path_delay max]
    if {$slack eq ""} {
      fail "no register to register path of $clock"
    }
    puts $out [format "register_setup %s %s %.4f" $clock $clock $slack]
  }
}

close $out
puts "FIGURES PASS: $side $corner $::env(FIGURES)"
