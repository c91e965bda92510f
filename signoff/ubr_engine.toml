# =============================================================================
# ubr_engine.toml : sign-off configuration of the engine block
# =============================================================================

include = "signoff/ubr_engine.limits.toml"
design  = "design.json"

# -----------------------------------------------------------------------------
# Build results
# -----------------------------------------------------------------------------

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/9_final.def"
gds   = "build/flow/9_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The first SDC serves both modes and selects periods and case analysis by
# the SIGNOFF_MODE variable that sign-off sets. The second file times the
# memories' test port selection, which this layout misses at hold (pending).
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
# Faults planted for the project's own checks
# -----------------------------------------------------------------------------

# Each fault damages one design input of the copy: the RTL by a patch, or a
# built DEF, SPEF or netlist by tests/faults/damage.py. A damaged or patched
# input is newer than what is built from it, so every command names the
# built inputs it reads with -o, and make neither remakes them nor
# extracts or synthesizes again. Each fault also names them under needs,
# because sign-off copies large built files only when they are named.

# Placed-design check: a coefficient SRAM turned to face away from the band
[[fault]]
name    = "turned_macro"
build   = "python3 tests/faults/damage.py orient build/flow/5_place.def u_coef_b1_hi.u_macro FS"
command = "make -o build/flow/4_pdn.def -o build/flow/5_place.def check-floorplan"
says    = "FAIL  u_coef_b1_hi"
needs   = ["build/flow/4_pdn.def", "build/flow/5_place.def"]

# Clock report: a nearly open via in front of the ramp SRAM's clock pin
[[fault]]
name    = "open_macro_clock_via"
build   = "python3 tests/faults/damage.py pin-resistance build/checks/parasitics/slow.spef u_ramp.u_macro A_CLK 10000"
command = "make -o build/flow/9_final.def -o build/checks/parasitics/slow.spef -o build/checks/parasitics/fast.spef CORNERS=slow check-clocks"
says    = "FAIL  largest of the macro clock pins"
needs   = ["build/flow/9_final.def", "build/checks/parasitics/slow.spef", "build/checks/parasitics/fast.spef"]

# Slew report: 200 times the wire capacitance on the stk_valid output net
[[fault]]
name    = "heavy_output_net"
build   = "python3 tests/faults/damage.py net-capacitance build/checks/parasitics/slow.spef stk_valid 200"
command = "make -o build/flow/9_final.def -o build/checks/parasitics/slow.spef -o build/checks/parasitics/fast.spef CORNERS=slow check-slew"
says    = "FAIL  stk_valid,"
needs   = ["build/flow/9_final.def", "build/checks/parasitics/slow.spef", "build/checks/parasitics/fast.spef"]

# Trunk report: the core_clk root net routed without the trunk rule. The
# make target shows the report's last lines only, so the failing net's line
# is printed from the report.
[[fault]]
name    = "trunk_without_rule"
build   = "python3 tests/faults/damage.py drop-rule build/flow/9_final.def core_clk"
command = "make -o build/flow/9_final.def check-trunks || { grep FAIL build/checks/trunk_report.log; false; }"
says    = "FAIL rule none"
needs   = ["build/flow/9_final.def"]

# Scan trace: scan_in[3] and scan_in[4] exchanged at their pin buffers
[[fault]]
name    = "swapped_scan_inputs"
build   = "python3 tests/faults/damage.py swap build/flow/9_final.v '.A(scan_in[3])' '.A(scan_in[4])'"
command = "make -o build/flow/9_final.v scan-sim"
says    = "SCAN-TRACE-ERROR: chain 3: scan_out[3] is reached from scan_in[4]"
needs   = ["build/flow/9_final.v"]

# Shift simulation: the test enable of slot 0's history clock gate tied
# low. The trace does not follow clocks and passes, and the shift finds
# every bit behind the first load unknown.
[[fault]]
name    = "gate_test_enable_low"
build   = "python3 tests/faults/damage.py tie-pin build/flow/9_final.v 'u_history.g_slot[0].u_gate.u_cell' SCE 0"
command = "make -o build/flow/9_final.v scan-sim"
says    = "SCAN FAIL:"
needs   = ["build/flow/9_final.v"]

# Four-state reset check: ring_out_valid left out of the ring node's reset
[[fault]]
name    = "ring_valid_unreset"
patch   = "tests/faults/ring_valid_unreset.patch"
command = "make -o build/flow/9_final.v xcheck"
says    = "ring_out_valid x ring_out_sof 0"
needs   = ["build/flow/9_final.v"]

# Equivalence: the data input of the stk_valid register tied low
[[fault]]
name    = "tied_output_register"
build   = "python3 tests/faults/damage.py tie-pin build/flow/5_place.v u_power.stk_valid D 0"
command = "make -o build/flow/1_synth.v -o build/flow/5_place.v THREADS=4 equivalence"
says    = "differs from the RTL at stk_valid"
needs   = ["build/flow/1_synth.v", "build/flow/5_place.v", "build/flow/synth/stages/*.v"]

