# ============================================================================
# eco.tcl : functional ECO on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1

foreach name {ECO_START ECO_CHANGES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FLOW-FAIL: eco needs $name"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set db    [ord::get_db]
set block [ord::get_db_block]
foreach file [concat [list $sdc_file] [split [string trim [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : ""}]]]] {
  if {$file ne ""} {
    read_checked_sdc $file
  }
}
set_corner_rc
run_hook estimates
set_dont_use $dont_use_cells

# Slack of the start on its own extracted parasitics
foreach {corner scale} $rc_capacitance_scale {
  read_spef -corner $corner [file rootname $::env(ECO_START)]_$corner.spef
}
report_corner_slack $report_dir/eco_start_slack.txt
puts [exec cat $report_dir/eco_start_slack.txt]

# Every cell of the start keeps its place. Fill cells are taken out and
# put back once the new cells stand.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
  }
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist changes
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "eco: no instance $name"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A net of the change list: one made here, a start net by name, the net on
# a pin of a start cell, or an input port behind its pin buffer
proc eco_net {spec} {
  set name [string range $spec [expr {[string first : $spec] + 1}] end]
  switch -glob -- $spec {
    eco:* {
      set net [$::block findNet eco$name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco$name]
        lappend ::touched_nets $net
      }
      return $net
    }
    pin:* {
      set slash [string last / $name]
      set inst  [find_inst [string range $name 0 [expr {$slash - 1}]]]
      set net   [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL"} {
        flow_error "eco: $name drives no net"
      }
      return $net
    }
    net:* {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        flow_error "eco: no net $name"
      }
      return $net
    }
    port:* {
      set net [[$::block findBTerm $name] getNet]
      foreach iterm [loads_of $net] {
        set buffer [$iterm getInst]
        if {[[$buffer getMaster] getName] in $::port_buffers} {
          return [[driver_of_inst $buffer] getNet]
        }
      }
      # A port under case analysis has no pin buffer. Its new loads hang
      # behind its inverter through one of their own, so that the port's
      # gate area stays that of the start's abstract.
      foreach iterm [loads_of $net] {
        set inverter [$iterm getInst]
        if {[string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
          set copy [$::block findInst eco_port_$name]
          if {$copy eq "NULL"} {
            set copy [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_inv_2] eco_port_$name]
            set copy_net [odb::dbNet_create $::block eco_port_net_$name]
            [input_of $copy] connect [[driver_of_inst $inverter] getNet]
            [driver_of_inst $copy] connect $copy_net
            lappend ::new_cells $copy
            lappend ::touched_nets [[driver_of_inst $inverter] getNet] $copy_net
          }
          return [[driver_of_inst $copy] getNet]
        }
      }
      flow_error "eco: port $name has neither a pin buffer nor an inverter"
      return $net
    }
  }
  flow_error "eco: net $spec has no known kind"
  return NULL
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  flow_error "eco: [$inst getName] drives nothing"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  flow_error "eco: [$inst getName] has no input"
}

set port_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set touched_nets {}
set new_cells {}
set clock_pins {}
set lost_loads {}

set handle [open $::env(ECO_CHANGES)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  switch -exact -- [lindex $fields 0] {
    cell {
      lassign $fields - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        flow_error "eco: no cell $master_name"
        continue
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    connect {
      lassign $fields - name pin spec
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        flow_error "eco: $name has no pin $pin"
        continue
      }
      # Clock pins of new cells join the tree once they are placed
      if {[string match port:* $spec] && [string range $spec 5 end] in [list $core_clock_port $ring_clock_port]} {
        lappend clock_pins $iterm
        continue
      }
      set net [eco_net $spec]
      set before [$iterm getNet]
      if {$before ne "NULL"} {
        if {$before eq $net} {
          continue
        }
        $iterm disconnect
        lappend lost_loads [list [$before getName] $iterm]
        lappend touched_nets $before
      }
      $iterm connect $net
      lappend touched_nets $net
    }
    default {
      flow_error "eco: change '$line' is not understood"
    }
  }
}
close $handle
puts "eco: [llength $new_cells] new cells, [llength $lost_loads] pins moved, [llength $clock_pins] clock pins to join"

