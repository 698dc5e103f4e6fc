# Hand-off views and the four-instance drop-in

BUILD ?= build/ldpc_dec
FLOW_HOME ?= /opt/orfs/flow
VIEWS ?= build/views
VIEWS_DB ?= $(BUILD)/9_final.odb
VIEWS_GDS ?= $(BUILD)/9_final.gds
VIEWS_THREADS ?= 4
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
DROPIN ?= $(VIEWS)/dropin
DROPIN_LEF ?= $(VIEWS)/ldpc_dec.lef
DROPIN_GRID ?= flow/ldpc_dec/pdn.tcl
DROPIN_MIRROR ?= MX
DROPIN_CHANNEL_UM ?= 20
DROPIN_ACCESS_UM ?= 2
DROPIN_TOLERANCE_PS ?= 5

flow_corner_ss = slow
flow_corner_tt = typical
flow_corner_ff = fast
VIEW_ENV = VIEWS_DIR=$(VIEWS) VIEWS_DB=$(VIEWS_DB) FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(BUILD) THREADS=$(VIEWS_THREADS)
VIEW_OPENROAD = openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEW_STA = sta -no_init -exit
VIEW_SCRIPTS = flow/ldpc_dec/setup.tcl $(wildcard flow/lib/*.tcl)

VIEW_TIMING = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/ldpc_dec_$(mode)_$(corner)))
VIEW_FILES = $(VIEWS)/ldpc_dec.gds $(VIEWS)/ldpc_dec.lef $(VIEWS)/ldpc_dec.v \
             $(VIEW_CORNERS:%=$(VIEWS)/ldpc_dec_%.spef) \
             $(foreach view,$(VIEW_TIMING),$(view).sdc $(view)_max.lib $(view)_min.lib)

.PHONY: views dropin dropin-bad-notch views-force

views: $(VIEW_FILES)
	@echo "make views: $(words $(VIEW_FILES)) views in $(VIEWS)"

# Key of the routed layout
# The views are written again when the final database or GDS changes. They
# are never a reason to rebuild the flow, so the flow's own targets are not
# named here.
$(VIEWS)/layout.key: views-force
	@test -f $(VIEWS_DB) || { echo "views: no $(VIEWS_DB), build it with make gds"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no $(VIEWS_GDS), build it with make gds"; exit 1; }
	@mkdir -p $(VIEWS)
	@hash=$$(cat $(VIEWS_DB) $(VIEWS_GDS) | sha256sum | cut -c1-16); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $@; echo "views: layout changed"; fi

# Copy the GDS, with the SRAM macros left as references
$(VIEWS)/ldpc_dec.gds: $(VIEWS)/layout.key
	cp $(VIEWS_GDS) $@.part
	mv $@.part $@

# Abstract and netlist
$(VIEWS)/ldpc_dec.lef $(VIEWS)/ldpc_dec.v &: $(VIEWS)/layout.key flow/ldpc_dec/views.tcl flow/lib/stage.tcl flow/lib/pins.tcl constraints/ldpc_dec_pins.csv
	$(VIEW_ENV) $(VIEW_OPENROAD) flow/ldpc_dec/views.tcl 2>&1 | tee $(VIEWS)/views.log | grep -E '^(every|wrote|Error)'
	@test -s $(VIEWS)/ldpc_dec.lef && test -s $(VIEWS)/ldpc_dec.v

# Parasitics at each corner
$(VIEWS)/ldpc_dec_%.spef: $(VIEWS)/layout.key flow/ldpc_dec/views_spef.tcl
	$(VIEW_ENV) VIEWS_CORNER=$(flow_corner_$*) $(VIEW_OPENROAD) flow/ldpc_dec/views_spef.tcl 2>&1 \
	    | tee $(VIEWS)/spef_$*.log | grep -E '^(wrote|Error)'
	@test -s $@

# Constraints, flat port timing and abstracts for each mode and corner
# One session a corner, because a session with several corners gives the
# fast abstract the slow delays.
define view_timing
$(VIEWS)/ldpc_dec_$(1)_$(2).sdc: $(VIEWS)/ldpc_dec_$(2).spef constraints/ldpc_dec_$(1).sdc flow/ldpc_dec/views_sdc.tcl $(VIEW_SCRIPTS)
	$(VIEW_ENV) VIEWS_CORNER=$(flow_corner_$(2)) VIEWS_MODE=$(1) $(VIEW_OPENROAD) flow/ldpc_dec/views_sdc.tcl 2>&1 \
	    | tee $(VIEWS)/sdc_$(1)_$(2).log | grep -E '^(mean|wrote|Error)'
	@test -s $$@

$(VIEWS)/ldpc_dec_$(1)_$(2).raw.lib $(VIEWS)/ldpc_dec_$(1)_$(2)_ports.txt &: $(VIEWS)/ldpc_dec_$(1)_$(2).sdc flow/ldpc_dec/views_model.tcl scripts/abstract_ports.tcl
	$(VIEW_ENV) VIEWS_CORNER=$(flow_corner_$(2)) VIEWS_MODE=$(1) $(VIEW_OPENROAD) flow/ldpc_dec/views_model.tcl 2>&1 \
	    | tee $(VIEWS)/model_$(1)_$(2).log | grep -E '^(flat|wrote|Error)'
	@test -s $(VIEWS)/ldpc_dec_$(1)_$(2).raw.lib

$(VIEWS)/ldpc_dec_$(1)_$(2)_max.lib $(VIEWS)/ldpc_dec_$(1)_$(2)_min.lib &: $(VIEWS)/ldpc_dec_$(1)_$(2).raw.lib flow/ldpc_dec/views_abstract.tcl scripts/abstract_ports.tcl
	$(VIEW_ENV) VIEWS_CORNER=$(flow_corner_$(2)) VIEWS_MODE=$(1) $(VIEW_STA) flow/ldpc_dec/views_abstract.tcl 2>&1 \
	    | tee $(VIEWS)/abstract_$(1)_$(2).log | grep -E '^(raw|wrote|Error)'
	@test -s $(VIEWS)/ldpc_dec_$(1)_$(2)_min.lib
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

# Place four carriers from the views and check them
# The supply straps are held to the M9 grid that DROPIN_GRID states.
# DROPIN_LEF, DROPIN_MIRROR, DROPIN_CHANNEL_UM and DROPIN_ACCESS_UM change
# the abstract and the stand-in floorplan, for example to see a check fail.
DROPIN_ENV = VIEWS_DIR=$(VIEWS) DROPIN_DIR=$(DROPIN) DROPIN_LEF=$(DROPIN_LEF) DROPIN_GRID=$(DROPIN_GRID) DROPIN_MIRROR=$(DROPIN_MIRROR) \
             DROPIN_CHANNEL_UM=$(DROPIN_CHANNEL_UM) DROPIN_ACCESS_UM=$(DROPIN_ACCESS_UM) \
             DROPIN_TOLERANCE_PS=$(DROPIN_TOLERANCE_PS) FLOW_HOME=$(FLOW_HOME)
dropin: views
	@mkdir -p $(DROPIN)
	@failed=""; \
	echo "== dropin floorplan from $(DROPIN_LEF)"; \
	{ status=0; $(DROPIN_ENV) $(VIEW_OPENROAD) scripts/dropin.tcl || status=$$?; echo "exit status $$status"; } 2>&1 \
	    | tee $(DROPIN)/floorplan.log | grep -E '^(read|M9|placed|pass|FAIL|dropin|Error)'; \
	grep -q '^dropin PASS' $(DROPIN)/floorplan.log && grep -qx 'exit status 0' $(DROPIN)/floorplan.log || failed="floorplan"; \
	for view in $(notdir $(VIEW_TIMING)); do \
	    { status=0; $(DROPIN_ENV) DROPIN_VIEW=$$view $(VIEW_STA) scripts/dropin_timing.tcl || status=$$?; echo "exit status $$status"; } 2>&1 \
	        | tee $(DROPIN)/timing_$$view.log | grep -E '^(pass|FAIL|Error|ldpc_dec_)'; \
	    grep -q "^pass $$view" $(DROPIN)/timing_$$view.log && grep -qx 'exit status 0' $(DROPIN)/timing_$$view.log \
	        || failed="$$failed $$view"; \
	done; \
	if [ -n "$$failed" ]; then echo "dropin FAIL:$$failed"; exit 1; fi; \
	echo "dropin PASS: floorplan and $(words $(VIEW_TIMING)) abstracts within $(DROPIN_TOLERANCE_PS) ps"

# Run the drop-in on an abstract whose notch is obstructed, which must fail
dropin-bad-notch: views
	@mkdir -p $(DROPIN)/bad_notch
	awk '/^  SIZE / { width = $$2; height = $$4 } \
	    /^    LAYER M[1-9] ;$$/ { print; printf "      RECT %.3f %.3f %.3f %.3f ;\n", width / 2, height / 2, width, height; next } \
	    { print }' $(VIEWS)/ldpc_dec.lef > $(DROPIN)/bad_notch/ldpc_dec.lef
	@{ status=0; $(DROPIN_ENV) DROPIN_DIR=$(DROPIN)/bad_notch DROPIN_LEF=$(DROPIN)/bad_notch/ldpc_dec.lef \
	    $(VIEW_OPENROAD) scripts/dropin.tcl || status=$$?; echo "exit status $$status"; } 2>&1 \
	    | tee $(DROPIN)/bad_notch/floorplan.log | grep -E '^(pass|FAIL|dropin|Error)'
	@if grep -qx 'exit status 0' $(DROPIN)/bad_notch/floorplan.log || ! grep -q '^FAIL  notch_free' $(DROPIN)/bad_notch/floorplan.log; then \
	    echo "dropin-bad-notch FAIL: the drop-in did not refuse the obstructed notch"; exit 1; \
	fi
	@echo "dropin-bad-notch PASS: the drop-in refused the obstructed notch"
