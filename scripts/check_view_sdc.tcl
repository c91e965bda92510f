# ============================================================================
# check_view_sdc.tcl : resolved constraints read on the routed layout
# ============================================================================

# ROUTED_DEF=FILE SPEF=FILE VIEW_MODE=func|shift VIEW_SDC=FILE
#   openroad -exit -no_init scripts/check_view_sdc.tcl
# With PROJECT_SDC=1 the project's own constraints, every file that
# SIGNOFF_SDC names, are read instead, for the slack comparison, and
# REFERENCE names that run's log for the slacks through each port and at
# each memory input. Ends with SDC CHECK PASS or SDC CHECK FAIL.

proc fail {text} {
  puts "SDC CHECK FAIL: $text"
  exit 1
}

foreach name {ROUTED_DEF SPEF VIEW_MODE VIEW_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {ROUTED_DEF SPEF VIEW_SDC} {
  if {![file exists $::env($name)]} {
    fail "$::env($name) does not exist"
  }
}
set project_sdc [expr {[info exists ::env(PROJECT_SDC)] && $::env(PROJECT_SDC)}]

# ----------------------------------------------------------------------------
# Text of the resolved file
# ----------------------------------------------------------------------------

# Nothing may depend on a script, a variable or an installation path.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[string match "#*" [string trim $line]]} {
    continue
  }
  foreach {pattern what} {
    {^\s*(source|set|if|foreach|for|while|proc|namespace|package)\M} "a Tcl command"
    {/opt/}                                                         "an installation path"
    {\$[A-Za-z:\{(]}                                                "a variable"
    {mean_arrival|mean_clock_arrival}                               "a sign-off procedure"
  } {
    if {[regexp $pattern $line]} {
      fail "line $number of $::env(VIEW_SDC) holds $what: $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Layout and slow corner
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$macro.lef
  read_liberty $kit_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(ROUTED_DEF)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints, every query matched
# ----------------------------------------------------------------------------

set misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::plain_QUERY {*}$args]
    if {[llength $found] == 0} {
      lappend ::misses "QUERY $args"
    }
    return $found
  }]
}
if {$project_sdc} {
  set ::SIGNOFF_MODE     $::env(VIEW_MODE)
  set ::SIGNOFF_CORNER   slow_1p08V_125C
  set ::SIGNOFF_ROLE     slow
  set ::clock_tree_built 1
  set ::env(PORT_DRIVERS) 0
  if {![info exists ::env(SIGNOFF_SDC)] || [llength $::env(SIGNOFF_SDC)] == 0} {
    fail "SIGNOFF_SDC names no constraint file"
  }
  set status 0
  foreach sdc_file $::env(SIGNOFF_SDC) {
    if {[set status [catch {read_sdc [file join [file dirname [info script]] .. $sdc_file]} message]]} {
      break
    }
  }
} else {
  set status [catch {read_sdc $::env(VIEW_SDC)} message]
}
foreach query $queries {
  rename ::$query {}
  rename ::plain_$query ::$query
}
if {$status} {
  fail "the constraints could not be read: $message"
}
if {[llength $misses]} {
  fail "[llength $misses] queries match nothing, first [lindex $misses 0]"
}

# OpenSTA keeps each net's reduced parasitics with the port loads of its
# first delay calculation. The project constraints time the clocks for the
# mean arrival before their last set_load, so the parasitics are read again.
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Timing set-up and slack
# ----------------------------------------------------------------------------

with_output_to_variable report {check_setup -verbose}
set findings 0
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} {
    puts "check_setup: $line"
    incr findings
  }
}
if {$findings} {
  fail "check_setup reports $findings lines"
}

with_output_to_variable setup {report_worst_slack -max -digits 4}
with_output_to_variable hold {report_worst_slack -min -digits 4}
if {![regexp {worst slack\s+\S+\s+(-?[0-9.]+)} $setup -> setup] ||
    ![regexp {worst slack\s+\S+\s+(-?[0-9.]+)} $hold -> hold]} {
  fail "no worst slack in the timing report"
}
puts "SDC SLACK setup $setup hold $hold"

# ----------------------------------------------------------------------------
# Slack through each port
# ----------------------------------------------------------------------------

# The worst slacks alone miss a port budget that does not set the block's
# worst path, so each port's worst setup and hold slack is written too. The
# resolved file's run compares them with the project run's, named by
# REFERENCE, within 5 ps.
proc worst {args} {
  set slacks [lmap end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    get_property $end slack
  }]
  if {[llength $slacks] == 0} {
    return none
  }
  return [format %.4f [tcl::mathfunc::min {*}$slacks]]
}

set clocks [lmap clock [all_clocks] {get_name $clock}]
set figures [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clocks} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  dict set figures "setup $name" [worst $side $port -path_delay max]
  dict set figures "hold $name" [worst $side $port -path_delay min]
}

# ----------------------------------------------------------------------------
# Slack at each memory input
# ----------------------------------------------------------------------------

# Checks that end inside the block, such as the data checks of the memories'
# test port selection, change neither a port's slack nor, where they have
# margin, the worst slack. Each memory input's worst setup and hold slack is
# therefore compared too, so that a resolved file without such a check
# fails.
set memory_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_full_name $pin]
    dict set figures "setup $name" [worst -to $pin -path_delay max]
    dict set figures "hold $name" [worst -to $pin -path_delay min]
    incr memory_pins
  }
}
if {$memory_pins == 0} {
  fail "no memory input pin found"
}
puts "SDC MEMORY PINS: $memory_pins"

dict for {key value} $figures {
  puts "SDC PORT $key $value"
}

if {[info exists ::env(REFERENCE)]} {
  if {[catch {open $::env(REFERENCE)} file]} {
    fail "cannot read $::env(REFERENCE)"
  }
  set reference [dict create]
  foreach line [split [read $file] "\n"] {
    if {[lrange $line 0 1] eq {SDC PORT}} {
      if {[llength $line] != 5} {
        fail "unparsed line in $::env(REFERENCE): $line"
      }
      dict set reference "[lindex $line 2] [lindex $line 3]" [lindex $line 4]
    }
  }
  close $file
  if {[dict size $reference] == 0} {
    fail "$::env(REFERENCE) gives no port slack"
  }
  if {[lsort [dict keys $reference]] ne [lsort [dict keys $figures]]} {
    fail "the ports and memory inputs differ from those of $::env(REFERENCE)"
  }
  set differ 0
  dict for {key value} $figures {
    set expected [dict get $reference $key]
    if {($value eq "none") != ($expected eq "none") ||
        ($value ne "none" && abs($value - $expected) > 0.005)} {
      puts "SDC PORT DIFFERS: $key $value against $expected"
      incr differ
    }
  }
  if {$differ} {
    fail "$differ port or memory input slacks differ from the project constraints' by more than 5 ps"
  }
  puts "SDC PORTS: [dict size $figures] port and memory input slacks within 5 ps of the project constraints'"
}
puts "SDC CHECK PASS: [expr {$project_sdc ? {project constraints} : $::env(VIEW_SDC)}] read clean"