# ----------------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------------

# A start cell whose outputs lost every load is removed, and so is its
# own driver once that has no other load.
set removed_cells {}
set removed_nets [dict create]

proc sweep_dead {candidates} {
  upvar #0 removed_cells removed_cells removed_nets removed_nets touched_nets touched_nets
while {[llength $candidates] > 0} {
  set net [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[catch {$net getName}] || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq {}} {
    continue
  }
  set inst [$driver getInst]
  if {[$inst isBlock] || [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
      lappend candidates $input
      lappend touched_nets $input
      dict set removed_nets [$net getName] [$input getName]
    }
  }
  lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
}

set candidates {}
foreach pair $lost_loads {
  lappend candidates [$block findNet [lindex $pair 0]]
}
sweep_dead $candidates
set touched_nets [lsort -unique [lmap net $touched_nets {expr {[catch {$net getName}] ? [continue] : $net}}]]
puts "eco: [llength $removed_cells] dead cells removed"
foreach cell $removed_cells {
  puts "  removed $cell"
}

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# A new cell starts at the middle of the placed cells on its nets, counted
# over nets of at most 64 pins. A cell whose nets reach only new cells waits
# for a later pass, until every cell has a place or no pass places more.
proc place_near {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] cx cy
      incr x $cx
      incr y $cy
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  return 1
}

set waiting [llength $new_cells]
while {$waiting > 0} {
  set before $waiting
  set waiting 0
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE" && ![place_near $inst]} {
      incr waiting
    }
  }
  if {$waiting == $before} {
    break
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    flow_error "eco: [$inst getName] has no placed neighbour"
  }
}

proc legalize_new_cells {} {
  foreach name [dict keys $::start_cells] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name status} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

legalize_new_cells

# ----------------------------------------------------------------------------
# Clocks of the new cells
# ----------------------------------------------------------------------------

# A clock gate takes the leaf net that clocked most of its registers before,
# or the net above it where that leaf's buffer was removed, and a new
# register the leaf net of the nearest start register.
# Nets of a clock's own tree: from its port through buffers and inverters,
# never through a clock gate
proc tree_nets {port} {
  set found [dict create]
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    foreach iterm [loads_of $net] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend queue [[driver_of_inst [$iterm getInst]] getNet]
      }
    }
  }
  return $found
}

proc nearest_clock_net {inst} {
  set tree [tree_nets $::core_clock_port]
  lassign [$inst getLocation] x y
  set best {}
  set distance -1
  foreach other [$::block getInsts] {
    if {![string match sg13g2_*df* [[$other getMaster] getName]]} {
      continue
    }
    set pin [$other findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![dict exists $tree [[$pin getNet] getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set d [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < 0 || $d < $distance} {
      set distance $d
      set best [$pin getNet]
    }
  }
  return $best
}

set gated_nets {}
foreach iterm $clock_pins {
  set inst [$iterm getInst]
  set net {}
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    set gated [[driver_of_inst $inst] getNet]
    lappend gated_nets $gated
    set votes [dict create]
    foreach pair $lost_loads {
      lassign $pair before moved
      while {[dict exists $removed_nets $before]} {
        set before [dict get $removed_nets $before]
      }
      if {[$moved getNet] eq $gated} {
        dict incr votes $before
      }
    }
    set most 0
    dict for {name count} $votes {
      set candidate [$block findNet $name]
      if {$count > $most && $candidate ne "NULL"} {
        set most $count
        set net $candidate
      }
    }
  }
  if {$net eq {}} {
    set net [nearest_clock_net $inst]
  }
  if {$net eq {}} {
    flow_error "eco: no clock net for [$inst getName]"
    continue
  }
  $iterm connect $net
  lappend touched_nets $net
  puts "eco: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

# Trees below the new clock gates, balanced against the rest of the tree
if {[llength $gated_nets] > 0} {
  set_cts_config -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -apply_ndr none
  set before [llength [$block getInsts]]
  clock_tree_synthesis -clk_nets [lmap net $gated_nets {$net getName}] -max_sink_slew $cts_max_sink_slew
  set_propagated_clock [all_clocks]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
      lappend new_cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched_nets [$iterm getNet]
        }
      }
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - $before}] clock buffers below the new gates"
  legalize_new_cells
}

