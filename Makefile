# ----------------------------------------------------------------------
# Makefile    Build, layout and sign-off of slvsec_tx
# ----------------------------------------------------------------------

include tools/tools.mk

DESIGN  := slvsec_tx
BUILD   := build/flow
SDC     := constraints/func.sdc
RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SHOW    := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -exit

export FLOW_BUILD := $(BUILD)
export FLOW_SDC   := $(SDC)

.PHONY: all synth floorplan place cts grt route gds picture ci-flow signoff clean FORCE
.DELETE_ON_ERROR:

all: gds picture

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their
# dates: each stamp holds one hash over the inputs, and is rewritten only
# when that hash changes.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

SETTINGS := flow/settings.tcl tools/tools.mk

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL) $(SDC) design.json tools/synth.tcl tools/tools.mk)
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(SDC) flow/floorplan.tcl $(SETTINGS))
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(SETTINGS))
$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/pdn.tcl $(SETTINGS))
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC) flow/place.tcl $(SETTINGS))
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC) flow/cts.tcl $(SETTINGS))
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC) flow/grt.tcl $(SETTINGS))
$(BUILD)/route/inputs.sha: $(BUILD)/grt/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC) flow/route.tcl $(SETTINGS))
$(BUILD)/final/inputs.sha: $(BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$< flow/finish.tcl flow/merge_gds.py $(SETTINGS))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	printf '%s\n' $(RTL) > $(BUILD)/synth/rtl.f
	$(SYNTHESIZE) -files $(BUILD)/synth/rtl.f -sdc $(SDC) -out $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 flow/netlist_cells.py $@ | tee $(BUILD)/synth/figures.rpt

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(LAYOUT) flow/floorplan.tcl > $(BUILD)/floorplan/floorplan.log 2>&1 \
	    || { tail -20 $(BUILD)/floorplan/floorplan.log; exit 1; }

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(LAYOUT) flow/scan_swap.tcl > $(BUILD)/scan/scan_swap.log 2>&1 \
	    || { tail -20 $(BUILD)/scan/scan_swap.log; exit 1; }

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(LAYOUT) flow/pdn.tcl > $(BUILD)/pdn/pdn.log 2>&1 \
	    || { tail -20 $(BUILD)/pdn/pdn.log; exit 1; }

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place/inputs.sha
	$(LAYOUT) flow/place.tcl > $(BUILD)/place/place.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(BUILD)/place/place.log; exit 1; }
	cat $(BUILD)/place/figures.rpt

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(LAYOUT) flow/cts.tcl > $(BUILD)/cts/cts.log 2>&1 \
	    || { tail -20 $(BUILD)/cts/cts.log; exit 1; }

$(BUILD)/grt/$(DESIGN).odb: $(BUILD)/grt/inputs.sha
	$(LAYOUT) flow/grt.tcl > $(BUILD)/grt/grt.log 2>&1 \
	    || { tail -20 $(BUILD)/grt/grt.log; exit 1; }

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route/inputs.sha
	$(LAYOUT) flow/route.tcl > $(BUILD)/route/route.log 2>&1 \
	    || { tail -20 $(BUILD)/route/route.log; exit 1; }

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha
	$(LAYOUT) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 \
	    || { tail -20 $(BUILD)/final/finish.log; exit 1; }

$(BUILD)/$(DESIGN).place.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	FLOW_STAGE=place $(SHOW) flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

synth:     $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/pdn/$(DESIGN).odb
place:     $(BUILD)/place/$(DESIGN).odb
cts:       $(BUILD)/cts/$(DESIGN).odb
grt:       $(BUILD)/grt/$(DESIGN).odb
route:     $(BUILD)/route/$(DESIGN).odb
gds:       $(BUILD)/final/$(DESIGN).gds
picture:   $(BUILD)/$(DESIGN).place.png

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Synthesis through placement; the placement stage fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# open supply pin.
ci-flow: place picture

signoff: gds
	signoff run signoff/$(DESIGN).toml

# ----------------------------------------------------------------------
# Integration targets
# ----------------------------------------------------------------------

# test:
# model:
# lint:
# bench:

clean:
	rm -rf $(BUILD)

FORCE:
