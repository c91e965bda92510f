# ============================================================================
# Makefile : synthesis, layout, GDS and checks of ubr_engine
# ============================================================================

DESIGN   := ubr_engine
BUILD    := build
FLOW     := $(BUILD)/flow
THREADS  := 8
PYTHON   ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
SCAN_OUT_PORT := scan_out

include $(wildcard tools/*.mk)

.PHONY: all synth floorplan scan pdn place cts repair route gds ci-flow equivalence early check-floorplan \
        check-clocks check-slew check-trunks report-test-inputs check-em checks signoff release signoff-timing picture clean
.DELETE_ON_ERROR:

all: gds

# ============================================================================
# Sources and constraints
# ============================================================================

# RTL and the main mode's SDC come from the design description once it
# exists; until then every file in rtl/ and a clock-only SDC stand in.
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/ubr_pkg.sv $(filter-out rtl/ubr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

SDC_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["flow"]["sdc"]))' 2>/dev/null)
ifeq ($(strip $(SDC_FILES)),)
SDC_FILES := $(FLOW)/clock_only.sdc
endif
CONSTRAINTS := $(SDC_FILES) $(wildcard grade/*.tcl)

# The views, the models and the own timing sessions read every SDC that
# sign-off reads, in the order of its configuration. A configuration that
# can't be read leaves the list empty, and each session then fails.
SIGNOFF_CONFIG      ?= signoff/$(DESIGN).toml
SIGNOFF_SDC         := $(shell $(PYTHON) scripts/config_sdc.py $(SIGNOFF_CONFIG))
SIGNOFF_CONSTRAINTS := $(SIGNOFF_SDC) $(wildcard grade/*.tcl)
export SIGNOFF_SDC

define clock_only_sdc
create_clock -name core_clk -period 7.52 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_groups -asynchronous -group core_clk -group ring_clk
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -late -cell_delay 1.1025
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -net_delay 0.95
endef

export clock_only_sdc
$(FLOW)/clock_only.sdc: | $(FLOW)
	printf '%s\n' "$$clock_only_sdc" > $@

$(FLOW):
	mkdir -p $(FLOW)/logs $(FLOW)/reports

# The constraints select the functional mode at the slow corner
export SIGNOFF_MODE   := func
export SIGNOFF_CORNER := slow_1p08V_125C
export SIGNOFF_ROLE   := slow
export PDK_ROOT FLOW_HOME THREADS
export FLOW_DIR := $(FLOW)
export SDC_FILE := $(firstword $(SDC_FILES))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(FLOW)/1_synth.v

$(FLOW)/1_synth.v: $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl | $(FLOW)
	$(call synthesis,$@)

# ============================================================================
# Layout stages
# ============================================================================

STAGE_COMMON := flow/config.tcl flow/setup.tcl $(CONSTRAINTS)

floorplan: $(FLOW)/2_floorplan.odb
scan:      $(FLOW)/3_scan.odb
pdn:       $(FLOW)/4_pdn.odb
place:     $(FLOW)/5_place.odb

$(FLOW)/2_floorplan.odb: $(FLOW)/1_synth.v flow/floorplan.tcl $(STAGE_COMMON)
	NETLIST=$< $(call layout_stage,floorplan)

$(FLOW)/3_scan.odb: $(FLOW)/2_floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON)
	$(call layout_stage,scan_swap)

$(FLOW)/4_pdn.odb $(FLOW)/4_pdn.def &: $(FLOW)/3_scan.odb flow/pdn.tcl $(STAGE_COMMON)
	$(call layout_stage,pdn)

$(FLOW)/5_1_global.odb: $(FLOW)/4_pdn.odb flow/place_global.tcl $(STAGE_COMMON)
	$(call layout_stage,place_global)

$(FLOW)/5_2_stitch.odb: $(FLOW)/5_1_global.odb flow/scan_stitch.tcl $(STAGE_COMMON)
	$(call layout_stage,scan_stitch)

$(FLOW)/5_place.odb $(FLOW)/5_place.def $(FLOW)/5_place.v &: $(FLOW)/5_2_stitch.odb flow/place_detail.tcl $(STAGE_COMMON)
	$(call layout_stage,place_detail)

cts:    $(FLOW)/6_cts.odb
repair: $(FLOW)/7_repair.odb
route:  $(FLOW)/9_final.def
gds:    $(FLOW)/9_final.gds

$(FLOW)/6_cts.odb: $(FLOW)/5_place.odb flow/cts.tcl $(STAGE_COMMON)
	$(call layout_stage,cts)

$(FLOW)/7_repair.odb: $(FLOW)/6_cts.odb flow/cts_repair.tcl $(STAGE_COMMON)
	$(call layout_stage,cts_repair)

$(FLOW)/8_1_groute.odb: $(FLOW)/7_repair.odb flow/route_global.tcl $(STAGE_COMMON)
	$(call layout_stage,route_global)

$(FLOW)/8_2_route.odb: $(FLOW)/8_1_groute.odb flow/route_detail.tcl $(STAGE_COMMON)
	$(call layout_stage,route_detail)

# The final database, DEF and netlist are written before extraction.
$(FLOW)/9_final.odb $(FLOW)/9_final.def $(FLOW)/9_final.v $(FLOW)/9_final.spef &: $(FLOW)/8_2_route.odb flow/finish.tcl $(STAGE_COMMON)
	$(call layout_stage,finish)

$(FLOW)/9_final.gds: $(FLOW)/9_final.def flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py $< $@ 2>&1 | tee $(FLOW)/logs/gds.log
	grep -q "^GDS PASS" $(FLOW)/logs/gds.log

# ============================================================================
# Checks
# ============================================================================

# The flow that every landing runs: each stage script ends with an error on
# an unconstrained endpoint, an SDC query that matches nothing, an illegal
# macro or an unconnected supply.
ci-flow: $(FLOW)/5_1_global.odb

equivalence: $(FLOW)/5_place.v $(FLOW)/1_synth.v
	$(call equivalence_check,$(FLOW)/5_place.v)

early: $(FLOW)/5_place.def
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/5_place.def --out $(BUILD)/signoff_early

FLOORPLAN_START  ?= $(FLOW)/4_pdn.def
FLOORPLAN_PLACED ?= $(FLOW)/5_place.def

check-floorplan: $(FLOORPLAN_PLACED) $(FLOORPLAN_START)
	START_DEF=$(FLOORPLAN_START) PLACED_DEF=$(FLOORPLAN_PLACED) \
	  $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl 2>&1 | tee $(FLOW)/logs/check_floorplan.log
	grep -q "^CHECK PASS" $(FLOW)/logs/check_floorplan.log

# ============================================================================
# Checks of the routed layout
# ============================================================================

# Each check covers a target of the specification that sign-off does not
# measure, at the slow and the fast corner, on parasitics extracted here
# from the final DEF. A check that cannot run fails.
CHECKS   := $(BUILD)/checks
SPEF_DIR := $(CHECKS)/parasitics
ROUTED   := $(FLOW)/9_final.def
CORNERS  := slow fast

$(SPEF_DIR)/slow.spef $(SPEF_DIR)/fast.spef $(SPEF_DIR)/nominal.spef &: $(ROUTED) scripts/extract.tcl
	mkdir -p $(CHECKS)
	ROUTED_DEF=$(ROUTED) SPEF_DIR=$(SPEF_DIR) \
	  $(OPENROAD) -exit -no_splash -no_init scripts/extract.tcl > $(CHECKS)/extract.log 2>&1; \
	  grep "^EXTRACT" $(CHECKS)/extract.log
	grep -q "^EXTRACT PASS" $(CHECKS)/extract.log

ROUTED_CHECK = status=0; for corner in $(CORNERS); do \
	  ROUTED_DEF=$(ROUTED) SPEF=$(SPEF_DIR)/$$corner.spef CHECK_CORNER=$$corner \
	    $(OPENROAD) -exit -no_splash -no_init scripts/$(1).tcl > $(CHECKS)/$(1)_$$corner.log 2>&1 || status=1; \
	  grep -v "^\[" $(CHECKS)/$(1)_$$corner.log; \
	  grep -q "PASS: $$corner corner" $(CHECKS)/$(1)_$$corner.log || status=1; \
	done; exit $$status

check-clocks: $(SPEF_DIR)/slow.spef $(SPEF_DIR)/fast.spef scripts/clock_report.tcl scripts/routed_session.tcl
	$(call ROUTED_CHECK,clock_report)

check-slew: $(SPEF_DIR)/slow.spef $(SPEF_DIR)/fast.spef scripts/slew_report.tcl scripts/routed_session.tcl
	$(call ROUTED_CHECK,slew_report)

check-trunks: $(ROUTED) grade/trunk_report.tcl grade/clock_nets.tcl
	mkdir -p $(CHECKS)
	ROUTED_DEF=$(ROUTED) $(OPENROAD) -exit -no_splash -no_init grade/trunk_report.tcl > $(CHECKS)/trunk_report.log 2>&1; \
	  grep -v "^\[" $(CHECKS)/trunk_report.log | tail -4
	grep -q "^TRUNK PASS" $(CHECKS)/trunk_report.log

# Worst setup and hold paths of the shift mode from scan_en and the raw
# resets at both corners, for the run records. The report fails only when
# it cannot run.
report-test-inputs: $(SPEF_DIR)/slow.spef $(SPEF_DIR)/fast.spef scripts/test_input_report.tcl scripts/routed_session.tcl
	status=0; for corner in $(CORNERS); do \
	  ROUTED_DEF=$(ROUTED) SPEF=$(SPEF_DIR)/$$corner.spef CHECK_CORNER=$$corner CHECK_MODE=shift \
	    $(OPENROAD) -exit -no_splash -no_init scripts/test_input_report.tcl > $(CHECKS)/test_inputs_$$corner.log 2>&1 || status=1; \
	  grep "^TEST INPUT" $(CHECKS)/test_inputs_$$corner.log; \
	  test $$(grep -c "^TEST INPUT $$corner" $(CHECKS)/test_inputs_$$corner.log) -eq 12 || status=1; \
	done; exit $$status

# ============================================================================
# Current density of the supply grid and the clock trunks
# ============================================================================

# The grid is judged at two activities: the workload, whose segment currents
# come from sign-off's IR run, and the data activity bound, whose power and
# currents are computed here on sign-off's typical parasitics.
EM_DIR        := $(CHECKS)/em
EM_GRID_DEF   := $(ROUTED)
EM_GRID_DIR   := $(EM_DIR)/grid
EM_OPENROAD   := $(OPENROAD) -exit -no_splash -no_init -threads 4
SIGNOFF_DIR   := $(BUILD)/signoff_full
EM_SIGNOFF    := $(EM_DIR)/signoff
EM_WORKLOAD   := $(EM_SIGNOFF)/ir
SIGNOFF_POWER := $(EM_SIGNOFF)/power/instances.tsv
SIGNOFF_TYP   := $(EM_SIGNOFF)/parasitics/typ_1p20V_25C.spef

# The check keeps its own copy of sign-off's results, renewed whenever a
# sign-off run is newer, because a copy of the build without sign-off's run
# folder must still pass or fail on them.
SIGNOFF_RESULTS := ir/VDD.current.csv ir/VSS.current.csv power/instances.tsv \
                   parasitics/typ_1p20V_25C.spef

define signoff_result
$(EM_SIGNOFF)/$(1): $(wildcard $(SIGNOFF_DIR)/$(1))
	mkdir -p $$(@D)
	cp -p $(SIGNOFF_DIR)/$(1) $$@
endef
$(foreach result,$(SIGNOFF_RESULTS),$(eval $(call signoff_result,$(result))))

$(EM_DIR)/trunks.tsv: $(ROUTED) $(SPEF_DIR)/slow.spef scripts/trunk_loads.tcl grade/clock_nets.tcl
	mkdir -p $(EM_DIR)
	ROUTED_DEF=$(ROUTED) SPEF=$(SPEF_DIR)/slow.spef EM_DIR=$(EM_DIR) \
	  $(EM_OPENROAD) scripts/trunk_loads.tcl > $(EM_DIR)/trunk_loads.log 2>&1; \
	  grep "^TRUNK LOADS" $(EM_DIR)/trunk_loads.log
	grep -q "^TRUNK LOADS PASS" $(EM_DIR)/trunk_loads.log

$(EM_DIR)/bound_power.tsv: $(ROUTED) $(SIGNOFF_TYP) $(SIGNOFF_POWER) scripts/power_bound.tcl \
                           grade/clock_nets.tcl constraints/ubr_engine.sdc
	mkdir -p $(EM_DIR)
	ROUTED_DEF=$(ROUTED) SPEF=$(SIGNOFF_TYP) WORKLOAD_TABLE=$(SIGNOFF_POWER) POWER_TABLE=$@.part \
	  $(EM_OPENROAD) scripts/power_bound.tcl > $(EM_DIR)/power_bound.log 2>&1; \
	  grep "^POWER" $(EM_DIR)/power_bound.log
	grep -q "^POWER PASS" $(EM_DIR)/power_bound.log
	mv $@.part $@

$(EM_GRID_DIR)/grid_shapes.tsv: $(EM_GRID_DEF) scripts/grid_shapes.tcl
	mkdir -p $(EM_GRID_DIR)
	ROUTED_DEF=$(EM_GRID_DEF) EM_DIR=$(EM_GRID_DIR) \
	  $(EM_OPENROAD) scripts/grid_shapes.tcl > $(EM_GRID_DIR)/grid_shapes.log 2>&1; \
	  grep "^GEOMETRY" $(EM_GRID_DIR)/grid_shapes.log
	grep -q "^GEOMETRY PASS" $(EM_GRID_DIR)/grid_shapes.log

$(EM_GRID_DIR)/bound/VDD.current.csv $(EM_GRID_DIR)/bound/VSS.current.csv &: $(EM_GRID_DEF) \
    $(EM_DIR)/bound_power.tsv scripts/grid_currents.tcl
	mkdir -p $(EM_GRID_DIR)
	ROUTED_DEF=$(EM_GRID_DEF) POWER_TABLE=$(EM_DIR)/bound_power.tsv CURRENT_DIR=$(EM_GRID_DIR)/bound \
	  $(EM_OPENROAD) scripts/grid_currents.tcl > $(EM_GRID_DIR)/bound_currents.log 2>&1; \
	  grep "^GRID" $(EM_GRID_DIR)/bound_currents.log
	grep -q "^GRID PASS" $(EM_GRID_DIR)/bound_currents.log

check-em: $(EM_GRID_DIR)/grid_shapes.tsv $(EM_DIR)/trunks.tsv \
          $(EM_GRID_DIR)/bound/VDD.current.csv $(EM_GRID_DIR)/bound/VSS.current.csv \
          $(EM_WORKLOAD)/VDD.current.csv $(EM_WORKLOAD)/VSS.current.csv scripts/current_density.py
	$(LAYOUT_PYTHON) scripts/current_density.py --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  --grid $(EM_GRID_DIR)/grid_shapes.tsv --trunks $(EM_DIR)/trunks.tsv \
	  --workload $(EM_WORKLOAD) --bound $(EM_GRID_DIR)/bound > $(EM_GRID_DIR)/current_density.log 2>&1; \
	  status=$$?; cat $(EM_GRID_DIR)/current_density.log; exit $$status

# The placed-design check holds utilization at placement start to the
# specification's 52 %, among the other floorplan targets.
checks: check-floorplan check-clocks check-slew check-trunks check-em check-models scan-sim xcheck

# ============================================================================
# Sign-off
# ============================================================================

# Every stage from the RTL to the GDS, the whole sign-off run and the checks
# above. All of them run, and the target fails if any of them fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

# Sign-off runs the planted faults' make commands itself. Without make's own
# variables they run as typed, not in the mode of the make that called it
# (a dry run would pass every fault's command).
SIGNOFF := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES signoff run signoff/$(DESIGN).toml

# The views come first, because sign-off holds the committed ones to them.
# The current density check reads sign-off's power and IR results through
# its own copy of them, and a fault planted in a copy of the build needs that
# copy. On a build without it, sign-off's power and IR checks run first and
# the current density check takes its copy. The whole run then follows, and
# the own checks after it renew the copy from the whole run.
signoff: $(FLOW)/9_final.gds $(ROUTED) $(BUILD)/views/SHA256SUMS
	status=0; \
	if [ ! -f $(EM_WORKLOAD)/VDD.current.csv ]; then \
	  $(SIGNOFF) --only power,ir --out $(BUILD)/signoff_full && \
	  $(MAKE) --no-print-directory check-em || status=1; \
	fi; \
	$(SIGNOFF) --out $(BUILD)/signoff_full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks report-test-inputs || status=1; \
	exit $$status

# The release: the build folder is emptied, and every stage, the views, the
# whole sign-off with its release bars, and the own checks follow. It must
# run in the project's own folder, where the lock check finds the locked
# limits. A release compares its figures with the committed record and
# cannot write it, so a layout that moves them is recorded first with
# SIGNOFF_ARGS=--record and the record committed. The frozen release's
# layout and sign-off come first, then the ECO on its database and the
# ECO's sign-off, then the kit's whole DRC deck on both layouts. All run to
# the end, and the release fails if any fails.
release:
	rm -rf $(BUILD)/*
	status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory eco-signoff SIGNOFF_ARGS=--release || status=1; \
	$(MAKE) --no-print-directory -k drc-extra eco-drc-extra || status=1; \
	exit $$status

# The kit's whole DRC deck with its extra rules, which sign-off leaves out of
# a release run of a block over 10,000 cells: sign-off's drc check alone,
# outside the release bars, on release 1.1's layout and on the ECO's.
.PHONY: drc-extra eco-drc-extra
drc-extra: $(FLOW)/9_final.gds $(ROUTED)
	$(SIGNOFF) --only drc --out $(BUILD)/drc_extra

eco-drc-extra: $(ECO_OUTPUTS)
	$(ECO_SIGNOFF) --only drc --out $(ECO)/drc_extra

# Timing, limits and clocks alone, for use between layouts
signoff-timing: $(FLOW)/9_final.gds $(ROUTED)
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks --out $(BUILD)/signoff_timing

# ============================================================================
# Metal density
# ============================================================================

# The kit's density rules on the block's GDS, as a figure for the chip's
# fill: the block carries no metal fill (integration notes, 7), so the
# global minimums are expected to fail. The report is written when the kit's
# deck has printed the density of every layer, and fails otherwise. On the
# ECO's layout: make on-eco-density-report.
DENSITY_DIR   := $(BUILD)/checks/density
DENSITY_DECK  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
DENSITY_LINES := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

.PHONY: density-report
density-report: $(FLOW)/9_final.gds
	rm -rf $(DENSITY_DIR)
	mkdir -p $(DENSITY_DIR)
	$(LAYOUT_PYTHON) $(DENSITY_DECK) --path=$(abspath $<) --topcell=$(DESIGN) --density_only \
	  --density_thr=$(THREADS) --run_dir=$(abspath $(DENSITY_DIR)) > $(DENSITY_DIR)/density.log 2>&1; \
	  echo "density deck exit code $$?" >> $(DENSITY_DIR)/density.log
	for layer in $(DENSITY_LINES); do \
	  grep -q " : $$layer *Density % = " $(DENSITY_DIR)/density.log || \
	    { echo "DENSITY REPORT FAIL: no density of $$layer in $(DENSITY_DIR)/density.log"; exit 1; }; \
	done
	sed -n 's/^.* : \([A-Za-z0-9]* *Density % = .*\)$$/\1/p' $(DENSITY_DIR)/density.log
	@echo "rules broken: $$(grep -h 'Violated rules are' $(DENSITY_DIR)/density.log | grep -o "'[A-Za-z0-9.]*'" | tr -d "'" | sort | tr '\n' ' ')"
	@echo "DENSITY REPORT WRITTEN: $<"

# ============================================================================
# Picture
# ============================================================================

picture: doc/placement.png doc/routed.png

# The full-size picture is cut to 32 colours to keep the committed file small.
doc/placement.png: $(FLOW)/5_place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(FLOW)/placement.png \
	  $(OPENROAD) -exit -no_splash -no_init scripts/picture.tcl > $(FLOW)/logs/picture.log 2>&1
	convert $(FLOW)/placement.png -resize 800x -colors 32 -strip $@

doc/routed.png: $(FLOW)/9_final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(FLOW)/routed.png \
	  $(OPENROAD) -exit -no_splash -no_init scripts/picture.tcl > $(FLOW)/logs/picture_routed.log 2>&1
	convert $(FLOW)/routed.png -resize 800x -colors 32 -strip $@

clean:
	rm -rf $(FLOW)

# ============================================================================
# Scan shift and four-state reset simulations
# ============================================================================

.PHONY: scan-sim xcheck xcheck-rtl xcheck-netlist

# The routed netlist once it exists, else the placed and stitched one
SIM_NETLIST  ?= $(firstword $(wildcard $(FLOW)/9_final.v) $(FLOW)/5_place.v)
SCAN_NETLIST ?= $(SIM_NETLIST)
SCAN_REPORT  ?= $(FLOW)/reports/scan_chains.txt
SCAN_DIR     ?= $(BUILD)/scan_sim

# The chains are traced first. The shift runs even when the trace finds a
# fault, so that the log shows what the broken chain shifts.
scan-sim: $(SCAN_NETLIST) scripts/scan_trace.tcl tb/ubr_scan_tb.sv
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_trace.tcl $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_DIR) > $(SCAN_DIR)/trace.log 2>&1; \
	  echo $$? > $(SCAN_DIR)/trace.status; cat $(SCAN_DIR)/trace.log
	$(if $(value scan_simulation),,$(error no scan simulation command is defined))
	$(call scan_simulation,$(SCAN_NETLIST),$(SCAN_DIR))
	test "$$(cat $(SCAN_DIR)/trace.status)" = 0

XCHECK_RTL     ?= $(RTL_FILES)
XCHECK_NETLIST ?= $(SIM_NETLIST)
XCHECK_DIR     ?= $(BUILD)/xcheck

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK_RTL) tb/ubr_xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	$(if $(value xcheck_simulation),,$(error no four-state simulation command is defined))
	$(call xcheck_simulation,rtl,$(XCHECK_RTL),)

xcheck-netlist: $(XCHECK_NETLIST) tb/ubr_xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	$(if $(value xcheck_simulation),,$(error no four-state simulation command is defined))
	$(call xcheck_simulation,netlist,rtl/ubr_pkg.sv $(XCHECK_NETLIST),-DXCHECK_NETLIST)

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: views views-update check-models

VIEWS       := $(BUILD)/views
VIEW_RUN    := $(VIEWS)/run
FINAL_DB    := $(FLOW)/9_final.odb
FUNC_LIBS   := $(DESIGN)_slow.lib $(DESIGN)_typical.lib $(DESIGN)_fast.lib
SHIFT_LIBS  := $(DESIGN)_shift_slow.lib $(DESIGN)_shift_typical.lib $(DESIGN)_shift_fast.lib
SMALL_VIEWS := $(DESIGN).lef $(FUNC_LIBS) $(SHIFT_LIBS) $(DESIGN).sdc $(DESIGN)_shift.sdc $(DESIGN).scan
LARGE_VIEWS := $(DESIGN).v $(DESIGN).gds $(DESIGN)_slow.spef $(DESIGN)_typical.spef $(DESIGN)_fast.spef
CELL_LEFS   := $(PLATFORM)/lef/sg13g2_stdcell.lef \
               $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
               $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef

MODEL_CHECKS  := $(CHECKS)/models
SHIFT_CHECKS  := $(MODEL_CHECKS)/shift
MODEL_FIGURES := $(foreach dir,$(MODEL_CHECKS) $(SHIFT_CHECKS),\
                   $(foreach corner,slow typical fast,$(dir)/$(corner)_flat.txt $(dir)/$(corner)_model.txt))

views: $(VIEWS)/SHA256SUMS

# The committed views are renewed from the last build.
views-update: $(VIEWS)/SHA256SUMS
	mkdir -p views
	cd $(VIEWS) && cp $(SMALL_VIEWS) $(CURDIR)/views/

$(VIEW_RUN):
	mkdir -p $(VIEW_RUN)

$(VIEWS)/SHA256SUMS: $(addprefix $(VIEWS)/,$(SMALL_VIEWS) $(LARGE_VIEWS)) $(VIEW_RUN)/models.ok
	cd $(VIEWS) && sha256sum $(SMALL_VIEWS) $(LARGE_VIEWS) > SHA256SUMS
	cat $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(VIEWS)/$(DESIGN).lef: $(FINAL_DB) scripts/view_abstract.tcl scripts/lef_antenna.tcl | $(VIEW_RUN)
	$(if $(value layout_view),,$(error no layout command is defined))
	FINAL_DB=$(FINAL_DB) RAW_LEF=$(VIEW_RUN)/abstract.lef PORT_TABLE=$(VIEW_RUN)/port_nets.txt \
	  $(call layout_view,scripts/view_abstract.tcl,$(VIEW_RUN)/abstract.log)
	tclsh scripts/lef_antenna.tcl $(VIEW_RUN)/abstract.lef $(VIEW_RUN)/port_nets.txt $@ $(CELL_LEFS) \
	  > $(VIEW_RUN)/lef_antenna.log 2>&1; cat $(VIEW_RUN)/lef_antenna.log
	grep -q "^LEF ANTENNA PASS" $(VIEW_RUN)/lef_antenna.log

# ----------------------------------------------------------------------------
# Parasitics, netlist, GDS and scan chains
# ----------------------------------------------------------------------------

# The extraction's date line is cleared, so that a rebuild gives the same file.
$(VIEWS)/$(DESIGN)_slow.spef:    $(SPEF_DIR)/slow.spef
$(VIEWS)/$(DESIGN)_typical.spef: $(SPEF_DIR)/nominal.spef
$(VIEWS)/$(DESIGN)_fast.spef:    $(SPEF_DIR)/fast.spef
$(VIEWS)/$(DESIGN)_%.spef: | $(VIEW_RUN)
	sed 's/^\*DATE .*/*DATE ""/' $(firstword $^) > $@

$(VIEWS)/$(DESIGN).v: $(FLOW)/9_final.v | $(VIEW_RUN)
	if grep -q "sg13g2_fill_" $<; then echo "VIEW FAIL: $< holds fill cells"; exit 1; fi
	cp $< $@

$(VIEWS)/$(DESIGN).gds: $(FLOW)/9_final.gds | $(VIEW_RUN)
	cp $< $@

$(VIEWS)/$(DESIGN).scan: $(FLOW)/9_final.v scripts/scan_trace.tcl | $(VIEW_RUN)
	tclsh scripts/scan_trace.tcl $< $(SCAN_REPORT) $(VIEW_RUN)/scan $@ > $(VIEW_RUN)/scan_trace.log 2>&1 \
	  || (cat $(VIEW_RUN)/scan_trace.log; exit 1)
	tail -1 $(VIEW_RUN)/scan_trace.log

# ----------------------------------------------------------------------------
# Timing models, one session a corner
# ----------------------------------------------------------------------------

# The writer folds the grade's derates into the port checks and the minimum
# period only. The session notes the derates and the inputs whose bound
# ignores clock latency, and the post-processing derates the arcs and clock
# tree paths and raises those inputs' checks. Every figure then moves by a
# margin to the pessimistic side, because the writer's tables came out up
# to 4 ps better than flat timing on some ports.
MODEL_MARGIN := 0.005

# The shift mode has models of its own, since its periods, budgets and case
# analysis differ. In shift the scan enable reaches its buffer tree over
# 0.15 pF of wire, which the model shows as a lumped pin capacitance, and
# its hold checks came out up to 41 ps better than flat timing. The shift
# models' hold and removal checks therefore take a 50 ps margin.
SHIFT_HOLD_MARGIN := 0.050

# $(1) is the mode, $(2) the stem of the run files and $(3) the options
# after the mode.
define timing_view
$(if $(value layout_view),,$(error no layout command is defined))
FINAL_DB=$(FINAL_DB) VIEW_CORNER=$* VIEW_MODE=$(1) SPEF=$(VIEWS)/$(DESIGN)_$*.spef VIEW_LIB=$(VIEW_RUN)/$(2).lib \
  VIEW_NOTES=$(VIEW_RUN)/$(2).notes $(call layout_view,scripts/view_timing.tcl,$(VIEW_RUN)/$(2).log)
$(PYTHON) scripts/liberty_view.py $(if $(filter slow,$*),"slow aged",$*) $(MODEL_MARGIN) $(VIEW_RUN)/$(2).notes \
  $(VIEW_RUN)/$(2).lib $@ $(1) $(3)
endef

$(VIEWS)/$(DESIGN)_%.lib: $(FINAL_DB) $(VIEWS)/$(DESIGN)_%.spef scripts/view_timing.tcl \
                          scripts/liberty_view.py $(SIGNOFF_CONSTRAINTS) | $(VIEW_RUN)
	$(call timing_view,func,$*)

$(VIEWS)/$(DESIGN)_shift_%.lib: $(FINAL_DB) $(VIEWS)/$(DESIGN)_%.spef scripts/view_timing.tcl \
                                scripts/liberty_view.py $(SIGNOFF_CONSTRAINTS) | $(VIEW_RUN)
	$(call timing_view,shift,shift_$*,$(SHIFT_HOLD_MARGIN))

# A model that took another corner's figures shows here: every
# clock-to-output arc must fall from slow to typical to fast. Every model
# must also be no better than flat timing (check-models).
MODEL_ORDER = $(PYTHON) scripts/check_models.py $(addprefix $(VIEWS)/,$(1)) > $(VIEW_RUN)/$(2).log 2>&1; \
  cat $(VIEW_RUN)/$(2).log; grep -q "^MODEL CHECK PASS" $(VIEW_RUN)/$(2).log

$(VIEW_RUN)/models.ok: $(addprefix $(VIEWS)/,$(FUNC_LIBS) $(SHIFT_LIBS)) scripts/check_models.py $(MODEL_FIGURES)
	$(call MODEL_ORDER,$(FUNC_LIBS),models)
	$(call MODEL_ORDER,$(SHIFT_LIBS),shift_models)
	$(MODEL_COMPARE)
	touch $@

# ----------------------------------------------------------------------------
# Timing models against flat timing
# ----------------------------------------------------------------------------

# A harness holds each model under the constraints of its mode and is timed
# against the routed block with the same parasitics, port by port at the
# port budgets and at a strong and a weak driver with light and heavy
# loads, along with the minimum period, the clock tree paths and each
# clock's high and low minimum pulse width. A figure of a model that is
# better than flat timing by more than 5 ps fails.
MODEL_SESSION  = $(OPENROAD) -exit -no_splash -no_init -threads 4 scripts/model_check.tcl

# $(1) is the mode and $(2) the folder of its figures.
define flat_figures
mkdir -p $(2)
CHECK_SIDE=flat CHECK_MODE=$(1) CHECK_CORNER=$* FIGURES=$@.part ROUTED_DEF=$(ROUTED) SPEF=$(VIEWS)/$(DESIGN)_$*.spef \
  $(MODEL_SESSION) > $(2)/$*_flat.log 2>&1; grep "^FIGURES" $(2)/$*_flat.log
grep -q "^FIGURES PASS" $(2)/$*_flat.log
mv $@.part $@
endef

# $(1) is the mode, $(2) the folder of its figures and $(3) its model.
define model_figures
CHECK_SIDE=model CHECK_MODE=$(1) CHECK_CORNER=$* FIGURES=$@.part FRAME=$< MODEL_LIB=$(3) \
  BLOCK_LEF=$(VIEWS)/$(DESIGN).lef NETLIST=$(VIEWS)/$(DESIGN).v \
  $(MODEL_SESSION) > $(2)/$*_model.log 2>&1; grep "^FIGURES" $(2)/$*_model.log
grep -q "^FIGURES PASS" $(2)/$*_model.log
mv $@.part $@
endef

$(MODEL_CHECKS)/%_flat.txt: $(ROUTED) $(VIEWS)/$(DESIGN)_%.spef scripts/model_check.tcl $(SIGNOFF_CONSTRAINTS)
	$(call flat_figures,func,$(MODEL_CHECKS))

$(SHIFT_CHECKS)/%_flat.txt: $(ROUTED) $(VIEWS)/$(DESIGN)_%.spef scripts/model_check.tcl $(SIGNOFF_CONSTRAINTS)
	$(call flat_figures,shift,$(SHIFT_CHECKS))

$(MODEL_CHECKS)/%_model.txt: $(MODEL_CHECKS)/%_flat.txt $(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN).lef \
                             $(VIEWS)/$(DESIGN).v scripts/model_check.tcl $(SIGNOFF_CONSTRAINTS)
	$(call model_figures,func,$(MODEL_CHECKS),$(VIEWS)/$(DESIGN)_$*.lib)

$(SHIFT_CHECKS)/%_model.txt: $(SHIFT_CHECKS)/%_flat.txt $(VIEWS)/$(DESIGN)_shift_%.lib $(VIEWS)/$(DESIGN).lef \
                             $(VIEWS)/$(DESIGN).v scripts/model_check.tcl $(SIGNOFF_CONSTRAINTS)
	$(call model_figures,shift,$(SHIFT_CHECKS),$(VIEWS)/$(DESIGN)_shift_$*.lib)

MODEL_COMPARE = status=0; \
  $(PYTHON) scripts/check_models.py compare $(addprefix $(VIEWS)/,$(FUNC_LIBS)) $(MODEL_CHECKS) \
    > $(MODEL_CHECKS)/compare.log 2>&1 || status=1; cat $(MODEL_CHECKS)/compare.log; \
  $(PYTHON) scripts/check_models.py compare $(addprefix $(VIEWS)/,$(SHIFT_LIBS)) $(SHIFT_CHECKS) \
    > $(SHIFT_CHECKS)/compare.log 2>&1 || status=1; cat $(SHIFT_CHECKS)/compare.log; exit $$status

check-models: $(addprefix $(VIEWS)/,$(FUNC_LIBS) $(SHIFT_LIBS)) $(MODEL_FIGURES) scripts/check_models.py
	$(MODEL_COMPARE)

# ----------------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------------

# The resolved file must read clean on the routed layout and give the worst
# slacks of the project constraints within 5 ps, overall and through each
# port. Each mode has its own file.
SDC_CHECK = ROUTED_DEF=$(ROUTED) SPEF=$(VIEWS)/$(DESIGN)_slow.spef VIEW_MODE=$(1) VIEW_SDC=$(VIEW_RUN)/$(2).sdc \
  $(OPENROAD) -exit -no_splash -no_init -threads 4 scripts/check_view_sdc.tcl

# $(1) is the mode, $(2) the stem of the run files and $(3) that of the
# checks' logs.
define constraints_view
$(if $(value layout_view),,$(error no layout command is defined))
FINAL_DB=$(FINAL_DB) SLOW_SPEF=$(VIEWS)/$(DESIGN)_slow.spef TYPICAL_SPEF=$(VIEWS)/$(DESIGN)_typical.spef \
  FAST_SPEF=$(VIEWS)/$(DESIGN)_fast.spef VIEW_MODE=$(1) VIEW_SDC=$(VIEW_RUN)/$(2).sdc \
  $(call layout_view,scripts/view_sdc.tcl,$(VIEW_RUN)/$(2).log)
PROJECT_SDC=1 $(call SDC_CHECK,$(1),$(2)) > $(VIEW_RUN)/$(3)_project.log 2>&1; grep -e "^SDC SLACK" -e "^SDC CHECK" $(VIEW_RUN)/$(3)_project.log
grep -q "^SDC CHECK PASS" $(VIEW_RUN)/$(3)_project.log
REFERENCE=$(VIEW_RUN)/$(3)_project.log $(call SDC_CHECK,$(1),$(2)) > $(VIEW_RUN)/$(3)_check.log 2>&1; \
  grep -e "^check_setup" -e "^SDC SLACK" -e "^SDC PORT DIFFERS" -e "^SDC PORTS" -e "^SDC CHECK" $(VIEW_RUN)/$(3)_check.log
grep -q "^SDC CHECK PASS" $(VIEW_RUN)/$(3)_check.log
grep -h "^SDC SLACK" $(VIEW_RUN)/$(3)_check.log $(VIEW_RUN)/$(3)_project.log | awk \
  'NR == 1 {setup = $$4; hold = $$6} NR == 2 {d1 = setup - $$4; d2 = hold - $$6} \
   END {if (NR != 2 || d1 > 0.005 || d1 < -0.005 || d2 > 0.005 || d2 < -0.005) \
   {print "SDC FAIL: the resolved and the project constraints differ in slack"; exit 1}}'
cp $(VIEW_RUN)/$(2).sdc $@
endef

SDC_VIEW_INPUTS := $(FINAL_DB) $(ROUTED) $(addprefix $(VIEWS)/$(DESIGN)_,slow.spef typical.spef fast.spef) \
                   scripts/view_sdc.tcl scripts/check_view_sdc.tcl $(SIGNOFF_CONSTRAINTS)

$(VIEWS)/$(DESIGN).sdc: $(SDC_VIEW_INPUTS) | $(VIEW_RUN)
	$(call constraints_view,func,constraints,sdc)

$(VIEWS)/$(DESIGN)_shift.sdc: $(SDC_VIEW_INPUTS) | $(VIEW_RUN)
	$(call constraints_view,shift,shift_constraints,shift_sdc)

# The functional file's check alone, on the resolved file and the project
# run's figures as they stand, for a planted fault
.PHONY: check-view-constraints
check-view-constraints:
	REFERENCE=$(VIEW_RUN)/sdc_project.log $(call SDC_CHECK,func,constraints) > $(VIEW_RUN)/sdc_recheck.log 2>&1; \
	  grep -e "^SDC PORT DIFFERS" -e "^SDC PORTS" -e "^SDC CHECK" $(VIEW_RUN)/sdc_recheck.log
	grep -q "^SDC CHECK PASS" $(VIEW_RUN)/sdc_recheck.log

# ============================================================================
# ECO on the routed database
# ============================================================================

# The frozen release's RTL, constraints and stage scripts build the start
# database above, unchanged. The ECO patches a copy of the RTL, synthesizes
# the copy, and changes the start database by script. Its layout then takes
# the same checks and views in a build folder of its own.
.PHONY: eco eco-rtl eco-synth eco-equivalence equivalence-final eco-checks eco-views eco-signoff eco-excerpts eco-file \
        eco-restart-test eco-restart-netlist eco-restart-fault eco-restart-late-fault eco-restart-pulse-fault \
        eco-count-window-test eco-count-window-netlist eco-count-window-fault \
        eco-count-window-race-fault eco-crossing-reset-test eco-crossing-reset-netlist eco-crossing-reset-fault \
        eco-crossing-reset-stream-fault eco-crossing-reset-assert-fault eco-capture-fault \
        equivalence-netlist eco-capture-coverage eco-capture-coverage-fault \
        eco-choices-split eco-fail-term-proof eco-fail-term-proof-fault eco-capture-equivalence \
        eco-capture-equivalence-fault

ECO         := $(BUILD)/eco
ECO_FLOW    := $(ECO)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL     := $(addprefix $(ECO)/src/,$(RTL_FILES))
ECO_SDC     := constraints/ubr_engine_bist_select.sdc
ECO_OUTPUTS := $(addprefix $(ECO_FLOW)/9_final.,odb def v spef gds)

$(ECO_RTL) &: $(RTL_FILES) $(ECO_PATCHES)
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r rtl $(ECO)/src/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src < $$patch || exit 1; done
	touch $(ECO_RTL)

eco-rtl: $(ECO_RTL)

$(ECO_FLOW):
	mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports

# Synthesis of the patched copy is the netlist that the ECO's layout is
# proved equal to. It builds the operators as the frozen release's
# synthesis chose them, where they are unchanged.
FROZEN_CHOICES := $(FLOW)/synth/choices.txt

$(ECO_FLOW)/1_synth.v: private FLOW = $(ECO_FLOW)
$(ECO_FLOW)/1_synth.v: private RTL_FILES = $(ECO_RTL)
$(ECO_FLOW)/1_synth.v: private SYNTH_LIKE = $(FROZEN_CHOICES)
$(ECO_FLOW)/1_synth.v: $(ECO_RTL) $(CONSTRAINTS) tools/synth.tcl $(FLOW)/1_synth.v | $(ECO_FLOW)
	$(call synthesis,$@)

eco-synth: $(ECO_FLOW)/1_synth.v

# Which patched file moves which operator of the ECO's synthesis: each
# file's part of the ECO patch alone, on a copy of the frozen RTL,
# synthesized as the ECO's copy is, with the frozen run's choices, and
# compared with the frozen run's choices and estimate. The top's part only
# wires the new scan enable inputs, so it is not built alone, and in the
# other parts those inputs stay unconnected.
ECO_SPLIT       := $(ECO)/split
ECO_SPLIT_PARTS := ubr_mbist ubr_sram_256x16 ubr_sram_256x32
ECO_SPLIT_NAMES := $(RTL_FILES)

$(ECO_SPLIT)/%/synth/choices.txt: private FLOW = $(ECO_SPLIT)/$*
$(ECO_SPLIT)/%/synth/choices.txt: private RTL_FILES = $(addprefix $(ECO_SPLIT)/$*/src/,$(ECO_SPLIT_NAMES))
$(ECO_SPLIT)/%/synth/choices.txt: private SYNTH_LIKE = $(FROZEN_CHOICES)
$(ECO_SPLIT)/%/synth/choices.txt: $(ECO_SPLIT_NAMES) $(ECO_PATCHES) $(CONSTRAINTS) tools/synth.tcl $(FLOW)/1_synth.v
	rm -rf $(ECO_SPLIT)/$*
	mkdir -p $(ECO_SPLIT)/$*/src $(ECO_SPLIT)/$*/logs
	cp -r rtl $(ECO_SPLIT)/$*/src/
	awk -v file="b/rtl/$*.sv" '/^diff /{keep = ($$NF == file)} keep' $(ECO_PATCHES) > $(ECO_SPLIT)/$*/part.patch
	test -s $(ECO_SPLIT)/$*/part.patch || (echo "no part of the ECO patch changes rtl/$*.sv"; exit 1)
	patch -s -p1 -d $(ECO_SPLIT)/$*/src < $(ECO_SPLIT)/$*/part.patch
	$(call synthesis,$(ECO_SPLIT)/$*/1_synth.v)

eco-choices-split: $(foreach part,$(ECO_SPLIT_PARTS),$(ECO_SPLIT)/$(part)/synth/choices.txt) \
    $(ECO_FLOW)/1_synth.v scripts/choices_compare.py
	$(PYTHON) scripts/choices_compare.py $(FLOW)/synth eco=$(ECO_FLOW)/synth \
	  $(foreach part,$(ECO_SPLIT_PARTS),$(part)=$(ECO_SPLIT)/$(part)/synth) > $(ECO_SPLIT)/choices.txt; \
	  status=$$?; cat $(ECO_SPLIT)/choices.txt; exit $$status

$(ECO_FLOW)/changes.tsv: $(ECO_FLOW)/1_synth.v $(FLOW)/9_final.v scripts/eco_changes.py
	$(PYTHON) scripts/eco_changes.py $< $(FLOW)/9_final.v $@ $(SLOW_LIBS) > $(ECO_FLOW)/logs/eco_changes.log 2>&1; \
	  head -1 $(ECO_FLOW)/logs/eco_changes.log; tail -1 $(ECO_FLOW)/logs/eco_changes.log
	grep -q "^ECO CHANGES PASS" $(ECO_FLOW)/logs/eco_changes.log

$(ECO_FLOW)/9_final.odb $(ECO_FLOW)/9_final.def $(ECO_FLOW)/9_final.v $(ECO_FLOW)/9_final.spef &: \
    $(ECO_FLOW)/changes.tsv $(FLOW)/9_final.odb $(FLOW)/9_final.spef flow/eco.tcl $(STAGE_COMMON) $(ECO_SDC)
	rm -rf $(ECO)/checks $(ECO)/views $(ECO)/scan_sim $(ECO)/xcheck
	ECO_START=$(FLOW)/9_final.odb ECO_CHANGES=$(ECO_FLOW)/changes.tsv ECO_SDC="$(ECO_SDC)" FLOW_DIR=$(ECO_FLOW) \
	  $(LAYOUT_CMD) -log $(ECO_FLOW)/logs/eco.log flow/eco.tcl

$(ECO_FLOW)/9_final.gds: $(ECO_FLOW)/9_final.def flow/gds.py
	$(LAYOUT_PYTHON) flow/gds.py $< $@ 2>&1 | tee $(ECO_FLOW)/logs/gds.log
	grep -q "^GDS PASS" $(ECO_FLOW)/logs/gds.log

eco: $(ECO_FLOW)/9_final.gds

# The ECO's layout in the checks above. Make takes its final files as built,
# so that no stage of the flow runs in the ECO's folder, and the ECO stage
# empties the checks and views that were made from an earlier layout. The
# start's floorplan and scan chain record hold, because the ECO keeps both.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) RTL_FILES="$(ECO_RTL)" SIGNOFF_CONFIG=signoff/$(DESIGN)_eco.toml \
  FLOORPLAN_START=$(FLOW)/4_pdn.def FLOORPLAN_PLACED=$(ECO_FLOW)/9_final.def \
  SCAN_REPORT=$(FLOW)/reports/scan_chains.txt $(addprefix -o ,$(ECO_OUTPUTS))

eco-checks: $(ECO_OUTPUTS) $(FLOW)/4_pdn.def $(ECO_RTL)
	$(ECO_MAKE) -k checks report-test-inputs

# Any one target of the checks on the ECO's layout, as the planted faults
# run them. ECO_KEEP names built files that a fault has damaged, which make
# must take as they are.
ECO_KEEP ?=

on-eco-%: $(ECO_RTL)
	$(ECO_MAKE) $(addprefix -o ,$(ECO_KEEP)) $*

# One built file of the ECO's checks, named by its path in ECO_FILE, since
# a pattern rule does not take a path.
ECO_FILE ?=
eco-file: $(ECO_RTL)
	$(if $(ECO_FILE),,$(error ECO_FILE names no file))
	$(ECO_MAKE) $(addprefix -o ,$(ECO_KEEP)) $(ECO_FILE)

eco-views: $(ECO_OUTPUTS)
	$(ECO_MAKE) views

# Equivalence of the ECO's netlist with the patched RTL
eco-equivalence: $(ECO_FLOW)/9_final.v $(ECO_FLOW)/1_synth.v
	$(MAKE) --no-print-directory FLOW=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" -o $(ECO_FLOW)/9_final.v \
	  -o $(ECO_FLOW)/1_synth.v ECO_EQUIVALENCE=1 equivalence-final

equivalence-final: $(FLOW)/9_final.v $(FLOW)/1_synth.v
	$(call equivalence_check,$(FLOW)/9_final.v)

ECO_SIGNOFF := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES signoff run signoff/$(DESIGN)_eco.toml

eco-signoff: $(ECO_OUTPUTS) $(ECO)/views/SHA256SUMS
	status=0; \
	if [ ! -f $(ECO)/checks/em/signoff/ir/VDD.current.csv ]; then \
	  $(ECO_SIGNOFF) --only power,ir --out $(ECO)/signoff_full && \
	  $(ECO_MAKE) check-em || status=1; \
	fi; \
	$(ECO_SIGNOFF) --out $(ECO)/signoff_full $(SIGNOFF_ARGS) || status=1; \
	$(ECO_MAKE) -k checks report-test-inputs || status=1; \
	$(MAKE) --no-print-directory eco-equivalence || status=1; \
	$(MAKE) --no-print-directory eco-capture-coverage || status=1; \
	$(MAKE) --no-print-directory eco-capture-equivalence eco-capture-equivalence-fault || status=1; \
	$(MAKE) --no-print-directory eco-restart-test eco-restart-netlist || status=1; \
	$(MAKE) --no-print-directory eco-count-window-test eco-count-window-netlist || status=1; \
	$(MAKE) --no-print-directory eco-crossing-reset-test eco-crossing-reset-netlist || status=1; \
	exit $$status

$(ECO)/views/SHA256SUMS: $(ECO_OUTPUTS)
	$(ECO_MAKE) views

# Slacks of the six memories' test port selection in mode func at every
# corner, from the ECO's last whole sign-off run, for the run records.
# EXCERPT_RUN names that run, as in 'make eco-excerpts EXCERPT_RUN="run 40"'.
EXCERPT_RUN ?=
eco-excerpts: scripts/timing_excerpt.py
	mkdir -p runs/excerpts
	$(PYTHON) scripts/timing_excerpt.py $(ECO)/signoff_full func '.*/A_BIST_EN' 6 runs/excerpts/eco_a_bist_en.txt \
	  "$(EXCERPT_RUN)"

# The same slacks on release 1.1's layout, from its last whole sign-off run
.PHONY: excerpts
excerpts: scripts/timing_excerpt.py
	mkdir -p runs/excerpts
	$(PYTHON) scripts/timing_excerpt.py $(BUILD)/signoff_full func '.*/A_BIST_EN' 6 runs/excerpts/a_bist_en.txt \
	  "$(EXCERPT_RUN)"

# A bench run on a copy of the patched RTL that a patch damages. It passes
# only when the bench itself reports the fault, so a copy that does not
# build counts as a failure.
# $(1) patch, $(2) folder of the copy and the log, $(3) simulation macro,
# $(4) the bench's verdict name, $(5) plusargs
define bench_fault
rm -rf $(2)
mkdir -p $(2)
cp -r $(ECO)/src $(2)/src
patch -s -p1 -d $(2)/src < $(1)
if ( $(call $(3),$(addprefix $(2)/src/,$(RTL_FILES)),$(2),$(5)) ); then \
  echo "$(4) FAULT MISSED: $(1)"; exit 1; fi
grep -q "^$(4) FAIL" $(2)/simulation.log || \
  (echo "$(4) FAULT FAIL: the run reached no verdict"; exit 1)
@echo "$(4) FAULT CAUGHT"
endef

# Memory test restarts on the patched copy. Eighteen tests run back to
# back, the first at the sixth edge after the core reset and the others 0
# to 13 edges after mbist_done rises, so that a start falls on every cycle
# after the test's gates close. The last three start with mbist_start high
# for one edge only, and the last one meets a second request at its last
# edge, which must be refused. Ten of them carry one stuck-at fault, in
# every memory at least once. Four of these faults fail the last read of
# their test and precede a clean test, so that a compare flag left set
# fails the next test. Every test must select each memory once, make the
# sequence's 7,936 accesses and leave no access next to a change of the
# selection. A table word to every memory, a refused request while
# enabled, a start over the ring and a core reset follow. RESTART_RTL
# takes other design files, package first, such as the frozen RTL.
RESTART_RTL    ?= $(ECO_RTL)
RESTART_DIR    ?= $(ECO)/restart
RESTART_FAULTS := 3:0:sa1:255:2,5:1:sa0:128:30,7:2:sa1:17:3,8:3:sa0:64:17,10:4:sa1:255:30,12:5:sa0:255:13,14:0:sa0:3:5,15:1:sa0:255:17,17:2:sa0:77:8,18:5:sa1:200:9
RESTART_BENCH  := tests/eco/ubr_gate_restart_tb.sv tests/eco/ubr_ring_frames.svh tests/eco/ubr_ring_registers.svh \
  tb/ubr_sram_models.sv

eco-restart-test: $(ECO_RTL) $(RESTART_RTL) $(RESTART_BENCH)
	mkdir -p $(RESTART_DIR)
	$(call restart_simulation,$(RESTART_RTL),$(RESTART_DIR))

# The same run on the ECO's routed netlist
eco-restart-netlist: $(ECO_RTL) $(ECO_FLOW)/9_final.v $(RESTART_BENCH)
	mkdir -p $(ECO)/restart_netlist
	$(call restart_simulation,$(ECO)/src/rtl/ubr_pkg.sv $(ECO_FLOW)/9_final.v,$(ECO)/restart_netlist)

# The same run on damaged copies of the patched RTL.
# A controller gate without the start term, which misses every start
RESTART_PATCH ?= tests/eco/late_request_gate.patch

eco-restart-fault: $(ECO_RTL) $(RESTART_PATCH) $(RESTART_BENCH)
	$(call bench_fault,$(RESTART_PATCH),$(ECO)/restart_fault,restart_simulation,RESTART,)

# A results clear that takes the broadcast hold flag for a running test.
# The flag falls two edges before done rises, so a request at the test's
# last edge clears the results as if no test ran, and that test never
# shows done. Every other start is unchanged.
RESTART_LATE_PATCH ?= tests/eco/held_clear.patch

eco-restart-late-fault: $(ECO_RTL) $(RESTART_LATE_PATCH) $(RESTART_BENCH)
	$(call bench_fault,$(RESTART_LATE_PATCH),$(ECO)/restart_late_fault,restart_simulation,RESTART,)

# A controller gate opened by the start pin's level instead of the
# request, so a start with the pin high for one edge only is missed
RESTART_PULSE_PATCH ?= tests/eco/pin_level_gate.patch

eco-restart-pulse-fault: $(ECO_RTL) $(RESTART_PULSE_PATCH) $(RESTART_BENCH)
	$(call bench_fault,$(RESTART_PULSE_PATCH),$(ECO)/restart_pulse_fault,restart_simulation,RESTART,)

# Memory test starts over the ring on the patched copy. Each of 188 trials
# resets both domains, writes MBIST_CTRL at one of 47 core clock phases and
# 4 positions in the status copy period, and sends NCO writes and STATUS
# reads behind it. No write behind the start may be accepted, and
# ERROR.dropped must stay clear. Then 42 full tests race mbist_start against
# the same ring start at 6 core phases, and exactly one test must run, with
# MBIST_STATUS.refused set wherever the two requests are two or more core
# edges apart. COUNT_WINDOW_RTL takes other design files,
# package first, such as the frozen RTL, and COUNT_WINDOW_ARGS the bench's
# plusargs.
COUNT_WINDOW_RTL  ?= $(ECO_RTL)
COUNT_WINDOW_DIR  ?= $(ECO)/count_window
COUNT_WINDOW_ARGS ?=

eco-count-window-test: $(ECO_RTL) $(COUNT_WINDOW_RTL) tests/eco/ubr_count_window_tb.sv tests/eco/ubr_ring_frames.svh tests/eco/ubr_ring_registers.svh \
  tb/ubr_sram_models.sv
	mkdir -p $(COUNT_WINDOW_DIR)
	$(call count_window_simulation,$(COUNT_WINDOW_RTL),$(COUNT_WINDOW_DIR),$(COUNT_WINDOW_ARGS))

# The same sweep on the ECO's routed netlist
eco-count-window-netlist: $(ECO_RTL) $(ECO_FLOW)/9_final.v tests/eco/ubr_count_window_tb.sv tests/eco/ubr_ring_frames.svh tests/eco/ubr_ring_registers.svh \
  tb/ubr_sram_models.sv
	mkdir -p $(ECO)/count_window_netlist
	$(call count_window_simulation,$(ECO)/src/rtl/ubr_pkg.sv $(ECO_FLOW)/9_final.v,$(ECO)/count_window_netlist,)

# The same run on a copy of the patched RTL whose count of a MBIST_CTRL
# write steps one core cycle before the test's outcome. It passes only when
# the bench itself reports the fault, so a copy that does not build counts
# as a failure. The copy runs at a 12 ns core clock, because at 7.52 ns no
# status copy meets that cycle at any phase: the write executes four core
# edges and a copy is captured three core edges after a ring edge, and
# copies are three ring cycles apart.
COUNT_WINDOW_PATCH      ?= tests/eco/early_count.patch
COUNT_WINDOW_FAULT_ARGS ?= +core_period_ns=12
COUNT_WINDOW_FAULT_DIR := $(ECO)/count_window_fault

eco-count-window-fault: $(ECO_RTL) $(COUNT_WINDOW_PATCH) tests/eco/ubr_count_window_tb.sv tests/eco/ubr_ring_frames.svh tests/eco/ubr_ring_registers.svh \
  tb/ubr_sram_models.sv
	$(call bench_fault,$(COUNT_WINDOW_PATCH),$(COUNT_WINDOW_FAULT_DIR),count_window_simulation,COUNT WINDOW,$(COUNT_WINDOW_FAULT_ARGS))

# The same run on a copy of the patched RTL in which a MBIST_CTRL request
# that meets a running test is dropped without setting refused. A pin
# request still sets it, so only the races in which the pin starts the test
# two or more edges before the write's S can show the fault. Like the copy
# above, it passes only when the bench itself reports the fault.
COUNT_WINDOW_RACE_PATCH     ?= tests/eco/ring_request_ignored.patch
COUNT_WINDOW_RACE_FAULT_DIR := $(ECO)/count_window_race_fault

eco-count-window-race-fault: $(ECO_RTL) $(COUNT_WINDOW_RACE_PATCH) tests/eco/ubr_count_window_tb.sv tests/eco/ubr_ring_frames.svh tests/eco/ubr_ring_registers.svh \
  tb/ubr_sram_models.sv
	$(call bench_fault,$(COUNT_WINDOW_RACE_PATCH),$(COUNT_WINDOW_RACE_FAULT_DIR),count_window_simulation,COUNT WINDOW,)

# Release of the crossing reset in test mode capture, on the patched copy.
# At 7.52 ns and at five slower core periods, six core phases each, a
# short and a long pulse of the core reset, the ring reset and both resets
# are applied. Each is followed by a probe whose address word lands two or
# one ring edges before the edge at which the ring node must resume, on
# that edge or one after it. On an idle engine a CTRL enable must be
# refused before that edge, and accepted and run within the crossing
# window from it. Three more sets of trials queue a CTRL write in the
# crossing as the reset falls, which must never run. While slot 0 streams,
# its results must stop at a core reset and run on through any other, and
# a CTRL disable or a TUNE_REQ probe must be refused before the edge and
# follow the acceptance table after it. On an idle engine a STATUS read
# must be accepted at every offset. STATUS and ERROR must then show the
# state that the reset and the probe leave. A fourth set enables the
# engine in time to run before the reset and sends a CTRL disable whose
# address word lands from four ring edges before the first edge after the
# fall to two after it. The disable must be accepted up to that edge and
# refused from the second one after it, and only a frame complete before
# the fall may run. STATUS must then free, and a CTRL write must be
# accepted and run.
# CROSSING_RESET_RTL takes other design files, package first, such as the
# frozen RTL, and CROSSING_RESET_ARGS the bench's plusargs.
CROSSING_RESET_RTL   ?= $(ECO_RTL)
CROSSING_RESET_DIR   ?= $(ECO)/crossing_reset
CROSSING_RESET_ARGS  ?=
CROSSING_RESET_BENCH := tests/eco/ubr_crossing_reset_tb.sv tests/eco/ubr_ring_frames.svh tests/eco/ubr_ring_registers.svh \
  tb/ubr_sram_models.sv

eco-crossing-reset-test: $(ECO_RTL) $(CROSSING_RESET_RTL) $(CROSSING_RESET_BENCH)
	mkdir -p $(CROSSING_RESET_DIR)
	$(call crossing_reset_simulation,$(CROSSING_RESET_RTL),$(CROSSING_RESET_DIR),$(CROSSING_RESET_ARGS))

# The same run on the ECO's routed netlist
eco-crossing-reset-netlist: $(ECO_RTL) $(ECO_FLOW)/9_final.v $(CROSSING_RESET_BENCH)
	mkdir -p $(ECO)/crossing_reset_netlist
	$(call crossing_reset_simulation,$(ECO)/src/rtl/ubr_pkg.sv $(ECO_FLOW)/9_final.v,$(ECO)/crossing_reset_netlist,)

# The same run on damaged copies of the patched RTL.
# A ring node that resumes three ring edges after the flag release,
# whatever the core clock, while the core side may still be in its
# crossing reset
CROSSING_RESET_PATCH ?= tests/eco/early_ring_resume.patch

eco-crossing-reset-fault: $(ECO_RTL) $(CROSSING_RESET_PATCH) $(CROSSING_RESET_BENCH)
	$(call bench_fault,$(CROSSING_RESET_PATCH),$(ECO)/crossing_reset_fault,crossing_reset_simulation,CROSSING RESET,)

# A crossing reset that also resets the core's configuration, so a ring
# reset alone disables a streaming engine. The idle engine's trials cannot
# see it, since the enable runs after the core side's crossing reset.
CROSSING_RESET_STREAM_PATCH ?= tests/eco/crossing_reset_disables.patch

eco-crossing-reset-stream-fault: $(ECO_RTL) $(CROSSING_RESET_STREAM_PATCH) $(CROSSING_RESET_BENCH)
	$(call bench_fault,$(CROSSING_RESET_STREAM_PATCH),$(ECO)/crossing_reset_stream_fault,crossing_reset_simulation,CROSSING RESET,)

# A ring node whose hold takes effect one ring edge after the flag is seen,
# so a frame decided at the third ring edge after a reset falls is still
# accepted. The release is unchanged, so only the probes around the
# assertion can see it.
CROSSING_RESET_ASSERT_PATCH ?= tests/eco/late_flag_hold.patch

eco-crossing-reset-assert-fault: $(ECO_RTL) $(CROSSING_RESET_ASSERT_PATCH) $(CROSSING_RESET_BENCH)
	$(call bench_fault,$(CROSSING_RESET_ASSERT_PATCH),$(ECO)/crossing_reset_assert_fault,crossing_reset_simulation,CROSSING RESET,)

# Stuck-at faults in the enables of the ECO's clock gates, tested by one
# scan capture cycle of random patterns with scan_mode high and scan_en
# low. A fault that no pattern detects passes only with a proof that the
# held ports make it untestable. A copy of the routed netlist with one
# test gate's enable tied high must fail, since that gate's enable fault
# is then redundant.
CAPTURE_DIR      := $(ECO)/capture_coverage
CAPTURE_GATES    := u_mbist.u_gate.u_cell u_*.u_address_gate.u_cell u_*.u_data_gate.u_cell u_*.u_test_gate.u_cell
CAPTURE_PATTERNS := 4096
CAPTURE_RUN = $(PYTHON) scripts/capture_faults.py $(1) $(firstword $(SLOW_LIBS)) $(2) \
  --patterns $(CAPTURE_PATTERNS) --seed 1 --gates $(CAPTURE_GATES)

eco-capture-coverage: $(ECO_FLOW)/9_final.v scripts/capture_faults.py
	mkdir -p $(CAPTURE_DIR)
	$(call CAPTURE_RUN,$<,$(CAPTURE_DIR)/report.txt)

eco-capture-coverage-fault: $(ECO_FLOW)/9_final.v scripts/capture_faults.py tests/faults/damage.py
	mkdir -p $(CAPTURE_DIR)
	cp $< $(CAPTURE_DIR)/tied_gate.v
	$(PYTHON) tests/faults/damage.py tie-pin $(CAPTURE_DIR)/tied_gate.v u_ramp.u_test_gate.u_cell GATE 1
	if $(call CAPTURE_RUN,$(CAPTURE_DIR)/tied_gate.v,$(CAPTURE_DIR)/tied_gate.txt); then \
	  echo "CAPTURE COVERAGE FAULT MISSED"; exit 1; fi
	grep -q "^u_ramp.u_test_gate.u_cell/GATE *stuck-at-1 .* redundant" $(CAPTURE_DIR)/tied_gate.txt || \
	  (tail -1 $(CAPTURE_DIR)/tied_gate.txt; echo "CAPTURE COVERAGE FAULT FAIL: the tied enable is not reported"; exit 1)
	@echo "CAPTURE COVERAGE FAULT CAUGHT"

# Proof of the 256x32 test gate's fail term (tests/eco/fail_term_proof.sv):
# in functional mode and from a core reset on, the compare flag is never set
# while the rest of the gate's enable is low, so a copy without the term
# behaves the same. The equivalence tool compares the reset's first frames
# too, where power-up values differ, so the proof runs in the open formal
# tools on the controller and one wrapper of the patched copy, with every
# other input free. In eco-fail-term-proof-fault a patch first ends the
# controller's hold a cycle early, and the target passes only when the proof
# fails; the harness holds one assertion, and the proof writes no trace,
# since replaying a whole memory test takes longer than the search. Each
# file is named with the number of assertions that it holds, which are taken
# out since the proof's reader does not take them.
FAIL_TERM_FILES := ubr_pkg:0 ubr_clock_gate:0 ubr_mbist:0 ubr_sram_256x32:2

define fail_term_proof
rm -rf $(1)
mkdir -p $(1)/src $(1)/rtl
cp -r $(ECO)/src/rtl $(1)/src/
$(if $(2),patch -s -p1 -d $(1)/src < $(2))
for entry in $(FAIL_TERM_FILES); do \
  $(PYTHON) scripts/strip_assertions.py $(1)/src/rtl/$${entry%%:*}.sv $(1)/rtl/$${entry%%:*}.sv $${entry##*:} || exit 1; \
done
cp tests/eco/fail_term.sby tests/eco/fail_term_proof.sv tests/eco/fail_term_models.v $(1)/
endef

eco-fail-term-proof: $(ECO_RTL) scripts/strip_assertions.py tests/eco/fail_term.sby tests/eco/fail_term_proof.sv tests/eco/fail_term_models.v
	$(call fail_term_proof,$(ECO)/fail_term)
	status=0; (cd $(ECO)/fail_term && timeout 1800 sby -f fail_term.sby > proof.log 2>&1) || status=$$?; \
	  grep "summary: engine_0\|DONE" $(ECO)/fail_term/proof.log; \
	  if [ $$status -eq 0 ] && grep -q "DONE (PASS" $(ECO)/fail_term/proof.log; then \
	    echo "FAIL TERM PROOF PASS: the compare flag never holds the test gate open alone"; \
	  else echo "FAIL TERM PROOF FAIL: exit code $$status"; exit 1; fi

eco-fail-term-proof-fault: $(ECO_RTL) scripts/strip_assertions.py tests/eco/fail_term.sby tests/eco/fail_term_proof.sv \
    tests/eco/fail_term_models.v tests/eco/short_hold.patch
	$(call fail_term_proof,$(ECO)/fail_term_fault,tests/eco/short_hold.patch)
	status=0; (cd $(ECO)/fail_term_fault && timeout 1800 sby -f fail_term.sby > proof.log 2>&1) || status=$$?; \
	  grep "summary: engine_0\|was asserted in frame\|DONE" $(ECO)/fail_term_fault/proof.log; \
	  if [ $$status -eq 2 ] && grep -q "summary: engine_0 (abc pdr) returned FAIL" $(ECO)/fail_term_fault/proof.log; then \
	    echo "FAIL TERM FAULT CAUGHT: tests/eco/short_hold.patch"; \
	  else echo "FAIL TERM FAULT MISSED: exit code $$status"; exit 1; fi

# Capture through the gated registers in the equivalence tool. make
# eco-equivalence holds only scan_en low, so scan_mode is free. This run
# gives the tool a copy of the ECO's routed netlist whose controller gate
# has lost its scan_mode term (scan_mode and done), a change seen in scan
# capture alone, and passes only when the tool reports a difference. It
# ends without an answer, since the changed register reaches a port only
# through the scan chains, which the proof leaves out, so it stands as a
# listed miss.
CAPTURE_FAULT_DIR  := $(ECO)/capture_fault
CAPTURE_FAULT_CELL ?= eco_26797
CAPTURE_FAULT_PIN  ?= A1

# A copy of the ECO's routed netlist in folder $(1) without the controller
# gate's scan_mode term, for this target and eco-capture-equivalence-fault
define capture_fault_netlist
rm -rf $(1)
mkdir -p $(1)
cp $(ECO_FLOW)/9_final.v $(1)/9_final.v
grep -q "sg13g2_a21oi_1 $(CAPTURE_FAULT_CELL) (.$(CAPTURE_FAULT_PIN)(eco_.*_)," $(1)/9_final.v || \
  (echo "CAPTURE FAULT FAIL: $(CAPTURE_FAULT_CELL) is not the gate's scan_mode term"; exit 1)
grep -A1 "sg13g2_a21oi_1 $(CAPTURE_FAULT_CELL) " $(1)/9_final.v | grep -q 'u_mbist.done ' || \
  (echo "CAPTURE FAULT FAIL: $(CAPTURE_FAULT_CELL) does not read u_mbist.done"; exit 1)
$(PYTHON) tests/faults/damage.py tie-pin $(1)/9_final.v $(CAPTURE_FAULT_CELL) $(CAPTURE_FAULT_PIN) 0
endef

eco-capture-fault: $(ECO_FLOW)/9_final.v $(ECO_FLOW)/1_synth.v $(ECO_RTL) tests/faults/damage.py
	$(call capture_fault_netlist,$(CAPTURE_FAULT_DIR))
	if $(MAKE) --no-print-directory FLOW=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" EQUIV_DIR=$(CAPTURE_FAULT_DIR)/equivalence \
	    EQUIV_NETLIST=$(CAPTURE_FAULT_DIR)/9_final.v -o $(ECO_FLOW)/1_synth.v \
	    equivalence-netlist > $(CAPTURE_FAULT_DIR)/equivalence.txt 2>&1; then \
	  tail -1 $(CAPTURE_FAULT_DIR)/equivalence.txt; echo "CAPTURE FAULT MISSED"; exit 1; fi
	grep "^EQUIVALENCE FAIL: .* differs from the RTL at" $(CAPTURE_FAULT_DIR)/equivalence.txt || \
	  (tail -3 $(CAPTURE_FAULT_DIR)/equivalence.txt; echo "CAPTURE FAULT FAIL: the run reached no verdict"; exit 1)
	@echo "CAPTURE FAULT CAUGHT"

# Capture through the ECO's gates, register by register, in the open
# formal tools. Every register output is a cut point shared by the
# registers of the same name in the patched RTL and the routed netlist, and
# every memory output one shared by the macros of the same name. With
# scan_en at 0 and scan_mode free, the next state of every register of the
# controller and the six memory wrappers, the GATE and SCE pins of their 19
# clock gates and their macros' inputs must then be equal for every input.
# A gated register's next state is "GATE | SCE ? D : Q" of the gate that
# clocks it, found through the clock tree on each side. That is the
# latch-and-AND of the gate's Liberty state table seen at the rising edge,
# and holds while the enable meets the gate's setup and hold, which
# sign-off timing checks. Registers of other units in the cone, the MAC's
# tags among them, are cut points too, so no multiplier is in the proof.
# A value that the RTL leaves undefined is a free input, which only makes
# the proof stricter.
CAPTURE_EQUIV_DIR   := $(ECO)/capture_equivalence
CAPTURE_EQUIV_UNITS := u_mbist u_nco_table u_coef_b0_lo u_coef_b0_hi u_coef_b1_lo u_coef_b1_hi u_ramp
CAPTURE_EQUIV_FILES := tests/eco/capture_design.tcl scripts/cut_point_equivalence.py

# Flat JSON of a design: $(1) reference or netlist, $(2) its sources, $(3) the JSON
define capture_design
CAPTURE_SIDE=$(1) SOURCES="$(2)" CAPTURE_JSON=$(3) TOP=$(DESIGN) CELL_LIBERTY=$(firstword $(SLOW_LIBS)) \
  MACRO_LIBERTY="$(wordlist 2,$(words $(SLOW_LIBS)),$(SLOW_LIBS))" \
  timeout 600 yosys -q -l $(3:.json=.log) -c tests/eco/capture_design.tcl > /dev/null || \
  (tail -5 $(3:.json=.log); echo "CAPTURE EQUIVALENCE FAIL: $(1) not read"; exit 1)
endef

# The proof of netlist JSON $(1) in folder $(2), whose report is $(2)/report.txt
CAPTURE_EQUIV = $(PYTHON) scripts/cut_point_equivalence.py $(CAPTURE_EQUIV_DIR)/reference.json $(1) $(2)/proof \
  --top $(DESIGN) $(addprefix --scope ,$(CAPTURE_EQUIV_UNITS)) --constant scan_en=0 \
  --gate-type sg13g2_slgcp_1 --gates 19 --timeout 300 > $(2)/report.txt 2>&1

$(CAPTURE_EQUIV_DIR)/reference.json: $(ECO_RTL) tests/eco/capture_design.tcl
	mkdir -p $(CAPTURE_EQUIV_DIR)
	$(call capture_design,reference,$(ECO_RTL),$@)

eco-capture-equivalence: $(ECO_FLOW)/9_final.v $(CAPTURE_EQUIV_DIR)/reference.json $(CAPTURE_EQUIV_FILES)
	$(call capture_design,netlist,$<,$(CAPTURE_EQUIV_DIR)/netlist.json)
	status=0; $(call CAPTURE_EQUIV,$(CAPTURE_EQUIV_DIR)/netlist.json,$(CAPTURE_EQUIV_DIR)) || status=1; \
	  cat $(CAPTURE_EQUIV_DIR)/report.txt; exit $$status

# The same proof on the netlist of eco-capture-fault, which passes only
# when a compare point of the controller differs
CAPTURE_EQUIV_FAULT_DIR := $(ECO)/capture_equivalence_fault

eco-capture-equivalence-fault: $(ECO_FLOW)/9_final.v $(CAPTURE_EQUIV_DIR)/reference.json $(CAPTURE_EQUIV_FILES) \
    tests/faults/damage.py
	$(call capture_fault_netlist,$(CAPTURE_EQUIV_FAULT_DIR))
	$(call capture_design,netlist,$(CAPTURE_EQUIV_FAULT_DIR)/9_final.v,$(CAPTURE_EQUIV_FAULT_DIR)/netlist.json)
	if $(call CAPTURE_EQUIV,$(CAPTURE_EQUIV_FAULT_DIR)/netlist.json,$(CAPTURE_EQUIV_FAULT_DIR)); then \
	  tail -1 $(CAPTURE_EQUIV_FAULT_DIR)/report.txt; echo "CAPTURE EQUIVALENCE FAULT MISSED"; exit 1; fi
	grep "^differs: .*u_mbist\.\|^first difference: .*u_mbist\." $(CAPTURE_EQUIV_FAULT_DIR)/report.txt || \
	  (tail -3 $(CAPTURE_EQUIV_FAULT_DIR)/report.txt; \
	   echo "CAPTURE EQUIVALENCE FAULT FAIL: no compare point of the controller differs"; exit 1)
	tail -1 $(CAPTURE_EQUIV_FAULT_DIR)/report.txt
	@echo "CAPTURE EQUIVALENCE FAULT CAUGHT"

# Equivalence of any netlist, named in EQUIV_NETLIST, with the RTL
EQUIV_NETLIST ?=
equivalence-netlist:
	$(if $(EQUIV_NETLIST),,$(error EQUIV_NETLIST names no netlist))
	$(call equivalence_check,$(EQUIV_NETLIST))

# ============================================================================
# Power while a memory test runs
# ============================================================================

.PHONY: test-power

# The memory_test run of the bench is simulated on the routed netlist and
# dumped over 2,000 cycles of March read and write elements of its third
# test, the first fault-free one that runs to its end. The window starts at
# the first access of the second element (S + 261) and ends at S + 2,261.
# The typical corner's power of that dump is split like the workload's.
TEST_POWER_DIR     ?= $(BUILD)/test_power
TEST_POWER_DB      ?= $(FINAL_DB)
TEST_POWER_NETLIST ?= $(FLOW)/9_final.v
TEST_POWER_SPEF    ?= $(SPEF_DIR)/nominal.spef
POWER_WINDOW_ARGS  := +power_session=3 +power_from=261 +power_cycles=2000

test-power: $(TEST_POWER_DB) $(TEST_POWER_NETLIST) $(TEST_POWER_SPEF) tests/power/ubr_power_window.sv \
            scripts/test_power.tcl scripts/power_split.py tb/ubr_tb.sv tb/ubr_sram_models.sv
	rm -rf $(TEST_POWER_DIR)
	mkdir -p $(TEST_POWER_DIR)
	$(if $(value power_window_simulation),,$(error no window simulation command is defined))
	$(call power_window_simulation,$(TEST_POWER_NETLIST),$(TEST_POWER_DIR),$(POWER_WINDOW_ARGS))
	$(if $(value layout_view),,$(error no layout command is defined))
	FINAL_DB=$(TEST_POWER_DB) SPEF=$(TEST_POWER_SPEF) VCD=$(TEST_POWER_DIR)/window.vcd \
	  POWER_TABLE=$(TEST_POWER_DIR)/instances.tsv \
	  $(call layout_view,scripts/test_power.tcl,$(TEST_POWER_DIR)/power.log)
	grep "^TEST POWER" $(TEST_POWER_DIR)/power.log
	grep -q "^TEST POWER PASS" $(TEST_POWER_DIR)/power.log
	$(PYTHON) scripts/power_split.py $(TEST_POWER_DIR)/instances.tsv $(TEST_POWER_NETLIST) \
	  > $(TEST_POWER_DIR)/split.txt 2>&1; status=$$?; cat $(TEST_POWER_DIR)/split.txt; exit $$status

# ============================================================================
# Workload power by unit and class
# ============================================================================

.PHONY: power-split

# Sign-off's instance power of the routed layout, summed by unit and class
# and held to sign-off's class figures. SPLIT_BASE_TABLE and
# SPLIT_BASE_NETLIST name an earlier layout, which is then subtracted row by
# row.
SPLIT_TABLE   ?= $(SIGNOFF_DIR)/power/instances.tsv
SPLIT_NETLIST ?= $(FLOW)/9_final.v
SPLIT_REPORT  ?= $(SIGNOFF_DIR)/report.json

power-split: $(SPLIT_TABLE) $(SPLIT_NETLIST) $(SPLIT_REPORT) scripts/power_split.py
	$(PYTHON) scripts/power_split.py $(SPLIT_TABLE) $(SPLIT_NETLIST) --report $(SPLIT_REPORT) \
	  $(if $(SPLIT_BASE_TABLE),--minus $(SPLIT_BASE_TABLE) $(SPLIT_BASE_NETLIST))
