# Layout checks beside the signoff command

FINAL_DB = build/ldpc_dec/9_final.odb
CHECK_DB ?= $(FINAL_DB)
CHECK_OUT ?= build/checks
CHECK_THREADS ?= 4
CHECK_CORNERS ?= SS TT FF
CHECK_MODES ?= func shift
CHECK_TIMEOUT ?= 3600
FLOW_HOME ?= /opt/orfs/flow

# The Makefile gives CHECK_DB a placed default for its floorplan check, so
# these targets take the final database unless CHECK_DB is set on the
# command line or in the environment.
LAYOUT_DB = $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(FINAL_DB))
CHECK_RUN = timeout $(CHECK_TIMEOUT) env CHECK_DB=$(LAYOUT_DB) CHECK_OUT=$(CHECK_OUT) FLOW_HOME=$(FLOW_HOME) \
            BUILD_DIR=build/ldpc_dec THREADS=$(CHECK_THREADS) openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_NOISE = ^\[WARNING STA-1212\]|^OpenROAD [0-9]|^Features included|^This program is licensed|^Components of this program

.PHONY: check-slvt check-clock-tree check-latency-timing

# A check passes only with its PASS line and a zero exit, so a crash, a
# missing file or a time-out fails.

# SLVT share of the standard cells
check-slvt:
	@mkdir -p $(CHECK_OUT)
	@echo "== check-slvt on $(LAYOUT_DB) started $$(date +%T)"
	@{ status=0; $(CHECK_RUN) scripts/check_slvt.tcl || status=$$?; echo "exit status $$status"; } 2>&1 \
	    | tee $(CHECK_OUT)/slvt.log | { grep -v -E '$(CHECK_NOISE)' || true; }
	@grep -q '^check-slvt PASS' $(CHECK_OUT)/slvt.log && grep -qx 'exit status 0' $(CHECK_OUT)/slvt.log

# Clock tree at every corner, one session each
check-clock-tree:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	for corner in $(CHECK_CORNERS); do \
	    for mode in $(CHECK_MODES); do \
	        log=$(CHECK_OUT)/clock_tree_$${corner}_$$mode.log; \
	        echo "== check-clock-tree $$corner $$mode on $(LAYOUT_DB) started $$(date +%T)"; \
	        { status=0; CHECK_CORNER=$$corner CHECK_MODE=$$mode $(CHECK_RUN) scripts/check_clock_tree.tcl \
	            || status=$$?; echo "exit status $$status"; } 2>&1 | tee $$log | { grep -v -E '$(CHECK_NOISE)' || true; }; \
	        grep -q "^check-clock-tree $$corner $$mode PASS" $$log && grep -qx 'exit status 0' $$log \
	            || failed="$$failed $$corner/$$mode"; \
	    done; \
	done; \
	if [ -n "$$failed" ]; then echo "check-clock-tree FAIL:$$failed"; exit 1; fi; \
	echo "check-clock-tree PASS at $(CHECK_CORNERS)"

# Register stages of the posterior read and write paths
check-latency-timing:
	@mkdir -p $(CHECK_OUT)
	@echo "== check-latency-timing on $(LAYOUT_DB) started $$(date +%T)"
	@{ status=0; $(CHECK_RUN) scripts/check_latency_timing.tcl || status=$$?; echo "exit status $$status"; } 2>&1 \
	    | tee $(CHECK_OUT)/latency_timing.log | { grep -v -E '$(CHECK_NOISE)' || true; }
	@grep -q '^check-latency-timing PASS' $(CHECK_OUT)/latency_timing.log \
	    && grep -qx 'exit status 0' $(CHECK_OUT)/latency_timing.log
