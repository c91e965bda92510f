# =============================================================================
# ubr_engine.sdc : timing constraints for functional and shift modes
# =============================================================================

# -----------------------------------------------------------------------------
# Mode and corner
# -----------------------------------------------------------------------------

# Sign-off and the flow both name the mode and the corner being timed, as Tcl
# or environment variables. A missing name stops the read, because periods,
# case analysis and derates all follow from them.
foreach name {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  if {[info exists ::$name]} {
    set $name [set ::$name]
  } elseif {[info exists ::env($name)]} {
    set $name $::env($name)
  } else {
    error "ubr_engine.sdc: $name is not set"
  }
}

switch -exact -- $SIGNOFF_MODE {
  func    { set core_period 7.52 }
  shift   { set core_period 40.0 }
  default { error "ubr_engine.sdc: SIGNOFF_MODE is '$SIGNOFF_MODE', not func or shift" }
}
set ring_period 40.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.22 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

if {$SIGNOFF_MODE eq "func"} {
  # Functional use holds both test inputs low, so scan muxes select the
  # functional data and the reset synchronizers and memory enables are live.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # The tester holds scan_mode high for the whole test, so the reset
  # synchronizers are bypassed and the memories are disabled. scan_en stays
  # free and is timed below, so shift, capture and the enable tree to every
  # scan flop and clock gate are all checked at the test period.
  set_case_analysis 1 [get_ports scan_mode]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# Timing views of the block are written with PORT_DRIVERS=0 in the
# environment, because a driving cell on the clock port would be counted into
# every arc of the view.
set port_drivers 1
if {[info exists ::env(PORT_DRIVERS)]} {
  set port_drivers $::env(PORT_DRIVERS)
}
if {$port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}

# The ring output crosses the chip to the next engine's ring input.
set_load 0.020 [get_ports stk_*]
set_load 0.050 [get_ports ring_out_*]
set_load 0.020 [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Design rules and grade
# -----------------------------------------------------------------------------

set_max_fanout 8 [current_design]

source [file join [file dirname [info script]] .. grade derate.tcl]

# -----------------------------------------------------------------------------
# Channelizer and stacker ports, core_clk
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$core_outside -max 3.0 [get_ports chan_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports chan_*]
set_output_delay {*}$core_outside -max 3.4 [get_ports stk_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports stk_*]

# -----------------------------------------------------------------------------
# Register ring ports, ring_clk
# -----------------------------------------------------------------------------

set_input_delay  {*}$ring_outside -max 18.0 [get_ports ring_in_*]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 18.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0  [get_ports ring_out_*]

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------

# Chains 0 to 10 hold core_clk registers and chain 11 the ring_clk registers.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 11} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set ring_scan_in  {scan_in[11]}
set ring_scan_out {scan_out[11]}

# While shifting, the test pads and the chip's wiring take 16 ns of each 40 ns
# cycle on either side. In functional mode the core chains keep the budgets of
# the core data ports, because the scan flops still check their scan inputs and
# the last register of each chain still drives its scan output.
if {$SIGNOFF_MODE eq "shift"} {
  set scan_in_max  16.0
  set scan_out_max 16.0
} else {
  set scan_in_max  3.0
  set scan_out_max 3.4
}

set_input_delay  {*}$core_outside -max $scan_in_max  [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0.0           [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $scan_out_max [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0           [get_ports $core_scan_out]

set_input_delay  {*}$ring_outside -max 16.0 [get_ports $ring_scan_in]
set_input_delay  {*}$ring_outside -min 0.0  [get_ports $ring_scan_in]
set_output_delay {*}$ring_outside -max 16.0 [get_ports $ring_scan_out]
set_output_delay {*}$ring_outside -min 0.0  [get_ports $ring_scan_out]

# -----------------------------------------------------------------------------
# Memory test pins, core_clk
# -----------------------------------------------------------------------------

# The chip's test controller drives and samples them on core_clk with the core
# data port budgets, and with the scan budget while shifting.
if {$SIGNOFF_MODE eq "shift"} {
  set mbist_in_max  16.0
  set mbist_out_max 16.0
} else {
  set mbist_in_max  3.0
  set mbist_out_max 3.4
}

set_input_delay  {*}$core_outside -max $mbist_in_max  [get_ports mbist_start]
set_input_delay  {*}$core_outside -min 0.0            [get_ports mbist_start]
set_output_delay {*}$core_outside -max $mbist_out_max [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -min 0.0            [get_ports {mbist_done mbist_fail}]
set_load 0.020 [get_ports {mbist_done mbist_fail}]

# While shifting and capturing, the tester drives the scan enable and both
# raw resets, which then act directly, as timed inputs within the scan
# budget. Each reaches flops or clock gates of both clocks (the resets through
# the crossing-reset flag), so each carries the budget against both. In
# functional mode the enable is held low above and the resets are
# asynchronous inputs below.
if {$SIGNOFF_MODE eq "shift"} {
  set shift_period  40.0
  set tester_inputs [get_ports {scan_en core_rst_n ring_rst_n}]
  set_input_delay {*}$core_outside -max 16.0 $tester_inputs
  set_input_delay {*}$core_outside -min 0.0  $tester_inputs
  set_input_delay {*}$ring_outside -max 16.0 -add_delay $tester_inputs
  set_input_delay {*}$ring_outside -min 0.0  -add_delay $tester_inputs

  # Each clock's delay is the budget for the registers of that clock.
  # Crossed over, the pairs would take the one-cycle crossing bound below,
  # which a tester input that settles a whole test cycle before capture
  # never needs. They are bounded by the test period instead.
  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -through $tester_inputs -to [get_clocks ring_clk]
  # No hold check on the crossed pair, core_clk budget at ring_clk registers
  set_false_path -hold -from [get_clocks core_clk] -through $tester_inputs -to [get_clocks ring_clk]
  # The ring_clk budget at core_clk registers, bounded alike
  set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -through $tester_inputs -to [get_clocks core_clk]
  # No hold check on the crossed pair, ring_clk budget at core_clk registers
  set_false_path -hold -from [get_clocks ring_clk] -through $tester_inputs -to [get_clocks core_clk]
}

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Every path between the clocks ends at a two-flop synchronizer or is held data
# that a synchronized qualifier releases. The bound is one core_clk period, the
# faster clock, so that two Gray pointer values never overlap at a synchronizer
# and held data settles before its qualifier has passed the synchronizer.
set crossing_bound 7.52

# Ring to core: queue write pointer and entries, status request, reset flag
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No hold check between asynchronous clocks, ring to core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring: queue read pointer, status word and acknowledge, reset acknowledge
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# No hold check between asynchronous clocks, core to ring
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# In functional mode both resets assert without a clock and are released
# through synchronizers. One core_clk period bounds every path from them.
if {$SIGNOFF_MODE eq "func"} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
  # No hold check on the asynchronous reset inputs
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

  # The zero input delays only tie each reset to its own clock for
  # check_setup. The bound above replaces every check that they would start.
  set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
  set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
}
