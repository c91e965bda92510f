# =============================================================================
# ubr_engine_eco.toml : sign-off configuration of the power ECO
# =============================================================================

include = "signoff/ubr_engine.limits.toml"
design  = "eco/design.json"

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------

[files]
synth = "build/eco/flow/1_synth.v"
def   = "build/eco/flow/9_final.def"
gds   = "build/eco/flow/9_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The frozen release's SDC serves both modes and selects periods and case
# analysis by the SIGNOFF_MODE variable that sign-off sets. The second file
# times the memories' test port selection.
[[mode]]
name = "func"
sdc  = ["constraints/ubr_engine.sdc", "constraints/ubr_engine_bist_select.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ubr_engine.sdc", "constraints/ubr_engine_bist_select.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/ubr_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
model = ["tb/ubr_sram_models.sv"]

# -----------------------------------------------------------------------------
# Fanout and crossing bound
# -----------------------------------------------------------------------------

# The kit's fanout limit, which the SDC sets on the whole design. Every
# crossing and reset input is bounded by one core_clk period (7.52 ns) in
# the SDC. The longest bound is the 40 ns test period on the scan enable's
# crossed clock pairs in shift mode.
[timing]
max_fanout   = 8
max_delay_ns = 40.0

# -----------------------------------------------------------------------------
# Port budgets beyond the locked functional ones
# -----------------------------------------------------------------------------

# Shift mode keeps the functional budgets of the data ports.
[[timing.port]]
name     = "chan_*"
modes    = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "stk_*"
modes     = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 18.0]

# The ring chain runs on ring_clk, which is 40 ns in both modes.
[[timing.port]]
name     = "scan_in[11]"
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "scan_out[11]"
output_ns = [0.0, 16.0]

# Core chains take the core data port budgets in functional mode and 16 ns
# outside the block while shifting at 40 ns.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# The scan enable and both raw resets are timed tester inputs in shift mode,
# against both clocks
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "core_rst_n"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name     = "ring_rst_n"
modes    = ["shift"]
input_ns = [0.0, 16.0]

# Memory test pins: core data port budgets, and the scan budget while shifting
[[timing.port]]
name     = "mbist_start"
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "mbist_done"
modes     = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = "mbist_fail"
modes     = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name     = "mbist_start"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "mbist_done"
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = "mbist_fail"
modes     = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = "mbist_done"
load_ff = 20

[[timing.port]]
name    = "mbist_fail"
load_ff = 20

# Loads and drivers
[[timing.port]]
name    = "stk_*"
load_ff = 20

[[timing.port]]
name    = "ring_out_*"
load_ff = 50

[[timing.port]]
name    = "scan_out*"
load_ff = 20

[[timing.port]]
name   = "*"
driver = "sg13g2_buf_2"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds both resets high while it shifts"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_host.u_xrst.flag"]
modes  = ["func"]
reason = "either raw reset sets the crossing-reset flag without a clock, and the flag is released only two ring edges after both resets are high, so no clock edge meets the set. Each domain reads the flag through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each raw reset asserts without a clock and is released through the reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_queue.write_gray", "u_host.u_queue.read_gray"]
reason = "Gray-coded write queue pointers, one bit changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_xrst.flag", "u_host.u_xrst.core_ack"]
reason = "crossing-reset flag and its acknowledge, levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_status.request", "u_host.u_status.acknowledge"]
reason = "request and acknowledge toggles of the status handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_queue.entry*"]
reason = "a queue entry is read only after the write pointer that covers it has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_status.held"]
reason = "the held status word changes only with the acknowledge, and the ring loads it once the synchronized acknowledge arrives"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the registers after the floorplan and the chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Outline frozen at RTL freeze
# -----------------------------------------------------------------------------

# Cells after scan and the six macros at 52 % utilization and 3:2. The die
# area goal stands in the limits file.
[[goal]]
figure = "core_area_um2"
max    = 1504545

# -----------------------------------------------------------------------------
# Start of the ECO and its target
# -----------------------------------------------------------------------------

