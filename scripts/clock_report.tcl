# ============================================================================
# clock_report.tcl : core_clk insertion delay, skew and macro balance
# ============================================================================

# ROUTED_DEF=FILE SPEF=FILE CHECK_CORNER=slow|fast openroad -exit -no_init scripts/clock_report.tcl
# Ends with CLOCK PASS, or CLOCK FAIL and exit code 1.

proc fail {text} {
  puts "CLOCK FAIL: $text"
  exit 1
}

source [file join [file dirname [info script]] routed_session.tcl]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set clock          core_clk
set max_insertion  2.7
set max_skew       0.6
set max_macro_off  0.1

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Every edge-triggered sink of the clock, macro clock pins included, with
# the late arrival of its rising edge. The late arrival carries the corner's
# late derate (1.1025 at the slow corner, 1.05 at the fast one), so both
# insertion delay and skew are read on the late side.
set block [ord::get_db_block]
set macro_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ ""} [$inst getName]] 1
  }
}
# Each macro clocks its functional port on A_CLK and its test port on
# A_BIST_CLK. The test port clock has checks but no output arc, so it is
# not a register clock pin, and every macro clock pin is taken by name.
set macro_clock_pins {A_CLK A_BIST_CLK}
set expected_macros [expr {[dict size $macro_names] * [llength $macro_clock_pins]}]

set registers {}
set macros {}
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $macro_names [string map {\\ ""} [get_full_name [get_cells -of_objects $pin]]]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising arrival of $clock could be read at $name"
  }
  lappend registers $name $late
}
foreach macro [dict keys $macro_names] {
  foreach pin $macro_clock_pins {
    set found [get_pins -quiet $macro/$pin]
    if {![llength $found]} {
      fail "$macro has no pin $pin"
    }
    with_output_to_variable text [list report_arrival -digits 5 $found]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      fail "$clock does not reach $macro/$pin"
    }
    lappend macros $macro/$pin $late
  }
}

if {[llength $registers] == 0} {
  fail "$clock reaches no register"
}
if {[llength $macros] / 2 != $expected_macros} {
  fail "$clock reaches [expr {[llength $macros] / 2}] macro clock pins, the layout's [dict size $macro_names] macros have $expected_macros"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set register_times [dict values $registers]
set all_times [concat $register_times [dict values $macros]]
set mean [expr {[tcl::mathop::+ {*}$register_times] / double([llength $register_times])}]
set earliest [tcl::mathfunc::min {*}$all_times]
set latest [tcl::mathfunc::max {*}$all_times]
set skew [expr {$latest - $earliest}]
foreach {name time} [concat $registers $macros] {
  if {$time == $earliest} {
    set earliest_pin $name
  }
  if {$time == $latest} {
    set latest_pin $name
  }
}

set worst_macro 0.0
foreach {name time} $macros {
  set worst_macro [expr {max($worst_macro, abs($time - $mean))}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures 0
proc item {label value limit unit note} {
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr ::failures
  }
  puts [format "  %-22s %8.3f %-3s  limit %6.3f  %-4s  %s" $label $value $unit $limit $verdict $note]
}

puts "$clock at the $corner corner ($cell_corner), extracted parasitics, late arrivals"
puts [format "  %-22s %8d      %d registers, %d macro clock pins" sinks \
  [expr {[llength $all_times]}] [expr {[llength $registers] / 2}] [expr {[llength $macros] / 2}]]
puts [format "  %-22s %8.3f ns" "register mean" $mean]
item "insertion delay" $latest $max_insertion ns $latest_pin
item "skew" $skew $max_skew ns "$earliest_pin to $latest_pin"
item "macro from mean" $worst_macro $max_macro_off ns "largest of the macro clock pins"
foreach {name time} $macros {
  puts [format "    %-40s %8.3f ns  %+7.3f" $name $time [expr {$time - $mean}]]
}

if {$failures} {
  puts "CLOCK FAIL: $failures of 3 items at the $corner corner"
  exit 1
}
puts "CLOCK PASS: $corner corner"
