# ============================================================================
# flow.mk : tool names and command lines of the flow
# ============================================================================

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL  := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl

# The run's closing notes give cells, area and the slack of its estimate.
define synthesis
TOP=$(DESIGN) SYNTH_DIR=$(FLOW)/synth SYNTH_NETLIST=$(1) RTL_FILES="$(RTL_FILES)" SYNTH_LIKE="$(SYNTH_LIKE)" \
  $(SYNTH_CMD) > $(FLOW)/logs/synth.log 2>&1 || (tail -30 $(FLOW)/logs/synth.log; exit 1)
grep -h "FLOW-04[0-2]\|FLOW-063" $(FLOW)/logs/synth.log || true
endef

# ----------------------------------------------------------------------------
# Layout, one stage script a call
# ----------------------------------------------------------------------------

LAYOUT_CMD = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# The layout tool's own commands, which the stage scripts call by hook name
export LAYOUT_HOOKS := tools/layout_hooks.tcl

define layout_stage
$(LAYOUT_CMD) -log $(FLOW)/logs/$(1).log flow/$(1).tcl
endef

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
# Its exit code and report end in one verdict line.
EQUIV_DIR = $(FLOW)/equivalence

define equivalence_check
rm -rf $(EQUIV_DIR)
mkdir -p $(EQUIV_DIR)/inputs
$(SYNTH_TOOL) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
  --remove-port $(SCAN_OUT_PORT) --findings $(EQUIV_DIR)/inputs/findings.txt \
  -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES)
tclsh tools/equivalence_job.tcl $(EQUIV_DIR) $(1) $(FLOW)/synth/stages
status=0; (cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml) || status=$$?; \
  tclsh tools/equivalence_verdict.tcl $(EQUIV_DIR) $(1) $$status
endef

# ----------------------------------------------------------------------------
# Hand-off views from the final database
# ----------------------------------------------------------------------------

# The layout tool reads its own database, so every view that needs the
# routed design is written in a session of it, four threads each.
VIEW_CMD = $(LAYOUT_TOOL) -exit -no_splash -threads 4

# $(1) script, $(2) log
define layout_view
$(VIEW_CMD) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)
endef
