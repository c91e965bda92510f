# ============================================================================
# sim.mk : simulator commands of the testbench runs
# ============================================================================

# Targets here must not become the default goal of the including Makefile
sim_saved_goal := $(.DEFAULT_GOAL)

VERILATOR ?= verilator
POPPY     ?= poppy

BENCH_TOP      := ubr_tb
BENCH_SOURCES  := tests/cases/ubr_profiles_pkg.sv tb/ubr_model_pkg.sv tb/ubr_tb.sv
BENCH_RUNS     := tb/runs.txt
BENCH_PERIOD   := 7.52
BENCH_SEED     ?= 1
BENCH_DIR       = $(BUILD)/bench

# The project's SRAM models, which carry the planted memory faults, and the
# kit's model of the clock-gate cell
KIT_SRAM_V     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELL_V     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_MODELS   = tb/ubr_sram_models.sv \
                 $(KIT_CELL_V)/sg13g2_udp.v $(KIT_CELL_V)/sg13g2_stdcell.v
BENCH_FILES    = $(RTL_FILES) $(BENCH_MODELS) $(BENCH_SOURCES)
BENCH_DEFINES  = FUNCTIONAL $(BENCH_EXTRA_DEFINES)

.PHONY: bench bench-verilator bench-poppy

bench: bench-verilator

# ----------------------------------------------------------------------------
# Verilator, two-state, as sign-off runs the bench
# ----------------------------------------------------------------------------

VERILATOR_BIN = $(BENCH_DIR)/verilator/$(BENCH_TOP)

$(VERILATOR_BIN): $(BENCH_FILES) tools/sim.mk
	mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-ZERODLY --timescale 1ns/1ps $(addprefix -D,$(BENCH_DEFINES)) \
	  --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/verilator/obj -o ../$(BENCH_TOP) \
	  $(BENCH_FILES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || (grep -A4 "%Error" $(BENCH_DIR)/verilator/build.log | head -40; exit 1)

bench-verilator: $(VERILATOR_BIN)
	@$(call bench_each,verilator,$(VERILATOR_BIN))

# ----------------------------------------------------------------------------
# Poppy, four-state; the first run compiles into the cache
# ----------------------------------------------------------------------------

POPPY_CMD = $(POPPY) sim --top $(BENCH_TOP) --seed $(BENCH_SEED) --timescale 1ns/1ps -nospecify \
            --cache $(BENCH_DIR)/poppy/cache $(addprefix -D,$(BENCH_DEFINES)) $(BENCH_FILES)

bench-poppy: $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)/poppy
	@$(call bench_each,poppy,$(POPPY_CMD))

# ----------------------------------------------------------------------------
# One simulation per line of the runs file, then one summary line
# ----------------------------------------------------------------------------

# A run passes when it exits 0, prints BENCH PASS last and reports no failure.
define bench_each
passed=0; failed=0; \
while read -r args; do \
  case "$$args" in ''|'#'*) continue ;; esac; \
  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
  log=$(BENCH_DIR)/$(1)/$$name.log; \
  start=$$(date +%s.%N); \
  timeout 300 $(2) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  last=$$(grep -v '^- ' $$log | grep -v '^poppy: warning' | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
     ! grep -q -e 'BENCH FAIL' -e 'Assertion failed' -e 'AssertFail' -e '%Error' $$log; then \
    passed=$$((passed + 1)); printf 'PASS  %-40s %6.2f s\n' "$$name" "$$seconds"; \
  else \
    failed=$$((failed + 1)); printf 'FAIL  %-40s %6.2f s  %s\n' "$$name" "$$seconds" "$$log"; \
  fi; \
done < $(BENCH_RUNS); \
echo "BENCH SUMMARY $(1): $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ]
endef

# ----------------------------------------------------------------------------
# Scan shift and four-state reset checks, four states from X
# ----------------------------------------------------------------------------

SIM_THREADS := 4
SIM_SECONDS := 300

CELL_MODELS := $(KIT_CELL_V)/sg13g2_udp.v $(KIT_CELL_V)/sg13g2_stdcell.v
SRAM_MODELS := $(KIT_SRAM_V)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_SRAM_V)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               $(KIT_SRAM_V)/RM_IHPSG13_1P_256x16_c2_bm_bist.v

# The cells' specify blocks are off, and FUNCTIONAL takes the SRAM models'
# branch without timing checks, whose delayed copies of the pins nothing
# else drives.
SIM_CMD = timeout $(SIM_SECONDS) $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -DFUNCTIONAL

