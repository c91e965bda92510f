# ============================================================================
# scan_trace.tcl : scan chain lengths traced through a netlist
# ============================================================================

# Arguments: netlist, stitch report, output folder, and optionally a chain
# file to write. Each chain is walked back from its scan output, so a chain
# that starts on the wrong scan input still gets a length, and the
# simulation shows what it shifts.

lassign $argv netlist stitch_report out_dir chain_file
source [file join [file dirname [info script]] .. flow config.tcl]

set cell_lef     $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
set sram_lef_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

set problems 0

proc problem {text} {
  puts "SCAN-TRACE-ERROR: $text"
  incr ::problems
}

proc give_up {text} {
  puts "SCAN-TRACE-ERROR: $text"
  puts "SCAN TRACE FAIL"
  exit 2
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# ----------------------------------------------------------------------------
# Cells and their output pins, from the LEF views
# ----------------------------------------------------------------------------

set known_cells [dict create]
set output_pins [dict create]
foreach lef [concat [list $cell_lef] [glob -nocomplain $sram_lef_dir/*.lef]] {
  set file [open $lef]
  set macro {}
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      dict set known_cells $macro 1
      continue
    }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      regsub {\[\d+\]$} $pin {} pin
      continue
    }
    if {[regexp {^\s*DIRECTION\s+OUTPUT} $line] && $macro ne {}} {
      dict set output_pins $macro $pin 1
    }
  }
  close $file
}
if {![dict exists $output_pins sg13g2_sdfrbpq_1 Q]} {
  give_up "no output pins read from $cell_lef"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Kept per instance: the nets that its outputs drive, the scan data net of a
# scan flop, and the input of a buffer, delay cell or inverter. Buses on
# macro pins are expanded from their concatenation, most significant first.
if {[catch {open $netlist} file]} {
  give_up "cannot read netlist $netlist"
}
set text [read $file]
close $file
regsub -all {//[^\n]*} $text {} text

set driver         [dict create]
set scan_data      [dict create]
set scan_clock     [dict create]
set repeater_input [dict create]
set gate_input     [dict create]
set master_of      [dict create]
set scan_out_width 0
set instances      0

foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq {}} {
    continue
  }
  if {[regexp {^output\s+\[(\d+):0\]\s+(\S+)$} $statement -> msb name] && $name eq $scan_out_port} {
    set scan_out_width [expr {$msb + 1}]
    continue
  }
  if {[regexp {^(module|input|output|inout|wire|endmodule)\M} $statement]} {
    continue
  }
  if {[regexp {^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$} $statement -> target source]} {
    dict set driver $target [list assign $source]
    continue
  }
  if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\(} $statement head master name] ||
      [string index $statement end] ne ")"} {
    give_up "statement not understood: [string range $statement 0 120]"
  }
  set pins [string range $statement [string length $head] end-1]
  if {![dict exists $known_cells $master]} {
    give_up "cell $master of [plain_name $name] has no LEF view"
  }
  incr instances
  dict set master_of $name $master

  # Pin matches are split by hand, because captures make the -all match
  # several times slower.
  set connections [dict create]
  foreach match [regexp -all -inline {\.\w+\s*\([^()]*\)} $pins] {
    set open       [string first "(" $match]
    set pin        [string trim [string range $match 1 $open-1]]
    set expression [string trim [string range $match $open+1 end-1]]
    if {[regexp {^\{(.*)\}$} $expression -> items]} {
      set bits [regexp -all -inline {\\\S+|[^\s,]+} $items]
      set index [llength $bits]
      foreach bit $bits {
        dict set connections "$pin\[[incr index -1]\]" $bit
      }
    } elseif {$expression ne {}} {
      dict set connections $pin $expression
    }
  }

  dict for {pin net} $connections {
    regsub {\[\d+\]$} $pin {} base
    if {[dict exists $output_pins $master $base]} {
      dict set driver $net [list $name $pin]
    }
  }
  if {[dict exists $connections SCD]} {
    dict set scan_data $name [dict get $connections SCD]
    if {[dict exists $connections CLK]} {
      dict set scan_clock $name [dict get $connections CLK]
    }
  }
  if {[regexp {^sg13g2_s?lgcp_\d+$} $master] && [dict exists $connections CLK]} {
    dict set gate_input $name [dict get $connections CLK]
  }
  if {[regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} $master] && [dict exists $connections A]} {
    dict set repeater_input $name [dict get $connections A]
  }
}
puts "read $netlist: $instances instances, [dict size $scan_data] scan flops"

set chain_count [expr {$core_chains + 1}]
if {$scan_out_width != $chain_count} {
  problem "port $scan_out_port has $scan_out_width bits, the flow builds $chain_count chains"
}

# ----------------------------------------------------------------------------
# Chains, walked back from each scan output
# ----------------------------------------------------------------------------

set on_chain [dict create]
set chains {}
for {set chain 0} {$chain < $scan_out_width} {incr chain} {
  set net "$scan_out_port\[$chain\]"
  set flops {}
  set inversions 0
  set source {}
  set fault {}
  set steps 0
  while {$fault eq {} && $source eq {}} {
    if {[incr steps] > 4 * [dict size $master_of]} {
      set fault "the walk back from [plain_name $net] does not end"
      break
    }
    if {[regexp "^${scan_in_port}\\\[\\d+\\\]\$" $net]} {
      set source $net
      break
    }
    if {![dict exists $driver $net]} {
      set fault "[plain_name $net] has no driver"
      break
    }
    lassign [dict get $driver $net] inst pin
    if {$inst eq "assign"} {
      set net $pin
      continue
    }
    set master [dict get $master_of $inst]
    if {[dict exists $scan_data $inst] && $pin in {Q Q_N}} {
      if {[dict exists $on_chain $inst]} {
        set fault "[plain_name $inst] is met a second time"
        break
      }
      dict set on_chain $inst $chain
      if {$pin eq "Q_N"} {
        incr inversions
      }
      lappend flops $inst
      set net [dict get $scan_data $inst]
    } elseif {[dict exists $repeater_input $inst]} {
      if {[string match sg13g2_inv_* $master]} {
        incr inversions
      }
      set net [dict get $repeater_input $inst]
    } else {
      set fault "[plain_name $net] is driven by $master [plain_name $inst]"
    }
  }
  set flops [lreverse $flops]
  if {$fault ne {}} {
    problem "chain $chain: $fault after [llength $flops] flops back from $scan_out_port\[$chain\]"
  } elseif {$source ne "$scan_in_port\[$chain\]"} {
    problem "chain $chain: $scan_out_port\[$chain\] is reached from $source"
  }
  if {[llength $flops] > $max_chain_length} {
    problem "chain $chain: [llength $flops] flops, over $max_chain_length"
  }
  dict set chains $chain [dict create flops $flops inversions $inversions source $source fault $fault]
}

set off_chain [expr {[dict size $scan_data] - [dict size $on_chain]}]
if {$off_chain != 0} {
  problem "$off_chain scan flops on no chain"
}

# ----------------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------------

# The report names the flops as the layout database spells them, with
# escaped brackets, so both sides are compared without backslashes.
if {[catch {open $stitch_report} file]} {
  problem "cannot read stitch report $stitch_report"
} else {
  set reported [dict create]
  gets $file header
  if {![regexp {^chain\s+clock\s+length\s+first\s+last} $header]} {
    problem "stitch report $stitch_report has no header line"
  }
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq {}} {
      continue
    }
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> chain clock length first last]} {
      problem "stitch report line not understood: $line"
      continue
    }
    dict set reported $chain [list $length [plain_name $first] [plain_name $last]]
  }
  close $file
  if {[dict size $reported] != $chain_count} {
    problem "stitch report lists [dict size $reported] chains, not $chain_count"
  }
  dict for {chain entry} $chains {
    if {![dict exists $reported $chain]} {
      continue
    }
    lassign [dict get $reported $chain] length first last
    set flops [dict get $entry flops]
    set traced_first [plain_name [lindex $flops 0]]
    set traced_last  [plain_name [lindex $flops end]]
    if {[llength $flops] != $length || $traced_first ne $first || $traced_last ne $last} {
      problem "chain $chain: traced [llength $flops] flops from $traced_first to $traced_last,\
        stitch report $length from $first to $last"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock of each chain
# ----------------------------------------------------------------------------

# Each flop's clock is walked back through buffers, inverters and clock gates
# to a port. A chain takes the clock of its flops, and flops of two clocks on
# one chain are a fault.
proc clock_port {net} {
  set steps 0
  while {[dict exists $::driver $net]} {
    if {[incr steps] > 200} {
      return {}
    }
    lassign [dict get $::driver $net] inst pin
    if {$inst eq "assign"} {
      set net $pin
    } elseif {[dict exists $::repeater_input $inst]} {
      set net [dict get $::repeater_input $inst]
    } elseif {[dict exists $::gate_input $inst]} {
      set net [dict get $::gate_input $inst]
    } else {
      return {}
    }
  }
  return $net
}

set clock_of_net [dict create]
dict for {chain entry} $chains {
  set clocks {}
  foreach flop [dict get $entry flops] {
    set net [expr {[dict exists $scan_clock $flop] ? [dict get $scan_clock $flop] : {}}]
    if {![dict exists $clock_of_net $net]} {
      dict set clock_of_net $net [clock_port $net]
    }
    set clock [dict get $clock_of_net $net]
    if {$clock eq {}} {
      problem "chain $chain: the clock of [plain_name $flop] reaches no port"
    } elseif {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  if {[llength $clocks] > 1} {
    problem "chain $chain: flops of several clocks ($clocks)"
  }
  dict set chains $chain clock [join $clocks ","]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

file mkdir $out_dir
set table [open $out_dir/chains.txt w]
set plusargs [open $out_dir/chains.f w]
puts $table [format "%-6s %-14s %7s %10s  %s" chain source length inversions first]
dict for {chain entry} $chains {
  set flops [dict get $entry flops]
  set length [expr {[dict get $entry fault] eq {} ? [llength $flops] : 0}]
  puts $table [format "%-6s %-14s %7d %10d  %s" $chain [dict get $entry source] $length \
    [dict get $entry inversions] [plain_name [lindex $flops 0]]]
  puts $plusargs "+chain_length_$chain=$length"
  puts $plusargs "+chain_inversions_$chain=[dict get $entry inversions]"
}
puts $plusargs "+chains=$scan_out_width"
puts $plusargs "+ring_chain=$ring_chain"
close $table
close $plusargs
puts [exec cat $out_dir/chains.txt]

# The chain file lists each chain from its scan input to its scan output.
if {$chain_file ne {}} {
  set file [open $chain_file w]
  puts $file "# [string repeat = 76]"
  puts $file "# [file tail $chain_file] : scan chains of the routed block"
  puts $file "# [string repeat = 76]"
  puts $file ""
  puts $file "# Generated by make views from the routed netlist. Do not edit."
  puts $file "# Shift with $scan_enable_port and scan_mode at 1. Each flop takes its scan"
  puts $file "# data on SCD, and the first flop listed is nearest the scan input."
  puts $file [format "# %-5s %-13s %-14s %-9s %6s %10s" chain scan_in scan_out clock length inversions]
  dict for {chain entry} $chains {
    puts $file [format "# %-5s %-13s %-14s %-9s %6d %10d" $chain [dict get $entry source] \
      "$scan_out_port\[$chain\]" [dict get $entry clock] [llength [dict get $entry flops]] \
      [dict get $entry inversions]]
  }
  dict for {chain entry} $chains {
    puts $file ""
    puts $file "chain $chain $scan_in_port\[$chain\] $scan_out_port\[$chain\] [dict get $entry clock]\
      [llength [dict get $entry flops]]"
    foreach flop [dict get $entry flops] {
      puts $file "  [plain_name $flop]"
    }
    puts $file "end"
  }
  close $file
}

if {$problems > 0} {
  puts "SCAN TRACE FAIL: $problems problem(s)"
  exit 1
}
puts "SCAN TRACE PASS: $scan_out_width chains, [dict size $on_chain] flops"