# The start is release 1.1's routed layout, rebuilt from its frozen RTL,
# constraints and stage scripts. Every start cell stays where it is, and the
# ports, their pins and the outline stay as they were.
[frozen]
start  = "build/flow/9_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["clkbuf_leaf_6_core_clk",
          "clkbuf_leaf_9_core_clk",
          "clkbuf_leaf_11_core_clk",
          "clkbuf_leaf_74_core_clk",
          "clkbuf_leaf_87_core_clk",
          "clkbuf_leaf_103_core_clk",
          "clkbuf_leaf_118_core_clk",
          "clkbuf_leaf_140_core_clk",
          "clkbuf_leaf_148_core_clk",
          "clkbuf_leaf_149_core_clk",
          "clkbuf_leaf_155_core_clk",
          "clkbuf_leaf_178_core_clk",
          "clkbuf_leaf_201_core_clk",
          "clkbuf_leaf_221_core_clk",
          "clkbuf_leaf_222_core_clk",
          "clkbuf_leaf_224_core_clk",
          "clkbuf_leaf_225_core_clk",
          "clkbuf_leaf_315_core_clk",
          "clkbuf_leaf_320_core_clk",
          "clkbuf_leaf_326_core_clk"]
reason = "leaf buffers of the start's tree whose every register moved behind a new clock gate drive nothing and are removed as dead gates"

# Workload power at the typical corner, about 0.5 mW above release 1.0
[[goal]]
figure = "power_mw"
max    = 22.0

# -----------------------------------------------------------------------------
# Faults planted for the project's own checks on the ECO's layout
# -----------------------------------------------------------------------------

# Each fault damages one built file of the ECO's layout in the copy, or the
# RTL by a patch, and runs one own check on the ECO's build folder through
# make on-eco-TARGET. ECO_KEEP names the damaged files, which make must take
# as they are. The outline fault of the frozen release has no counterpart,
# because the ECO builds no floorplan.

# Placed-design check: a coefficient SRAM turned to face away from the band
[[fault]]
name    = "turned_macro"
build   = "python3 tests/faults/damage.py orient build/eco/flow/9_final.def u_coef_b1_hi.u_macro FS"
command = "make on-eco-check-floorplan"
says    = "FAIL  u_coef_b1_hi"
needs   = ["build/flow/4_pdn.def", "build/eco/flow/9_final.def"]

# Clock report: a nearly open via in front of the ramp SRAM's clock pin
[[fault]]
name    = "open_macro_clock_via"
build   = "python3 tests/faults/damage.py pin-resistance build/eco/checks/parasitics/slow.spef u_ramp.u_macro A_CLK 10000"
command = "make ECO_KEEP='build/eco/checks/parasitics/slow.spef build/eco/checks/parasitics/fast.spef' CORNERS=slow on-eco-check-clocks"
says    = "FAIL  largest of the macro clock pins"
needs   = ["build/eco/flow/9_final.def", "build/eco/checks/parasitics/slow.spef", "build/eco/checks/parasitics/fast.spef"]

# Slew report: 200 times the wire capacitance on the stk_valid output net
[[fault]]
name    = "heavy_output_net"
build   = "python3 tests/faults/damage.py net-capacitance build/eco/checks/parasitics/slow.spef stk_valid 200"
command = "make ECO_KEEP='build/eco/checks/parasitics/slow.spef build/eco/checks/parasitics/fast.spef' CORNERS=slow on-eco-check-slew"
says    = "FAIL  stk_valid,"
needs   = ["build/eco/flow/9_final.def", "build/eco/checks/parasitics/slow.spef", "build/eco/checks/parasitics/fast.spef"]

# Trunk report: the core_clk root net routed without the trunk rule
[[fault]]
name    = "trunk_without_rule"
build   = "python3 tests/faults/damage.py drop-rule build/eco/flow/9_final.def core_clk"
command = "make on-eco-check-trunks || { grep FAIL build/eco/checks/trunk_report.log; false; }"
says    = "FAIL rule none"
needs   = ["build/eco/flow/9_final.def"]

