# ============================================================================
# cts.tcl : clock trees, macro clock hook-up and trunk rule
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage_corners 5_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder gives macro clock pins a short branch of their own, about
# 1 ns ahead of the registers. They are taken off the clock before the tree
# is built, and both clock pins of each macro are hung on one register leaf
# net afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  set port {}
  foreach name $macro_clock_pins {
    set pin [$inst findITerm $name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      flow_error "macro [$inst getName] has no clock on $name"
      continue
    }
    if {$port ne {} && [[$pin getNet] getName] ne $port} {
      flow_error "macro [$inst getName] has its clock pins on two nets"
    }
    set port [[$pin getNet] getName]
    lappend pins $pin
  }
  lappend macro_clocks [list $pins $port]
  foreach pin $pins {
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Leaf clusters hold one register fewer than the fanout limit, so that any
# leaf net can take a macro clock pin.
set_cts_config -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -apply_ndr none
clock_tree_synthesis -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew
report_cts -out_file $report_dir/cts.txt

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------

# Register clock pins by name
set register_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_clock_pins [string map {\\ ""} [get_full_name $pin]] 1
}

proc is_register_pin {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [dict exists $::register_clock_pins $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# A net is ungated when the way back to the clock port passes buffers only.
proc ungated {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getName] eq $port} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc leaf_nets {port} {
  set found {}
  foreach net [dict get [clock_tree_nets $port] leaf] {
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[is_register_pin $iterm]} {
          incr registers
        }
      }
    }
    if {$registers == $loads && $loads + [llength $::macro_clock_pins] <= $::max_fanout && [driver_of $net] ne {} && [ungated $net $port]} {
      lappend found $net
    }
  }
  return $found
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro pin adds its stub of wire to the leaf that takes it, which slowed
# a buf_4 leaf by up to 0.07 ns at the slow corner. The nearest leaves are
# therefore each tried on the placement estimate, and the macro stays on
# the one that brings its pin nearest the registers' mean arrival.
proc late_arrival {iterm} {
  set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  return [get_property $pin arrival_max_rise]
}

proc chosen_leaf {iterms nets mean} {
  set iterm [lindex $iterms 0]
  lassign [centre_of $iterm] x y
  set ranked {}
  foreach net $nets {
    lassign [centre_of [driver_of $net]] driver_x driver_y
    lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
  }
  set best {}
  set best_offset {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$::macro_leaf_tries - 1}]] {
    set net [lindex $entry 1]
    foreach pin $iterms {
      $pin connect $net
    }
    estimate_parasitics -placement
    set offset 0.0
    foreach pin $iterms {
      set offset [expr {max($offset, abs([late_arrival $pin] - $mean))}]
    }
    foreach pin $iterms {
      $pin disconnect
    }
    if {$best_offset eq {} || $offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
  }
  return $best
}

set arrivals {}
foreach pin [all_registers -clock $core_clock_port -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

set hookup [open $report_dir/cts_macro_clocks.txt w]
puts $hookup [format "register mean arrival %.3f ns, slow corner" $register_mean]
puts $hookup [format "%-40s %-32s %11s %10s %6s" "macro clock pin" "leaf net" driver_um arrival_ns loads]
foreach entry $macro_clocks {
  lassign $entry iterms port
  set iterm [lindex $iterms 0]
  set candidates [leaf_nets $port]
  if {![llength $candidates]} {
    flow_error "no ungated leaf net of $port has room for [[$iterm getInst] getName]"
    continue
  }
  set net [chosen_leaf $iterms $candidates $register_mean]
  foreach pin $iterms {
    $pin connect $net
  }
  estimate_parasitics -placement
  lassign [centre_of $iterm] x y
  lassign [centre_of [driver_of $net]] driver_x driver_y
  set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double([$block getDefUnits])}]
  foreach pin $iterms {
    puts $hookup [format "%-40s %-32s %11.1f %10.3f %6d" \
      "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$net getName] \
      $distance [late_arrival $pin] [expr {[llength [$net getITerms]] - 1}]]
  }
}
close $hookup
puts [exec cat $report_dir/cts_macro_clocks.txt]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. grade clock_trunk.tcl]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency -digits 3 > $report_dir/cts_latency.txt
report_clock_skew -digits 3 >> $report_dir/cts_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
if {[report_clock_sinks $report_dir/cts_sinks.txt]} {
  flow_error "clock tree misses its insertion, skew or macro limits (see $report_dir/cts_sinks.txt)"
}
puts [exec cat $report_dir/cts_sinks.txt]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_clock_structure
check_macros
check_timing_setup cts

save_stage 6_cts
finish_stage cts
