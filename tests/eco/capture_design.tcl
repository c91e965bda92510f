# ============================================================================
# capture_design.tcl : flat design for the capture equivalence
# ============================================================================

# Run as yosys -c with CAPTURE_SIDE (reference or netlist), CELL_LIBERTY,
# MACRO_LIBERTY, TOP, SOURCES and CAPTURE_JSON in the environment.

set side $::env(CAPTURE_SIDE)
set top  $::env(TOP)

# Cells and macros
# Every cell with a Liberty function gets it. The clock gate has a state
# table instead, so it stays a black box that the compare script models.
yosys read_liberty -lib $::env(CELL_LIBERTY)
yosys read_liberty -overwrite -ignore_miss_func $::env(CELL_LIBERTY)
foreach library $::env(MACRO_LIBERTY) {
  yosys read_liberty -lib $library
}

# Patched RTL
# Arrays become registers named as synthesis names them, and every
# register a plain flip-flop whose enable and reset are logic in front of D.
# Nothing is optimized, so that no register is merged or dropped.
if {$side eq "reference"} {
  yosys read_slang --ignore-assertions --top $top {*}$::env(SOURCES)
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys memory_map
  yosys dffunmap
}

# Routed netlist
# Only the netlist's own net names are kept, since flattening the cell
# models adds a name for every cell pin.
if {$side eq "netlist"} {
  yosys read_verilog $::env(SOURCES)
  yosys hierarchy -top $top
  yosys setattr -set netlist_net 1 $top/w:*
  yosys flatten
  yosys rename -hide w:* a:netlist_net %d
  yosys opt_clean
}

yosys delete t:\$scopeinfo
yosys write_json $::env(CAPTURE_JSON)
