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
        check-clocks check-slew check-trunks check-em checks signoff signoff-timing picture clean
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

check-floorplan: $(FLOW)/5_place.def $(FLOW)/4_pdn.def
	START_DEF=$(FLOW)/4_pdn.def PLACED_DEF=$(FLOW)/5_place.def \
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

$(SPEF_DIR)/slow.spef $(SPEF_DIR)/fast.spef &: $(ROUTED) scripts/extract.tcl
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
checks: check-floorplan check-clocks check-slew check-trunks check-em scan-sim xcheck

# ============================================================================
# Sign-off
# ============================================================================

# Every stage from the RTL to the GDS, the whole sign-off run and the checks
# above. All of them run, and the target fails if any of them fails.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: $(FLOW)/9_final.gds $(ROUTED)
	status=0; \
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff_full $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

# Timing, limits and clocks alone, for use between layouts
signoff-timing: $(FLOW)/9_final.gds $(ROUTED)
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks --out $(BUILD)/signoff_timing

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