# $(1) netlist, $(2) folder holding the traced chains.f
define scan_simulation
$(SIM_CMD) -f $(2)/chains.f rtl/ubr_pkg.sv $(1) tb/ubr_scan_tb.sv $(CELL_MODELS) $(SRAM_MODELS) \
  --top ubr_scan_tb > $(2)/scan_sim.log 2>&1; status=$$?; \
  grep -v "warning:" $(2)/scan_sim.log; \
  test $$status -eq 0 && grep -q "^SCAN PASS" $(2)/scan_sim.log
endef

# $(1) run name, $(2) design files, package first, $(3) defines
define xcheck_simulation
$(SIM_CMD) $(3) $(2) tb/ubr_xcheck_tb.sv $(CELL_MODELS) $(SRAM_MODELS) \
  --top ubr_xcheck_tb > $(XCHECK_DIR)/$(1).log 2>&1; status=$$?; \
  grep -v "warning:" $(XCHECK_DIR)/$(1).log; \
  test $$status -eq 0 && grep -q "^XCHECK PASS" $(XCHECK_DIR)/$(1).log
endef

# ----------------------------------------------------------------------------
# Memory test restarts on RTL, with the bench's SRAM models
# ----------------------------------------------------------------------------

# $(1) design files, package first, $(2) output folder
define restart_simulation
$(SIM_CMD) --timescale 1ns/1ps $(1) $(BENCH_MODELS) tests/eco/ubr_gate_restart_tb.sv \
  --top ubr_gate_restart_tb +mbist_faults=$(RESTART_FAULTS) > $(2)/simulation.log 2>&1; status=$$?; \
  grep -v "warning:" $(2)/simulation.log; \
  test $$status -eq 0 && grep -q "^RESTART PASS" $(2)/simulation.log
endef

# ----------------------------------------------------------------------------
# Memory test starts over the ring against the status copies, on RTL
# ----------------------------------------------------------------------------

# $(1) design files, package first, $(2) output folder, $(3) plusargs
define count_window_simulation
$(SIM_CMD) --timescale 1ns/1ps $(1) $(BENCH_MODELS) tests/eco/ubr_count_window_tb.sv \
  --top ubr_count_window_tb $(3) > $(2)/simulation.log 2>&1; status=$$?; \
  grep -v "warning:" $(2)/simulation.log; \
  test $$status -eq 0 && grep -q "^COUNT WINDOW PASS" $(2)/simulation.log
endef

# ----------------------------------------------------------------------------
# Crossing reset release in test mode capture, on RTL
# ----------------------------------------------------------------------------

# $(1) design files, package first, $(2) output folder, $(3) plusargs
define crossing_reset_simulation
$(SIM_CMD) --timescale 1ns/1ps $(1) $(BENCH_MODELS) tests/eco/ubr_crossing_reset_tb.sv \
  --top ubr_crossing_reset_tb $(3) > $(2)/simulation.log 2>&1; status=$$?; \
  grep -v "warning:" $(2)/simulation.log; \
  test $$status -eq 0 && grep -q "^CROSSING RESET PASS" $(2)/simulation.log && \
  ! grep -q "^CROSSING RESET FAIL" $(2)/simulation.log
endef

# ----------------------------------------------------------------------------
# Memory test run on a netlist, dumped over a window
# ----------------------------------------------------------------------------

# The bench's own SRAM models run in place of the kit's, because the run's
# planted faults and its checks of the test port live in them. The window
# module is a second top.
POWER_WINDOW_FILES = rtl/ubr_pkg.sv tests/cases/ubr_profiles_pkg.sv tb/ubr_model_pkg.sv tb/ubr_sram_models.sv \
                     $(CELL_MODELS)
POWER_WINDOW_RUN   = $(shell grep '^+test=memory_test' $(BENCH_RUNS))

# $(1) netlist, $(2) folder of the dump and log, $(3) window plusargs
define power_window_simulation
test -n "$(POWER_WINDOW_RUN)" || (echo "POWER WINDOW FAIL: no memory_test line in $(BENCH_RUNS)"; exit 1)
$(SIM_CMD) --timescale 1ns/1ps $(POWER_WINDOW_FILES) $(1) tb/ubr_tb.sv tests/power/ubr_power_window.sv \
  --top ubr_tb --top ubr_power_window $(POWER_WINDOW_RUN) +period_ns=$(BENCH_PERIOD) \
  +power_vcd=$(2)/window.vcd $(3) > $(2)/simulation.log 2>&1; status=$$?; \
  grep -i -e "^POWER WINDOW" -e "error" $(2)/simulation.log | grep -v "warning:"; \
  test $$status -eq 0 && grep -q "^POWER WINDOW to" $(2)/simulation.log && ! grep -q -e "^ERROR" -e "BENCH FAIL" $(2)/simulation.log
endef

.DEFAULT_GOAL := $(sim_saved_goal)
