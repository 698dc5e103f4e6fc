# Sialkot-LDPC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN ?= ldpc_dec
BUILD ?= build/$(DESIGN)
THREADS ?= 8
ROUTE_THREADS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3
FLOW_HOME ?= /opt/orfs/flow
RTL ?= $(sort $(wildcard rtl/*.v))
OPENROAD = openroad -no_init -exit -threads $(THREADS)
export FLOW_HOME THREADS DESIGN
export QT_QPA_PLATFORM = offscreen
export BUILD_DIR = $(BUILD)

.PHONY: all synth floorplan pdn gpl dpl place cts grt route eco final gds check-floorplan clean-flow FORCE

all: gds

# Stage keys
# A stage runs again when the hash of its inputs changes, not when a file
# date does, because the build folder outlives the checkout. Each key holds
# the hash and is only rewritten when the hash differs. The build folder's
# name stays out of the hash, so a folder can be renamed.
FLOW_COMMON = flow/ldpc_dec/setup.tcl $(sort $(wildcard flow/lib/*.tcl))
SYNTH_INPUTS = flow/synth.tcl $(RTL)
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/ldpc_dec/floorplan.tcl flow/ldpc_dec/scan.tcl constraints/ldpc_dec_pins.csv $(BUILD)/1_synth.key
PDN_INPUTS = $(FLOW_COMMON) flow/ldpc_dec/pdn.tcl $(BUILD)/2_floorplan.key
GPL_INPUTS = $(FLOW_COMMON) flow/ldpc_dec/place.tcl flow/ldpc_dec/scan.tcl constraints/ldpc_dec_func.sdc $(BUILD)/3_pdn.key
DPL_INPUTS = $(FLOW_COMMON) flow/ldpc_dec/place.tcl constraints/ldpc_dec_func.sdc $(BUILD)/4_gpl.key
CTS_INPUTS = $(FLOW_COMMON) flow/ldpc_dec/clock.tcl flow/ldpc_dec/clock_macros.tcl flow/ldpc_dec/hold.tcl flow/ldpc_dec/scan_order.tcl constraints/ldpc_dec_func.sdc $(BUILD)/5_dpl.key
GRT_INPUTS = $(FLOW_COMMON) flow/ldpc_dec/global_route.tcl flow/ldpc_dec/hold.tcl constraints/ldpc_dec_func.sdc $(BUILD)/6_cts.key
DRT_INPUTS = $(FLOW_COMMON) flow/ldpc_dec/detail_route.tcl $(BUILD)/7_grt.key
ECO_INPUTS = $(FLOW_COMMON) flow/ldpc_dec/eco_extract.tcl flow/ldpc_dec/eco.tcl flow/ldpc_dec/eco_swaps.tcl flow/ldpc_dec/clock_macros.tcl flow/ldpc_dec/eco_timing.tcl flow/ldpc_dec/hold.tcl \
             flow/ldpc_dec/eco_route.tcl scripts/eco_route.sh flow/ldpc_dec/eco_check.tcl constraints/ldpc_dec_func.sdc $(BUILD)/8_route.key
FINAL_INPUTS = $(FLOW_COMMON) flow/ldpc_dec/final.tcl scripts/stream_gds.py $(BUILD)/8_eco.key

define stage_key
	@mkdir -p $(dir $@)
	@hash=$$( (echo "$(subst $(BUILD)/,,$(1))"; cat $(1)) | sha256sum | cut -c1-16); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

$(BUILD)/1_synth.key: FORCE
	$(call stage_key,$(SYNTH_INPUTS))
$(BUILD)/2_floorplan.key: $(BUILD)/1_synth.key FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS))
$(BUILD)/3_pdn.key: $(BUILD)/2_floorplan.key FORCE
	$(call stage_key,$(PDN_INPUTS))
$(BUILD)/4_gpl.key: $(BUILD)/3_pdn.key FORCE
	$(call stage_key,$(GPL_INPUTS))
$(BUILD)/5_dpl.key: $(BUILD)/4_gpl.key FORCE
	$(call stage_key,$(DPL_INPUTS))
$(BUILD)/6_cts.key: $(BUILD)/5_dpl.key FORCE
	$(call stage_key,$(CTS_INPUTS))
$(BUILD)/7_grt.key: $(BUILD)/6_cts.key FORCE
	$(call stage_key,$(GRT_INPUTS))
$(BUILD)/8_route.key: $(BUILD)/7_grt.key FORCE
	$(call stage_key,$(DRT_INPUTS))
$(BUILD)/8_eco.key: $(BUILD)/8_route.key FORCE
	$(call stage_key,$(ECO_INPUTS))
$(BUILD)/9_final.key: $(BUILD)/8_eco.key FORCE
	$(call stage_key,$(FINAL_INPUTS))

# Run one stage with its log
# The console shows the flow's own progress lines and errors, the log has all.
PROGRESS = { grep --line-buffered -E '^([a-z]|FAIL|Error|ERROR|\[ERROR)' || true; }
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "== $(1) started $$(date +%T)"
	@start=$$(date +%s); $(2) 2>&1 | tee $(BUILD)/logs/$(1).log | $(PROGRESS); \
	echo "== $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/1_synth.key
	$(call run_stage,1_synth,RTL_FILES="$(RTL)" SYNTH_PERIOD_PS=941 yosys -c flow/synth.tcl)

# Floorplan, macros, pins, taps and scan flops
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.key $(BUILD)/1_synth.v
	$(call run_stage,2_floorplan,$(OPENROAD) flow/ldpc_dec/floorplan.tcl)

# Power grid
pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.key $(BUILD)/2_floorplan.odb
	$(call run_stage,3_pdn,$(OPENROAD) flow/ldpc_dec/pdn.tcl)

# Global placement and scan stitching
gpl: $(BUILD)/4_gpl.odb
$(BUILD)/4_gpl.odb: $(BUILD)/4_gpl.key $(BUILD)/3_pdn.odb
	$(call run_stage,4_gpl,PLACE_STEP=global $(OPENROAD) flow/ldpc_dec/place.tcl)

# Repair and detailed placement
dpl place: $(BUILD)/5_dpl.odb
$(BUILD)/5_dpl.odb: $(BUILD)/5_dpl.key $(BUILD)/4_gpl.odb
	$(call run_stage,5_dpl,PLACE_STEP=detail $(OPENROAD) flow/ldpc_dec/place.tcl)

# Clock tree, with hold repair at both corners
cts: $(BUILD)/6_cts.odb
$(BUILD)/6_cts.odb: $(BUILD)/6_cts.key $(BUILD)/5_dpl.odb
	$(call run_stage,6_cts,$(OPENROAD) flow/ldpc_dec/clock.tcl)

# Global routing and repair with its parasitics
grt: $(BUILD)/7_grt.odb
$(BUILD)/7_grt.odb: $(BUILD)/7_grt.key $(BUILD)/6_cts.odb
	$(call run_stage,7_grt,$(OPENROAD) flow/ldpc_dec/global_route.tcl)

# Detailed routing
# On 8 threads, like the other stages: the router peaked at 42.0 GB and took
# 95 min there (run 20), against 44.3 GB and 69 min on 12 (run 19), on this
# 47 GB machine. Nothing of size may run beside it either way. Results
# repeat exactly at a fixed thread count.
route: $(BUILD)/8_route.odb
$(BUILD)/8_route.odb: $(BUILD)/8_route.key $(BUILD)/7_grt.odb
	$(call run_stage,8_route,THREADS=$(ROUTE_THREADS) openroad -no_init -exit -threads $(ROUTE_THREADS) flow/ldpc_dec/detail_route.tcl)

# Timing ECO on the routed database
# Parasitics are extracted in a session of their own, which never saves the
# database, because extraction drops the router's patches. The threshold
# swaps and hold delay cells are chosen in a second session. A third makes
# them on the routed database and, for delay cells, routes the changed nets
# (scripts/eco_route.sh tries again with the nets whose pins had no access
# point), and a last one times the result on a fresh extraction.
eco: $(BUILD)/8_eco.odb
$(BUILD)/8_eco.odb: $(BUILD)/8_eco.key $(BUILD)/8_route.odb
	$(call run_stage,8_eco_extract,$(OPENROAD) flow/ldpc_dec/eco_extract.tcl)
	$(call run_stage,8_eco,$(OPENROAD) flow/ldpc_dec/eco.tcl)
	$(call run_stage,8_eco_route,THREADS=$(ROUTE_THREADS) bash scripts/eco_route.sh $(ROUTE_THREADS))
	$(call run_stage,8_eco_check,$(OPENROAD) flow/ldpc_dec/eco_check.tcl)

# Fill, final database and GDS
MACRO_LEFS = fakeregfile_128x64,fakeram_256x128,fakeram_256x64
final gds: $(BUILD)/9_final.gds
$(BUILD)/9_final.gds: $(BUILD)/9_final.key $(BUILD)/8_eco.odb
	$(call run_stage,9_final,$(OPENROAD) flow/ldpc_dec/final.tcl)
	$(call run_stage,9_stream,$(PYTHON_EXE) scripts/stream_gds.py $(DESIGN) $(BUILD)/9_final.def $@.part $(MACRO_LEFS))
	mv $@.part $@

# Floorplan and scan targets of a placed database (default: the last one built)
CHECK_DB ?= $(lastword $(wildcard $(BUILD)/4_gpl.odb $(BUILD)/5_dpl.odb))
check-floorplan:
	@test -n "$(CHECK_DB)" || { echo "no placed database to check"; exit 1; }
	$(call run_stage,check_floorplan,CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl)

clean-flow:
	rm -rf $(BUILD)

# Rebuild to GDS and run the sign-off command and the own checks
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# Verification
include tb/unit/unit.mk
include scripts/checks.mk
include tb/scan/scan.mk
include scripts/views.mk

TB_DIR = build/tb
TB_SOURCES = tb/ldpc_dec_tb.sv rtl/*.v tb/models/*.v
TEST = short
XCHECK_ARGS =

.PHONY: test model-test io-units tb-run xcheck

# Run every project test that needs no layout
test: model-test unit io-units xcheck
	@echo "make test: passed"

# Reference model: code, schedule, convergence and bench vectors
model-test:
	python3 -m unittest discover -v -s model/tests

# Input and output units against their own reference
io-units:
	bash tb/unit/run_io_units.sh

# Build the bench with Verilator and run one entry, for example TEST="stall +seed=4"
tb-run:
	mkdir -p $(TB_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --top-module ldpc_dec_tb --Mdir $(TB_DIR)/obj -o sim $(TB_SOURCES)
	$(TB_DIR)/obj/sim $(addprefix +test=,$(firstword $(TEST))) $(wordlist 2,99,$(TEST)) +period_ns=0.941

# Simulate the short case in four states; fails on an unknown control output after reset
xcheck:
	mkdir -p $(TB_DIR)/xcheck
	iverilog -g2012 -s ldpc_dec_tb -o $(TB_DIR)/xcheck/sim.vvp $(TB_SOURCES)
	timeout 600 vvp -n $(TB_DIR)/xcheck/sim.vvp +test=short +period_ns=0.941 $(XCHECK_ARGS) 2>&1 | tee $(TB_DIR)/xcheck/short.log
	grep -qx 'BENCH PASS' $(TB_DIR)/xcheck/short.log
	! grep -q 'BENCH FAIL' $(TB_DIR)/xcheck/short.log