# Frozen outline: four tap pairs, synthesized again. Make takes the stage
# script as changed (-W), so the floorplan stage runs on the clean copy too.
[[fault]]
name    = "outgrown_outline"
patch   = "tests/faults/four_tap_pairs.patch"
build   = "make THREADS=4 synth"
command = "make -W flow/floorplan.tcl -o build/flow/1_synth.v THREADS=4 floorplan"
says    = "the netlist no longer fits the frozen outline"
needs   = ["build/flow/1_synth.v"]

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The committed views are release 1.2's, from the ECO's layout, and are held
# to it by the ECO's configuration.

# -----------------------------------------------------------------------------
# Fault planted for the current density check
# -----------------------------------------------------------------------------

# The grid thinned to four TopMetal1 straps a net, whose shapes and segment
# currents replace the signed-off grid's in the copy
[[fault]]
name    = "thinned_grid"
build   = "sh tests/faults/thin_grid.sh"
command = "make check-em"
says    = "over the limit"

# Timing models: the slow model's setup check of chan_valid lowered by
# 0.1 ns. Its harness figures are removed, so that they are timed again.
[[fault]]
name    = "optimistic_model_setup"
build   = "python3 tests/faults/damage.py check-margin build/views/ubr_engine_slow.lib chan_valid setup_rising -0.1 && rm -f build/checks/models/slow_model.txt"
command = "make -o build/flow/9_final.odb -o build/flow/9_final.def -o build/flow/9_final.v -o build/checks/parasitics/slow.spef -o build/checks/parasitics/nominal.spef -o build/checks/parasitics/fast.spef -o build/views/ubr_engine.lef -o build/views/ubr_engine.v -o build/views/ubr_engine_slow.lib -o build/views/ubr_engine_typical.lib -o build/views/ubr_engine_fast.lib check-models"
says    = "FAIL  slow input_setup chan_valid"
needs   = ["build/flow/9_final.def", "build/views/ubr_engine.v", "build/views/ubr_engine_*.spef", "build/checks/parasitics/*.spef"]

# Timing models: the slow model's minimum pulse widths of core_clk lowered
# by 0.3 ns, with its harness figures removed so that they are timed again
[[fault]]
name    = "optimistic_model_pulse"
build   = "python3 tests/faults/damage.py check-margin build/views/ubr_engine_slow.lib core_clk min_pulse_width -0.3 && rm -f build/checks/models/slow_model.txt"
command = "make -o build/flow/9_final.odb -o build/flow/9_final.def -o build/flow/9_final.v -o build/checks/parasitics/slow.spef -o build/checks/parasitics/nominal.spef -o build/checks/parasitics/fast.spef -o build/views/ubr_engine.lef -o build/views/ubr_engine.v -o build/views/ubr_engine_slow.lib -o build/views/ubr_engine_typical.lib -o build/views/ubr_engine_fast.lib check-models"
says    = "FAIL  slow pulse_high core_clk"
needs   = ["build/flow/9_final.def", "build/views/ubr_engine.v", "build/views/ubr_engine_*.spef", "build/checks/parasitics/*.spef"]

# Timing models: the slow model's capacitance of mbist_start lowered by
# 4 fF, which only the weak driver's figures show, with its harness figures
# removed so that they are timed again
[[fault]]
name    = "optimistic_model_pin_cap"
build   = "python3 tests/faults/damage.py pin-capacitance build/views/ubr_engine_slow.lib mbist_start -0.004 && rm -f build/checks/models/slow_model.txt"
command = "make -o build/flow/9_final.odb -o build/flow/9_final.def -o build/flow/9_final.v -o build/checks/parasitics/slow.spef -o build/checks/parasitics/nominal.spef -o build/checks/parasitics/fast.spef -o build/views/ubr_engine.lef -o build/views/ubr_engine.v -o build/views/ubr_engine_slow.lib -o build/views/ubr_engine_typical.lib -o build/views/ubr_engine_fast.lib check-models"
says    = "FAIL  slow input_setup@soft mbist_start"
needs   = ["build/flow/9_final.def", "build/views/ubr_engine.v", "build/views/ubr_engine_*.spef", "build/checks/parasitics/*.spef"]

# Shift mode timing models: the slow model's hold check of scan_en lowered
# by 0.1 ns, with its harness figures removed so that they are timed again
[[fault]]
name    = "optimistic_shift_model_hold"
build   = "python3 tests/faults/damage.py check-margin build/views/ubr_engine_shift_slow.lib scan_en hold_rising -0.1 && rm -f build/checks/models/shift/slow_model.txt"
command = "make -o build/flow/9_final.odb -o build/flow/9_final.def -o build/flow/9_final.v -o build/checks/parasitics/slow.spef -o build/checks/parasitics/nominal.spef -o build/checks/parasitics/fast.spef -o build/views/ubr_engine.lef -o build/views/ubr_engine.v -o build/views/ubr_engine_slow.lib -o build/views/ubr_engine_typical.lib -o build/views/ubr_engine_fast.lib -o build/views/ubr_engine_shift_slow.lib -o build/views/ubr_engine_shift_typical.lib -o build/views/ubr_engine_shift_fast.lib check-models"
says    = "FAIL  slow input_hold scan_en"
needs   = ["build/flow/9_final.def", "build/views/ubr_engine.v", "build/views/ubr_engine_*.spef", "build/checks/parasitics/*.spef"]