# Each new gate and its tree add a clock gate and a level or two of
# buffers behind the leaf that it replaces, so its registers would be
# clocked late and take hold buffers on every path from an ungated
# register. The gate is moved up its branch of the tree to the net whose
# arrival is earlier by that lateness, at the slow corner.
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    flow_error "eco: no clock arrival at [get_full_name $pin]"
    return 0.0
  }
  return $late
}

# The clock gate above a net, through the buffers of its tree
proc gate_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[input_of $inst] getNet]
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# The target is the mean arrival of the registers that stay on the start
# tree. A gate is hung higher up its branch while that brings its
# registers nearer to it, through a buffer placed beside the driver of the
# net it takes, only on a net with room under the fanout limit, and the
# buffer's size then trims the rest. Without the buffer the long wire down
# to the gate loads every branch of that net and made a macro's leaf
# 0.16 ns late.
proc load_count {net} {
  return [llength [loads_of $net]]
}

if {[llength $gated_nets] > 0} {
  estimate_parasitics -placement
  set moved_pins [dict create]
  foreach pair $lost_loads {
    set moved [lindex $pair 1]
    dict set moved_pins "[[$moved getInst] getName]/[[$moved getMTerm] getName]" $moved
  }
  set register_pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {![is_macro_pin $name] && ![dict exists $moved_pins $name]} {
      lappend register_pins $pin
    }
  }
  set target [mean_arrival $register_pins]
  set tap_buffer_cell sg13g2_buf_4
  set tap_buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
  set tap_buffer_delay 0.12
  puts [format "eco: mean clock arrival of the ungated registers %.3f ns (slow)" $target]
  foreach gated $gated_nets {
    set gate [[driver_of $gated] getInst]
    set clock_pin [$gate findITerm CLK]
    set own {}
    dict for {name moved} $moved_pins {
      if {[gate_of [$moved getNet]] eq $gate} {
        lappend own [get_pins $name]
      }
    }
    set gate_pin [get_pins [string map {\\ ""} "[$gate getName]/CLK"]]
    set tap_buffer {}
    for {set step 0} {$step < 3} {incr step} {
      set lateness [expr {[mean_arrival $own] - $target}]
      if {abs($lateness) < 0.05} {
        break
      }
      if {$tap_buffer eq {}} {
        set tap [$clock_pin getNet]
        set arrival_now [late_arrival $gate_pin]
      } else {
        set tap [[input_of $tap_buffer] getNet]
        set arrival_now [late_arrival [get_pins [string map {\\ ""} "[$tap_buffer getName]/A"]]]
      }
      set wanted [expr {$arrival_now - $lateness - ($tap_buffer eq {} ? $tap_buffer_delay : 0.0)}]
      set best {}
      set best_error [expr {abs($lateness)}]
      set net $tap
      while {1} {
        set driver [driver_of $net]
        if {$driver eq {} || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set buffer [$driver getInst]
        set input_pin [input_of $buffer]
        set net [$input_pin getNet]
        set arrival [late_arrival [get_pins [string map {\\ ""} "[$buffer getName]/[[$input_pin getMTerm] getName]"]]]
        if {abs($arrival - $wanted) < $best_error && [load_count $net] < $max_fanout} {
          set best [list $net $buffer]
          set best_error [expr {abs($arrival - $wanted)}]
        }
      }
      if {$best eq {}} {
        break
      }
      lassign $best net buffer
      if {$tap_buffer eq {}} {
        set tap_buffer [odb::dbInst_create $block [$db findMaster $tap_buffer_cell] "eco_clock_tap_[llength $new_cells]"]
        set tap_net [odb::dbNet_create $block "eco_clock_tap_net_[llength $new_cells]"]
        [driver_of_inst $tap_buffer] connect $tap_net
        $clock_pin disconnect
        $clock_pin connect $tap_net
        lappend new_cells $tap_buffer
        lappend touched_nets $tap_net $tap
      } else {
        [input_of $tap_buffer] disconnect
      }
      [input_of $tap_buffer] connect $net
      lassign [$buffer getLocation] x y
      $tap_buffer setLocation $x $y
      $tap_buffer setPlacementStatus PLACED
      lappend touched_nets $net
      sweep_dead [list $tap]
      estimate_parasitics -placement
    }
    # The tap buffer's size trims what the level steps leave
    if {$tap_buffer ne {}} {
      set best_master [[$tap_buffer getMaster] getName]
      set best_error [expr {abs([mean_arrival $own] - $target)}]
      foreach master $tap_buffer_sizes {
        $tap_buffer swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set error [expr {abs([mean_arrival $own] - $target)}]
        if {$error < $best_error} {
          set best_master $master
          set best_error $error
        }
      }
      $tap_buffer swapMaster [$db findMaster $best_master]
      estimate_parasitics -placement
    }
    set source [expr {$tap_buffer eq {} ? [$clock_pin getNet] : [[input_of $tap_buffer] getNet]}]
    puts [format "eco: %s registers late by %.3f ns, clock taken from %s" [$gate getName] \
      [expr {[mean_arrival $own] - $target}] [$source getName]]
  }
}

