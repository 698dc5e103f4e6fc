# Unit benches and latency simulation of the decoding core
#
# Run from the repository root, on its own (make -f tb/unit/unit.mk latency)
# or included from the top Makefile.

CORE_BUILD ?= build/core
CORE_RTL ?= rtl
CORE_PYTHON ?= python3

CORE_UNITS = ldpc_dec win_ctrl cn_lane fwd_shift rev_shift post_bank rec_mem \
             ram_2p128x64 ram_1p256x128 clock_gate sync_2ff
CORE_MODELS = tb/models/fakeregfile_128x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.v
CORE_STUBS = tb/unit/stub_in_unit.v tb/unit/stub_out_unit.v
CORE_SOURCES = $(foreach unit,$(CORE_UNITS),$(CORE_RTL)/$(unit).v) $(CORE_MODELS) $(CORE_STUBS)
CORE_FAULT = tests/faults/latency_read_stages.patch

.PHONY: unit unit-lane unit-shift unit-core latency latency-fault

unit: unit-lane unit-shift unit-core latency

# check-node lane against the arithmetic of the specification
unit-lane:
	@mkdir -p $(CORE_BUILD)
	iverilog -g2012 -o $(CORE_BUILD)/cn_lane.vvp -s cn_lane_tb tb/unit/cn_lane_tb.v $(CORE_RTL)/cn_lane.v
	vvp -n $(CORE_BUILD)/cn_lane.vvp

# forward and reverse rotation of every amount
unit-shift:
	@mkdir -p $(CORE_BUILD)
	iverilog -g2012 -o $(CORE_BUILD)/shift.vvp -s shift_tb tb/unit/shift_tb.v \
	    $(CORE_RTL)/fwd_shift.v $(CORE_RTL)/rev_shift.v
	vvp -n $(CORE_BUILD)/shift.vvp

# whole core on stand-in units, decisions and verdicts against the model
unit-core:
	@mkdir -p $(CORE_BUILD)
	$(CORE_PYTHON) tb/unit/core_case.py $(CORE_BUILD)/case_core
	iverilog -g2012 -o $(CORE_BUILD)/core.vvp -s core_tb tb/unit/core_tb.v $(CORE_SOURCES)
	vvp -n $(CORE_BUILD)/core.vvp +load=$(CORE_BUILD)/case_core/load.hex +dec=$(CORE_BUILD)/case_core/dec.hex \
	    +chk=$(CORE_BUILD)/case_core/chk.hex +load_gap=40 +hold_max=2500 +seed=3 +max_cycles=150000

# read and write latency of the posterior path, against the bounds of 6 and 5
latency:
	@mkdir -p $(CORE_BUILD)
	$(CORE_PYTHON) tb/unit/core_case.py --pattern $(CORE_BUILD)/case_latency
	iverilog -g2012 -o $(CORE_BUILD)/latency.vvp -s latency_tb tb/unit/latency_tb.v $(CORE_SOURCES)
	vvp -n $(CORE_BUILD)/latency.vvp +load=$(CORE_BUILD)/case_latency/load.hex \
	    +dec=$(CORE_BUILD)/case_latency/dec.hex +chk=$(CORE_BUILD)/case_latency/chk.hex

# The latency simulation must fail its bounds on a copy with a deeper read path.
latency-fault:
	rm -rf $(CORE_BUILD)/fault
	mkdir -p $(CORE_BUILD)/fault
	cp -r rtl $(CORE_BUILD)/fault/rtl
	patch -d $(CORE_BUILD)/fault -p1 < $(CORE_FAULT)
	-$(MAKE) -f tb/unit/unit.mk latency CORE_RTL=$(CORE_BUILD)/fault/rtl CORE_BUILD=$(CORE_BUILD)/fault \
	    > $(CORE_BUILD)/fault/latency.log 2>&1
	grep -E "latency|measured|R \+ D" $(CORE_BUILD)/fault/latency.log
	grep -q "LATENCY FAIL" $(CORE_BUILD)/fault/latency.log
	@echo "latency simulation failed on the deeper pipeline, as it must"