# Scan trace: scan_in[3] and scan_in[4] exchanged at their pin buffers
[[fault]]
name    = "swapped_scan_inputs"
build   = "python3 tests/faults/damage.py swap build/eco/flow/9_final.v '.A(scan_in[3])' '.A(scan_in[4])'"
command = "make on-eco-scan-sim"
says    = "SCAN-TRACE-ERROR: chain 3: scan_out[3] is reached from scan_in[4]"
needs   = ["build/eco/flow/9_final.v", "build/flow/reports/scan_chains.txt"]

# Shift simulation: the test enable of a new write data clock gate tied
# low. The trace does not follow clocks and passes, and the shift finds the
# bits behind the gate unknown.
[[fault]]
name    = "gate_test_enable_low"
build   = "python3 tests/faults/damage.py tie-pin build/eco/flow/9_final.v 'u_coef_b0_lo.u_data_gate.u_cell' SCE 0"
command = "make on-eco-scan-sim"
says    = "SCAN FAIL:"
needs   = ["build/eco/flow/9_final.v", "build/flow/reports/scan_chains.txt"]

# Four-state reset check: ring_out_valid left out of the ring node's reset
[[fault]]
name    = "ring_valid_unreset"
patch   = "tests/faults/ring_valid_unreset.patch"
command = "make on-eco-xcheck"
says    = "ring_out_valid x ring_out_sof 0"
needs   = ["build/eco/flow/9_final.v"]

# Equivalence: the data input of the stk_valid register tied low in the
# ECO's netlist
[[fault]]
name    = "tied_output_register"
build   = "python3 tests/faults/damage.py tie-pin build/eco/flow/9_final.v u_power.stk_valid D 0"
command = "make -o build/eco/flow/9_final.v -o build/eco/flow/1_synth.v THREADS=4 eco-equivalence"
says    = "differs from the RTL at stk_valid"
needs   = ["build/eco/flow/1_synth.v", "build/eco/flow/9_final.v", "build/eco/flow/synth/stages/*.v", "build/eco/src/rtl/*.sv"]

# -----------------------------------------------------------------------------
# Hand-off views, committed from make eco-views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/ubr_engine.lef"
built     = "build/eco/views/ubr_engine.lef"

[[rebuilt]]
committed = "views/ubr_engine_*.lib"
built     = "build/eco/views/ubr_engine_*.lib"

[[rebuilt]]
committed = "views/ubr_engine.sdc"
built     = "build/eco/views/ubr_engine.sdc"

[[rebuilt]]
committed = "views/ubr_engine_shift.sdc"
built     = "build/eco/views/ubr_engine_shift.sdc"

[[rebuilt]]
committed = "views/ubr_engine.scan"
built     = "build/eco/views/ubr_engine.scan"

# Resolved constraints: the functional file without the memories' select
# checks, checked alone against the figures of the project constraints
[[fault]]
name    = "view_without_select_checks"
build   = "sed -i '/^set_data_check/d' build/eco/views/run/constraints.sdc"
command = "make on-eco-check-view-constraints"
says    = "A_BIST_EN none against"
needs   = ["build/eco/flow/9_final.def", "build/eco/views/ubr_engine_slow.spef", "build/eco/views/run/constraints.sdc", "build/eco/views/run/sdc_project.log"]

# -----------------------------------------------------------------------------
# Fault planted for the current density check
# -----------------------------------------------------------------------------

# The ECO's grid thinned to four TopMetal1 straps a net
[[fault]]
name    = "thinned_grid"
build   = "sh tests/faults/thin_grid.sh build/eco"
command = "make on-eco-check-em"
says    = "over the limit"