legalize_new_cells

# The gates' own trunk nets take the trunk rule and layers, as every trunk
# net of the start does.
source [file join [file dirname [info script]] .. grade clock_trunk.tcl]
run_hook trunk_routing

# ----------------------------------------------------------------------------
# Routes of the changed nets
# ----------------------------------------------------------------------------

proc reroute_touched {} {
  set nets {}
  foreach net $::touched_nets {
    if {[catch {$net getName}]} {
      continue
    }
    lappend nets $net
  }
  foreach inst $::new_cells {
    if {[catch {$inst getName}]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
}

reroute_touched

# ----------------------------------------------------------------------------
# Repair of the new paths
# ----------------------------------------------------------------------------

# Start cells keep their size, so that none of them has to move.
estimate_parasitics -global_routing
report_corner_slack $report_dir/eco_placed_slack.txt
puts [exec cat $report_dir/eco_placed_slack.txt]

set start_insts {}
dict for {name status} $start_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend start_insts $name
  }
}
set_dont_touch [get_cells $start_insts]

# Design rules are repaired on the new and changed data nets only. The
# repair otherwise buffers hundreds of start nets that meet every limit,
# for crosstalk that no limit asks for, and puts buffers into clock nets
# ahead of the macros.
global_route -start_incremental
set before [llength [$block getInsts]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
puts [exec cat $report_dir/eco_electrical.txt]
set changed_nets [dict create]
foreach net $touched_nets {
  if {![catch {$net getName} name]} {
    dict set changed_nets $name 1
  }
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
set clock_nets [clock_tree_nets $clock_ports]
foreach net [concat [dict get $clock_nets trunk] [dict get $clock_nets leaf]] {
  dict unset changed_nets [$net getName]
}
set start_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend start_nets [$net getName]
  }
}
set_dont_touch [get_nets $start_nets]
repair_design
unset_dont_touch [get_nets $start_nets]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    lappend new_cells $inst
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] repair cells"
legalize_new_cells
set touched_nets {}
reroute_touched
unset_dont_touch [get_cells $start_insts]

