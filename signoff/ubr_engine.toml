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

# One SDC serves both modes and selects periods and case analysis by the
# SIGNOFF_MODE variable that sign-off sets.
[[mode]]
name = "func"
sdc  = ["constraints/ubr_engine.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ubr_engine.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# -----------------------------------------------------------------------------
# Fanout and crossing bound
# -----------------------------------------------------------------------------

# The kit's fanout limit, which the SDC sets on the whole design, and the
# bound of one core_clk period on every crossing and reset input
[timing]
max_fanout   = 8
max_delay_ns = 7.52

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
# Faults
# -----------------------------------------------------------------------------

# The grid thinned to four TopMetal1 straps a net, whose shapes and segment
# currents replace the signed-off grid's in the copy
[[fault]]
name    = "thinned_grid"
build   = "sh tests/faults/thin_grid.sh"
command = "make check-em"
says    = "over the limit"