# Timing models: the slow model's setup check of chan_valid lowered by
# 0.1 ns, with its harness figures removed so that they are timed again
[[fault]]
name    = "optimistic_model_setup"
build   = "python3 tests/faults/damage.py check-margin build/eco/views/ubr_engine_slow.lib chan_valid setup_rising -0.1 && rm -f build/eco/checks/models/slow_model.txt"
command = "make ECO_KEEP='build/eco/checks/parasitics/slow.spef build/eco/checks/parasitics/nominal.spef build/eco/checks/parasitics/fast.spef build/eco/views/ubr_engine.lef build/eco/views/ubr_engine.v build/eco/views/ubr_engine_slow.lib build/eco/views/ubr_engine_typical.lib build/eco/views/ubr_engine_fast.lib' on-eco-check-models"
says    = "FAIL  slow input_setup chan_valid"
needs   = ["build/eco/flow/9_final.def", "build/eco/views/ubr_engine.v", "build/eco/views/ubr_engine_*.spef", "build/eco/checks/parasitics/*.spef"]

# Timing models: the slow model's minimum pulse widths of core_clk lowered
# by 0.3 ns, with its harness figures removed so that they are timed again
[[fault]]
name    = "optimistic_model_pulse"
build   = "python3 tests/faults/damage.py check-margin build/eco/views/ubr_engine_slow.lib core_clk min_pulse_width -0.3 && rm -f build/eco/checks/models/slow_model.txt"
command = "make ECO_KEEP='build/eco/checks/parasitics/slow.spef build/eco/checks/parasitics/nominal.spef build/eco/checks/parasitics/fast.spef build/eco/views/ubr_engine.lef build/eco/views/ubr_engine.v build/eco/views/ubr_engine_slow.lib build/eco/views/ubr_engine_typical.lib build/eco/views/ubr_engine_fast.lib' on-eco-check-models"
says    = "FAIL  slow pulse_high core_clk"
needs   = ["build/eco/flow/9_final.def", "build/eco/views/ubr_engine.v", "build/eco/views/ubr_engine_*.spef", "build/eco/checks/parasitics/*.spef"]

# Timing models: the slow model's capacitance of mbist_start lowered by
# 4 fF, which only the weak driver's figures show, with its harness figures
# removed so that they are timed again
[[fault]]
name    = "optimistic_model_pin_cap"
build   = "python3 tests/faults/damage.py pin-capacitance build/eco/views/ubr_engine_slow.lib mbist_start -0.004 && rm -f build/eco/checks/models/slow_model.txt"
command = "make ECO_KEEP='build/eco/checks/parasitics/slow.spef build/eco/checks/parasitics/nominal.spef build/eco/checks/parasitics/fast.spef build/eco/views/ubr_engine.lef build/eco/views/ubr_engine.v build/eco/views/ubr_engine_slow.lib build/eco/views/ubr_engine_typical.lib build/eco/views/ubr_engine_fast.lib' on-eco-check-models"
says    = "FAIL  slow input_setup@soft mbist_start"
needs   = ["build/eco/flow/9_final.def", "build/eco/views/ubr_engine.v", "build/eco/views/ubr_engine_*.spef", "build/eco/checks/parasitics/*.spef"]

# Shift mode timing models: the slow model's hold check of scan_en lowered
# by 0.1 ns, with its harness figures removed so that they are timed again
[[fault]]
name    = "optimistic_shift_model_hold"
build   = "python3 tests/faults/damage.py check-margin build/eco/views/ubr_engine_shift_slow.lib scan_en hold_rising -0.1 && rm -f build/eco/checks/models/shift/slow_model.txt"
command = "make ECO_KEEP='build/eco/checks/parasitics/slow.spef build/eco/checks/parasitics/nominal.spef build/eco/checks/parasitics/fast.spef build/eco/views/ubr_engine.lef build/eco/views/ubr_engine.v build/eco/views/ubr_engine_slow.lib build/eco/views/ubr_engine_typical.lib build/eco/views/ubr_engine_fast.lib build/eco/views/ubr_engine_shift_slow.lib build/eco/views/ubr_engine_shift_typical.lib build/eco/views/ubr_engine_shift_fast.lib' on-eco-check-models"
says    = "FAIL  slow input_hold scan_en"
needs   = ["build/eco/flow/9_final.def", "build/eco/views/ubr_engine.v", "build/eco/views/ubr_engine_*.spef", "build/eco/checks/parasitics/*.spef"]