estimate_parasitics -global_routing
report_corner_slack $report_dir/eco_repair_slack.txt
puts [exec cat $report_dir/eco_repair_slack.txt]

# ----------------------------------------------------------------------------
# Detailed route, antennas and fill
# ----------------------------------------------------------------------------

proc route_in_detail {name} {
  set_routing_layers -signal $::signal_layer_min-$::signal_layer_max -clock Metal4-Metal5
  detailed_route -output_drc $::report_dir/${name}_drc.rpt -verbose 1
  set violations [detailed_route_violations $::report_dir/${name}_drc.rpt]
  puts "router violations: $violations"
  if {$violations > 0} {
    flow_error "the ECO's detailed route left $violations violations (see $::report_dir/${name}_drc.rpt)"
  }
}

# Parasitics extracted from the routes, read at each corner
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::build_dir/$name.spef
  foreach {corner scale} $::rc_capacitance_scale {
    set spef $::build_dir/${name}_$corner.spef
    scale_spef_capacitance $::build_dir/$name.spef $spef $scale
    read_spef -corner $corner $spef
  }
}

proc worst_setup {} {
  with_output_to_variable text {report_worst_slack -max -digits 4}
  if {![regexp {worst slack max ([-0-9.]+)} $text -> slack]} {
    flow_error "worst setup slack could not be read: $text"
    return -1
  }
  return $slack
}

route_in_detail eco_route

# Should the detailed routes miss setup where the global routes' estimates
# met it, a second round repairs setup on the extracted routes, with the
# start cells fixed as before, and routes the repaired nets again.
extract_corners eco_round
set setup_wns [worst_setup]
puts "worst setup slack on the detailed routes: $setup_wns"
if {$setup_wns < 0} {
  global_route -start_incremental
  set_dont_touch [get_cells $start_insts]
  set before [llength [$block getInsts]]
  repair_timing -setup -setup_margin 0.1
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
      lappend new_cells $inst
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - $before}] cells of the second round"
  legalize_new_cells
  set touched_nets {}
  reroute_touched
  unset_dont_touch [get_cells $start_insts]
  route_in_detail eco_route_again
}
foreach file [glob -nocomplain $build_dir/eco_round*.spef] {
  file delete $file
}

filler_placement $fill_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $report_dir/final_drc.rpt
set violations [detailed_route_violations $report_dir/final_drc.rpt]
puts "router violations after fill: $violations"
if {$violations != 0} {
  flow_error "the filled layout holds $violations router violations (see $report_dir/final_drc.rpt)"
}
set antennas [check_antennas -report_file $report_dir/final_antenna.txt]
puts "antenna violations: $antennas"
if {$antennas > 0} {
  flow_error "the filled layout holds $antennas antenna violations"
}
check_clock_structure
check_macros
check_supplies

# ----------------------------------------------------------------------------
# Final views, written before any extraction
# ----------------------------------------------------------------------------

set handle [open $report_dir/eco_cells.txt w]
puts $handle "new cells [llength $new_cells]"
foreach inst $new_cells {
  if {![catch {$inst getName} name]} {
    puts $handle "added $name [[$inst getMaster] getName]"
  }
}
foreach cell $removed_cells {
  puts $handle "removed $cell"
}
close $handle

save_stage 9_final 1
write_verilog -remove_cells $fill_cells $build_dir/9_final.v

extract_corners 9_final

report_corner_slack $report_dir/final_slack.txt
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/final_paths.txt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.txt
report_design_area > $report_dir/final_area.txt
puts [exec cat $report_dir/final_slack.txt]
puts [exec cat $report_dir/final_area.txt]
if {[report_clock_sinks $report_dir/final_sinks.txt]} {
  flow_error "clock tree misses its insertion, skew or macro limits (see $report_dir/final_sinks.txt)"
}
puts [exec cat $report_dir/final_sinks.txt]
check_timing_setup eco

finish_stage eco
