# Scan shift simulation
#
# Run from the repository root, on its own (make -f tb/scan/scan.mk scan-sim)
# or included from the top Makefile.

SCAN_DB ?= build/ldpc_dec/9_final.odb
SCAN_CHAINS ?= build/ldpc_dec/scan_chains.txt
SCAN_BUILD ?= build/scan_sim
SCAN_THREADS ?= 4
SCAN_PYTHON ?= python3
SCAN_FAULT ?= 5,200,260
SCAN_COMMA = ,
SCAN_FAULT_CHAIN = $(firstword $(subst $(SCAN_COMMA), ,$(SCAN_FAULT)))
SCAN_SIM = $(SCAN_PYTHON) scripts/scan_sim/scan_sim.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) --threads $(SCAN_THREADS)

.PHONY: scan-sim scan-sim-fault

# flush a pattern through every chain of the laid-out netlist
scan-sim:
	@mkdir -p $(SCAN_BUILD)/run
	set -o pipefail; $(SCAN_SIM) --build $(SCAN_BUILD)/run | tee $(SCAN_BUILD)/run/result.log

# The simulation must fail on a netlist copy with two SI nets of one chain
# swapped, on that chain alone.
scan-sim-fault:
	@mkdir -p $(SCAN_BUILD)/fault
	set -o pipefail; ! $(SCAN_SIM) --build $(SCAN_BUILD)/fault --swap $(SCAN_FAULT) | tee $(SCAN_BUILD)/fault/result.log
	grep -qx "SCAN FAIL" $(SCAN_BUILD)/fault/result.log
	test "$$(awk '$$1 ~ /^[0-9]+$$/ && $$NF == "FAIL" {print $$1}' $(SCAN_BUILD)/fault/result.log)" = "$(SCAN_FAULT_CHAIN)"
	@echo "scan simulation failed on chain $(SCAN_FAULT_CHAIN) of the faulty netlist alone, as it must"
