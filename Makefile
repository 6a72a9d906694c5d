# ----------------------------------------------------------------------
# Makefile    Build, layout and sign-off of slvsec_tx
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# One make at a time
# ----------------------------------------------------------------------

# Two makes in one build folder race on its stamp files. The outermost make
# therefore takes a lock in the resolved build folder, without waiting, and
# runs the goals in a second make that holds it. That make and every make
# that a recipe starts in this checkout find BUILD_LOCKED naming this lock
# and go straight to the rules, as a dry run does, which takes no lock.
ifeq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
BUILD_LOCK := $(shell mkdir -p build && cd build && pwd -P)/make.lock
else
BUILD_LOCK := $(BUILD_LOCKED)
endif

ifneq ($(BUILD_LOCK),$(BUILD_LOCKED))

.PHONY: locked $(MAKECMDGOALS)

locked:
	@flock -n -E 75 $(BUILD_LOCK) env BUILD_LOCKED=$(BUILD_LOCK) $(MAKE) --no-print-directory $(MAKECMDGOALS); \
	status=$$?; \
	if [ $$status -eq 75 ]; then \
	    echo "make: another make holds $(BUILD_LOCK), so nothing was run; try again when it has ended" >&2; \
	fi; \
	exit $$status

$(filter-out locked,$(MAKECMDGOALS)): locked
	@:

else

include tools/tools.mk

DESIGN  := slvsec_tx
SDC     := constraints/func.sdc
SHIFT   := constraints/shift.sdc

# The layout flow builds this checkout's RTL, or with VARIANT=1k derivative
# 1K's, each from its design file into a build folder of its own, with the
# netlist checks' work folders beside it
VARIANT ?=
ifeq ($(VARIANT),1k)
BUILD       := build/flow-1k
DESIGN_FILE := design-1k.json
FLOORPLAN   := flow/floorplan_1k.tcl
FLOORPLAN_INPUTS := checks/pins_1_0.csv
NETCHECK    := build/netcheck-1k
# the 2.3 Gb/s grade alone, which the constraints take from these
export LNK_PERIOD      := 8.6957
export LNK_UNCERTAINTY := 0.261
else ifeq ($(VARIANT),)
BUILD       := build/flow
DESIGN_FILE := design.json
FLOORPLAN   := flow/floorplan.tcl
FLOORPLAN_INPUTS :=
NETCHECK    := build/netcheck
else
$(error VARIANT is empty or 1k, not $(VARIANT))
endif
export FLOW_VARIANT := $(VARIANT)

RTL     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
MACRO   := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["macros"][0])' $(DESIGN_FILE))
SHOW    := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -exit

export FLOW_BUILD := $(BUILD)
export FLOW_SDC   := $(SDC)
export FLOW_SHIFT_SDC := $(SHIFT)

# The ECO and trim stages read sign-off's own extraction of the stage
# before them, which its configuration of the variant makes
EXTRACTION_CONFIG := signoff/$(DESIGN)$(if $(VARIANT),-$(VARIANT),-140).toml

.PHONY: all synth floorplan place cts grt route eco trim retrim gds picture route-picture spare-picture ci-flow check-layout signoff clean FORCE
.DELETE_ON_ERROR:

# The flow's layout of this checkout's RTL with its pictures: release 2.5
# at both speed grades, or with VARIANT=1k derivative 1K's layout
all: gds picture route-picture spare-picture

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

SETTINGS := flow/settings.tcl tools/tools.mk $(if $(VARIANT),flow/settings_$(VARIANT).tcl) $(BUILD)/grade.txt

# The link clock's period and uncertainty that every stage's constraints
# read from the environment, empty for the defaults of the constraints
$(BUILD)/grade.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "LNK_PERIOD=$(LNK_PERIOD) LNK_UNCERTAINTY=$(LNK_UNCERTAINTY)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth/inputs.sha: $(BUILD)/grade.txt FORCE
	$(call stamp,$(RTL) $(SDC) $(DESIGN_FILE) tools/synth.tcl tools/tools.mk $(BUILD)/grade.txt)
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(SDC) $(FLOORPLAN) flow/regions.tcl $(FLOORPLAN_INPUTS) $(SETTINGS))
$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(SETTINGS))
$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(DESIGN).odb FORCE
	$(call stamp,$< flow/pdn.tcl $(SETTINGS))
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC) flow/place.tcl $(SETTINGS))
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC) $(SHIFT) flow/cts.tcl $(SETTINGS))
$(BUILD)/grt/inputs.sha: $(BUILD)/cts/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC) $(SHIFT) flow/grt.tcl $(SETTINGS))
$(BUILD)/route/inputs.sha: $(BUILD)/grt/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC) $(SHIFT) flow/route.tcl $(SETTINGS))
$(BUILD)/extraction/%/inputs.sha: $(BUILD)/%/$(DESIGN).odb FORCE
	$(call stamp,$(BUILD)/$*/$(DESIGN).def $(EXTRACTION_CONFIG) signoff/$(DESIGN).design.toml flow/open_nets.py)
$(BUILD)/eco/inputs.sha: $(BUILD)/route/$(DESIGN).odb $(BUILD)/extraction/route/extraction.done FORCE
	$(call stamp,$< $(SDC) $(SHIFT) flow/eco.tcl flow/sram_trim.tcl $(SETTINGS) $(call parasitics,route))
$(BUILD)/trim/inputs.sha: $(BUILD)/eco/$(DESIGN).odb $(BUILD)/extraction/eco/extraction.done FORCE
	$(call stamp,$< $(SDC) $(SHIFT) flow/eco.tcl flow/sram_trim.tcl $(SETTINGS) $(call parasitics,eco))
$(BUILD)/retrim/inputs.sha: $(BUILD)/trim/$(DESIGN).odb $(BUILD)/extraction/trim/extraction.done FORCE
	$(call stamp,$< $(SDC) $(SHIFT) flow/eco.tcl flow/sram_trim.tcl $(SETTINGS) $(call parasitics,trim))
$(BUILD)/final/inputs.sha: $(BUILD)/retrim/$(DESIGN).odb FORCE
	$(call stamp,$< flow/finish.tcl flow/merge_gds.py $(SETTINGS))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	printf '%s\n' $(RTL) > $(BUILD)/synth/rtl.f
	$(SYNTHESIZE) -files $(BUILD)/synth/rtl.f -sdc $(SDC) -macro $(MACRO) -out $(BUILD)/synth > $(BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 flow/netlist_cells.py $@ | tee $(BUILD)/synth/figures.rpt

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(LAYOUT) $(FLOORPLAN) > $(BUILD)/floorplan/floorplan.log 2>&1 \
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

# Sign-off reads a stage's DEF as its final layout from a folder of links.
# On the routed DEF alone, nets that it reads as open are listed for the
# ECO stage to route again, and any other failure stops the flow; the
# ECO's DEF must extract clean.
$(BUILD)/extraction/%/extraction.done: $(BUILD)/extraction/%/inputs.sha
	rm -rf $(@D)/layout $(@D)/open_nets.txt $@
	mkdir -p $(@D)/layout/final $(@D)/layout/synth
	ln -s $(abspath $(BUILD)/$*/$(DESIGN).def) $(@D)/layout/final/$(DESIGN).def
	ln -s $(abspath $(BUILD)/synth/$(DESIGN).v) $(@D)/layout/synth/$(DESIGN).v
	signoff run $(EXTRACTION_CONFIG) --only parasitics -D flow=$(@D)/layout --out $(@D)/signoff \
	    -j $(FLOW_THREADS) > $(@D)/extraction.log 2>&1 \
	    || { test $* = route && python3 flow/open_nets.py $(@D)/extraction.log > $(@D)/open_nets.txt; } \
	    || { tail -5 $(@D)/extraction.log; exit 1; }
	touch $@

# kept, since a deleted stamp would run the extraction again
.PRECIOUS: $(BUILD)/extraction/%/inputs.sha $(BUILD)/extraction/%/extraction.done

parasitics = $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(BUILD)/extraction/$(1)/signoff/parasitics/$(corner).spef)

ECO_RUN = FLOW_ECO_FROM=$(1) FLOW_ECO_STAGE=$(2) FLOW_ECO_PARASITICS=$(abspath $(BUILD)/extraction/$(1)/signoff/parasitics) \
          $(LAYOUT) flow/eco.tcl > $(BUILD)/$(2)/$(2).log 2>&1 || { tail -20 $(BUILD)/$(2)/$(2).log; exit 1; }

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	$(call ECO_RUN,route,eco)
	cat $(BUILD)/eco/summary.rpt

$(BUILD)/trim/$(DESIGN).odb: $(BUILD)/trim/inputs.sha
	$(call ECO_RUN,eco,trim)
	cat $(BUILD)/trim/summary.rpt

# A second trim round on sign-off's extraction of the first one's DEF, for
# the capture groups that the first round's own wires left short
$(BUILD)/retrim/$(DESIGN).odb: $(BUILD)/retrim/inputs.sha
	$(call ECO_RUN,trim,retrim)
	cat $(BUILD)/retrim/summary.rpt

$(BUILD)/final/$(DESIGN).gds $(BUILD)/final/$(DESIGN).odb $(BUILD)/final/$(DESIGN).def &: $(BUILD)/final/inputs.sha
	$(LAYOUT) flow/finish.tcl > $(BUILD)/final/finish.log 2>&1 \
	    || { tail -20 $(BUILD)/final/finish.log; exit 1; }

$(BUILD)/$(DESIGN).place.png: $(BUILD)/place/$(DESIGN).odb flow/picture.tcl
	FLOW_STAGE=place FLOW_IMAGE=$@ $(SHOW) flow/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

$(BUILD)/$(DESIGN).route.png: $(BUILD)/final/$(DESIGN).gds flow/picture.tcl
	FLOW_STAGE=final FLOW_IMAGE=$@ $(SHOW) flow/picture.tcl > $(BUILD)/route_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/route_picture.log; exit 1; }

# The final layout with the spare cells marked
$(BUILD)/$(DESIGN).spares.png: $(BUILD)/final/$(DESIGN).gds flow/spare_picture.py checks/defread.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/spare_picture.py -rd gds=$(BUILD)/final/$(DESIGN).gds \
	    -rd def_file=$(BUILD)/final/$(DESIGN).def -rd image=$@ > $(BUILD)/spare_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/spare_picture.log; exit 1; }

synth:         $(BUILD)/synth/$(DESIGN).v
floorplan:     $(BUILD)/pdn/$(DESIGN).odb
place:         $(BUILD)/place/$(DESIGN).odb
cts:           $(BUILD)/cts/$(DESIGN).odb
grt:           $(BUILD)/grt/$(DESIGN).odb
route:         $(BUILD)/route/$(DESIGN).odb
eco:           $(BUILD)/eco/$(DESIGN).odb
trim:          $(BUILD)/trim/$(DESIGN).odb
retrim:        $(BUILD)/retrim/$(DESIGN).odb
gds:           $(BUILD)/final/$(DESIGN).gds
picture:       $(BUILD)/$(DESIGN).place.png
route-picture: $(BUILD)/$(DESIGN).route.png
spare-picture: $(BUILD)/$(DESIGN).spares.png

# The stages of derivative 1K, as make 1k-place or make 1k-gds
1k-%:
	$(MAKE) --no-print-directory VARIANT=1k $*

# The pictures of doc/, generated from the placed and routed layouts and committed
doc-picture: $(BUILD)/$(DESIGN).route.png $(BUILD)/$(DESIGN).place.png $(BUILD)/$(DESIGN).spares.png
	cp $(BUILD)/$(DESIGN).route.png doc/layout.png
	cp $(BUILD)/$(DESIGN).place.png doc/placement.png
	cp $(BUILD)/$(DESIGN).spares.png doc/spares.png

.PHONY: doc-picture

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# Views of the flow's final layout for the die, each file listed in the
# summary with its size and the command that made it. Timing reports and
# constraints come for both speed grades.
# Derivative 1K's views come from its own layout at its one grade.
ifeq ($(VARIANT),1k)
RELEASE         := 1K-1.0
HANDOFF_BUILD   := build/flow-1k
HANDOFF_DESIGN  := design-1k.json
HANDOFF_CONFIG  := $(DESIGN)-1k
HANDOFF_COMMAND := make handoff-1k
HANDOFF_GRADES  := 115
else
RELEASE         := 2.5
HANDOFF_BUILD   := build/flow
HANDOFF_DESIGN  := design.json
HANDOFF_CONFIG  := $(DESIGN)-140
HANDOFF_COMMAND := make handoff
HANDOFF_GRADES  := 140 115
endif

HANDOFF ?= $(HANDOFF_BUILD)/handoff
FINAL   := $(HANDOFF_BUILD)/final/$(DESIGN)

# The sign-off run of the release's own configuration, in its default folder
HANDOFF_SIGNOFF ?= build/signoff/$(HANDOFF_CONFIG)

# RTL, bench and include folders of the release's design file
design_list = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join($(2)))' $(1)))
HANDOFF_SOURCES := $(call design_list,$(HANDOFF_DESIGN),design["files"] + design["bench"]["files"])
HANDOFF_INCLUDE := $(call design_list,$(HANDOFF_DESIGN),design["bench"]["inc"])

HANDOFF_CORNERS := slow typ fast
HANDOFF_SCENES  := $(foreach grade,$(HANDOFF_GRADES),$(addsuffix _$(grade),func_slow func_fast shift_slow shift_fast))

# Link clock period and setup uncertainty of each speed grade
GRADE_140 := 7.1428 0.215
GRADE_115 := 8.6957 0.261

LAYOUT_VIEWS := $(addprefix $(HANDOFF)/$(DESIGN),.lef .v _physical.v _power.v)
SPEF_VIEWS   := $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.spef)
MODEL_VIEWS  := $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib)
TIMING_VIEWS := $(HANDOFF_SCENES:%=$(HANDOFF)/timing/%.rpt)
PIN_VIEWS    := $(HANDOFF)/pin_order.csv $(HANDOFF)/pin_order.rst
SDC_VIEWS    := $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF)/func_$(grade).sdc $(HANDOFF)/shift_$(grade).sdc)
COPY_VIEWS   := $(HANDOFF)/$(DESIGN).gds $(SDC_VIEWS)
# The design file of each grade's bench
GRADE_DESIGN_140 := design-140.json
GRADE_DESIGN_115 := $(if $(VARIANT),$(DESIGN_FILE),design.json)
BENCH_VIEWS  := $(HANDOFF_GRADES:%=$(HANDOFF)/stop_restart_%.rpt)

HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF) FLOW_BUILD=$(HANDOFF_BUILD) $(LAYOUT) flow/handoff.tcl
LAYOUT_STEP = HANDOFF_STEP=layout $(HANDOFF_RUN)
SPEF_STEP   = HANDOFF_STEP=parasitics HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) HANDOFF_CONFIG=$(HANDOFF_CONFIG) $(HANDOFF_RUN)
MODEL_STEP  = HANDOFF_STEP=model HANDOFF_CORNER=$(1) $(HANDOFF_RUN)
TIMING_STEP = HANDOFF_STEP=timing HANDOFF_SCENE=$(1) $(HANDOFF_RUN)
LEF_CHECK   = python3 checks/abstract_lef.py --lef $(HANDOFF)/$(DESIGN).lef --def $(FINAL).def
PIN_STEP    = python3 flow/pin_order.py --def $(FINAL).def --csv $(HANDOFF)/pin_order.csv \
                  --rst $(HANDOFF)/pin_order.rst --command "$(HANDOFF_COMMAND)"
BENCH_STEP  = THREADS=$(THREADS) python3 checks/stop_restart.py --design $(GRADE_DESIGN_$(1)) \
                  --netlist $(HANDOFF)/$(DESIGN).v --netlist-options "$(SIMULATE_POWER_UP)" \
                  --work $(HANDOFF)/stop_restart_$(1) --report $(HANDOFF)/stop_restart_$(1).rpt
SDC_HEADER  = \# %s of $(DESIGN) at the %s MHz grade, as the die applies it at the block, whose clock trees are built

# Abstract and netlists

$(LAYOUT_VIEWS) &: $(FINAL).gds flow/handoff.tcl flow/settings.tcl checks/abstract_lef.py checks/defread.py
	@mkdir -p $(HANDOFF)
	$(LAYOUT_STEP) > $(HANDOFF)/layout.log 2>&1 || { tail -20 $(HANDOFF)/layout.log; exit 1; }
	$(LEF_CHECK) > $(HANDOFF)/lef_check.rpt || { cat $(HANDOFF)/lef_check.rpt; exit 1; }
	tail -1 $(HANDOFF)/lef_check.rpt

# Sign-off's own extraction of each corner. The step fails while the
# sign-off folder lacks a file or judged another DEF, so its files are
# prerequisites only where they exist.

$(SPEF_VIEWS) &: $(FINAL).gds flow/handoff.tcl \
                 $(wildcard $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_SIGNOFF)/parasitics/*.spef)
	@mkdir -p $(HANDOFF)
	$(SPEF_STEP) > $(HANDOFF)/parasitics.log 2>&1 || { tail -5 $(HANDOFF)/parasitics.log; exit 1; }

# One Liberty view a corner, each in a session of its own

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(SDC)
	$(call MODEL_STEP,$*) > $(HANDOFF)/model_$*.log 2>&1 || { tail -20 $(HANDOFF)/model_$*.log; exit 1; }

# Worst paths, recovery and removal of one mode and corner a session

$(HANDOFF)/timing/%.rpt: $(LAYOUT_VIEWS) $(SPEF_VIEWS) $(SDC) $(SHIFT)
	@mkdir -p $(dir $@)
	$(call TIMING_STEP,$*) > $(HANDOFF)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF)/timing_$*.log; exit 1; }

$(PIN_VIEWS) &: $(FINAL).gds flow/pin_order.py checks/defread.py
	@mkdir -p $(HANDOFF)
	$(PIN_STEP)

# Stop and restart on the release's own RTL and bench

$(HANDOFF)/stop_restart_%.rpt: $(HANDOFF)/$(DESIGN).v checks/stop_restart.py checks/simulation.py tools/simulate.sh \
                $(HANDOFF_DESIGN) design-140.json $(HANDOFF_SOURCES) $(wildcard $(HANDOFF_INCLUDE:%=%/*.sv) $(HANDOFF_INCLUDE:%=%/*.svh))
	$(call BENCH_STEP,$*)

$(HANDOFF)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Each grade's copy holds its link clock in place of the choice by variable
define grade_sdc
$(HANDOFF)/%_$(1).sdc: constraints/%.sdc
	@mkdir -p $(HANDOFF)
	{ printf '$(SDC_HEADER)\n' $$(<F) $(1); printf 'set ::clock_tree_built 1\n\n'; \
	  sed -e 's/^set lnk_period .*/set lnk_period      $(word 1,$(GRADE_$(1)))/' \
	      -e 's/^set lnk_uncertainty .*/set lnk_uncertainty $(word 2,$(GRADE_$(1)))/' $$<; } > $$@
	@test "$$$$(grep -c '^set lnk_\(period\|uncertainty\) *[0-9.]*$$$$' $$@)" = 2 \
	    || { echo "$$@: the link clock lines were not replaced"; rm -f $$@; exit 1; }
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call grade_sdc,$(grade))))

# Summary

view_line = printf '%-40s %12s  %s\n' '$(patsubst $(HANDOFF)/%,%,$(1))' "$$(stat -c %s $(1))" '$(2)';

HANDOFF_VIEWS := $(LAYOUT_VIEWS) $(SPEF_VIEWS) $(MODEL_VIEWS) $(TIMING_VIEWS) $(PIN_VIEWS) $(COPY_VIEWS) $(BENCH_VIEWS)

$(HANDOFF)/summary.txt: $(HANDOFF_VIEWS)
	@for view in $^; do test -s $$view || { echo "missing or empty: $$view"; exit 1; }; done
	@{ printf 'Hand-off views of $(DESIGN) release $(RELEASE) from $(FINAL).def, sha256 %s\n\n' \
	       "$$(sha256sum < $(FINAL).def | cut -c1-12)"; \
	   printf '%-40s %12s  %s\n' view bytes command; \
	   $(foreach view,$(LAYOUT_VIEWS),$(call view_line,$(view),$(LAYOUT_STEP))) \
	   $(call view_line,$(HANDOFF)/lef_check.rpt,$(LEF_CHECK)) \
	   $(foreach view,$(SPEF_VIEWS),$(call view_line,$(view),$(SPEF_STEP))) \
	   $(foreach corner,$(HANDOFF_CORNERS),$(call view_line,$(HANDOFF)/$(DESIGN)_$(corner).lib,$(call MODEL_STEP,$(corner)))) \
	   $(foreach scene,$(HANDOFF_SCENES),$(foreach view,$(sort $(wildcard $(HANDOFF)/timing/$(scene)*.rpt)),$(call view_line,$(view),$(call TIMING_STEP,$(scene))))) \
	   $(foreach view,$(PIN_VIEWS),$(call view_line,$(view),$(PIN_STEP))) \
	   $(call view_line,$(HANDOFF)/$(DESIGN).gds,cp $(FINAL).gds $(HANDOFF)/) \
	   $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,func shift,$(call view_line,$(HANDOFF)/$(mode)_$(grade).sdc,header and grade lines on constraints/$(mode).sdc))) \
	   $(foreach grade,$(HANDOFF_GRADES),$(call view_line,$(HANDOFF)/stop_restart_$(grade).rpt,$(call BENCH_STEP,$(grade)))) \
	   printf '\nNotes\n\n'; cat $(HANDOFF)/work/notes.txt $(HANDOFF)/work/parasitics.txt; } > $@.new
	@mv $@.new $@

handoff: $(HANDOFF)/summary.txt
	@cat $<

handoff-1k:
	$(MAKE) --no-print-directory VARIANT=1k handoff

# The pin table of doc/, generated from the hand-off's final layout and committed
doc-pins: $(FINAL).gds flow/pin_order.py checks/defread.py
	python3 flow/pin_order.py --def $(FINAL).def --rst doc/pin_order.rst

.PHONY: handoff handoff-1k doc-pins

# ----------------------------------------------------------------------
# Releases 1.0 to 2.4 and 1K-1.0
# ----------------------------------------------------------------------

# Each release is built from its own commit, in a worktree under
# build/releases, by that commit's own make. Release 1.1 is the lane
# inversion ECO of the 1.0 layout and starts from sign-off's extraction of
# it. The 1.1 hand-off takes sign-off's extraction of the ECO's layout,
# while the 1.0 hand-off of its own commit extracts the layout itself.
# Release 1.3 is the metal change of the 1.2 layout, whose commit builds
# 1.2 again in a worktree inside its own, and its hand-off takes sign-off's
# extraction of the changed layout. Release 2.0 is the flow's layout of its
# commit, and its hand-off takes sign-off's extraction at 140 MHz. Release
# 2.1 is the metal change of the 2.0 layout, whose commit builds 2.0 again
# in a worktree inside its own, and its hand-off takes sign-off's
# extraction of the changed layout at 140 MHz. Release 1K-1.0 is derivative
# 1K's layout of its commit in build/flow-1k, and its hand-off takes
# sign-off's extraction of that layout at 115 MHz. Release 2.2 is the
# flow's layout of its commit, and its hand-off takes sign-off's extraction
# at 140 MHz. Release 2.3 is the metal change of the 2.2 layout, whose
# commit builds 2.2 again in a worktree inside its own, and its hand-off
# takes sign-off's extraction of the changed layout at 140 MHz. Release 2.4
# is the flow's layout of its commit, and its hand-off takes sign-off's
# extraction at 140 MHz.
RELEASES       := 1.0 1.1 1.2 1.3 2.0 2.1 1K-1.0 2.2 2.3 2.4
RELEASE_1_0    := a9383dd
RELEASE_1_1    := 14a4742
RELEASE_1_2    := 3990117
RELEASE_1_3    := dc48d33
RELEASE_2_0    := 68f7bf7
RELEASE_2_1    := 08dc3b1
RELEASE_1K_1_0 := cc57063
RELEASE_2_2    := ea39ee0
RELEASE_2_3    := 2ce484a
RELEASE_2_4    := 475d1a0

# Every release builds at one pinned thread count, so that its layout
# repeats exactly whatever THREADS this make was given
RELEASE_THREADS := 4
RELEASE_BUILD    = THREADS=$(RELEASE_THREADS) flow/release_build.sh

# Final DEF of each release and the sha256 that its sign-off judged
RELEASE_1_0_DEF       := build/releases/1.0/build/flow/final/$(DESIGN).def
RELEASE_1_1_DEF       := build/releases/1.1/build/lane_invert/final/$(DESIGN).def
RELEASE_1_2_DEF       := build/releases/1.2/build/flow/final/$(DESIGN).def
RELEASE_1_3_DEF       := build/releases/1.3/build/metal/final/$(DESIGN).def
RELEASE_2_0_DEF       := build/releases/2.0/build/flow/final/$(DESIGN).def
RELEASE_2_1_DEF       := build/releases/2.1/build/metal/final/$(DESIGN).def
RELEASE_1K_1_0_DEF    := build/releases/1K-1.0/build/flow-1k/final/$(DESIGN).def
RELEASE_2_2_DEF       := build/releases/2.2/build/flow/final/$(DESIGN).def
RELEASE_2_3_DEF       := build/releases/2.3/build/metal/final/$(DESIGN).def
RELEASE_2_4_DEF       := build/releases/2.4/build/flow/final/$(DESIGN).def
RELEASE_1_0_SHA256    := bbb0d8897885eca41cfb9af7a8b047bec73774b6c0eaeed86c7779bf49e1e991
RELEASE_1_1_SHA256    := b29fe6511767de7a955125004daa737ac2e8541c4640c71ca6602e2b0a7955c0
RELEASE_1_2_SHA256    := a3f16d0331f83e82959100557924c1b97ab27be9cf55a7330841b23bffefb658
RELEASE_1_3_SHA256    := e8ed7990c1063463fd830b33848a74571f35be75c6180100991fbdb1aa979b05
RELEASE_2_0_SHA256    := ec5d29d56d24513ca0cb4342541d5a8591021c520a9db316bc8fcd8f3540b5e0
RELEASE_2_1_SHA256    := 2626c5340d92842ae23ec5215701a5400517eb1c19c37aba9ff74f02fe08627e
RELEASE_1K_1_0_SHA256 := 89f82ca7feda347c66643dec3baf18b816ca119fdfeee2299f51529e740e7c6a
RELEASE_2_2_SHA256    := 22103ed37892cbc351aad1038080a934b9ffb4c14d43548a66003ee8a6e46783
RELEASE_2_3_SHA256    := d41150ba899fe3dcfc0b02e45e59b5dabca1ded52d57b131ab3e975f5a787024
RELEASE_2_4_SHA256    := 8ac94ad1014cc260d96f1f3efb39ab06c7a788be1d5bc513e5954aafb5b6536e

# Variable stem of a release name, 1_0 for 1.0 and 1K_1_0 for 1K-1.0
release_stem  = $(subst .,_,$(subst -,_,$(1)))
release_def   = $(RELEASE_$(call release_stem,$(1))_DEF)
release_check = @test "$$(sha256sum < $(call release_def,$(1)) | cut -d' ' -f1)" = $(RELEASE_$(call release_stem,$(1))_SHA256) \
    || { echo "$(call release_def,$(1)) is not the layout that the sign-off of release $(1) judged"; exit 1; }

release-1.0:
	$(RELEASE_BUILD) 1.0 $(RELEASE_1_0) gds
	$(call release_check,1.0)

release-1.1:
	$(RELEASE_BUILD) 1.1 $(RELEASE_1_1) gds parasitics eco
	$(call release_check,1.1)

handoff-1.0: release-1.0
	$(RELEASE_BUILD) 1.0 $(RELEASE_1_0) handoff

handoff-1.1: release-1.1
	$(RELEASE_BUILD) 1.1 $(RELEASE_1_1) eco-parasitics handoff

release-1.2:
	$(RELEASE_BUILD) 1.2 $(RELEASE_1_2) gds
	$(call release_check,1.2)

handoff-1.2: release-1.2
	$(RELEASE_BUILD) 1.2 $(RELEASE_1_2) parasitics handoff

release-1.3:
	$(RELEASE_BUILD) 1.3 $(RELEASE_1_3) metal
	$(call release_check,1.3)

handoff-1.3: release-1.3
	$(RELEASE_BUILD) 1.3 $(RELEASE_1_3) metal-parasitics handoff

release-2.0:
	$(RELEASE_BUILD) 2.0 $(RELEASE_2_0) gds
	$(call release_check,2.0)

handoff-2.0: release-2.0
	$(RELEASE_BUILD) 2.0 $(RELEASE_2_0) parasitics-140 handoff

release-2.1:
	$(RELEASE_BUILD) 2.1 $(RELEASE_2_1) metal
	$(call release_check,2.1)

handoff-2.1: release-2.1
	$(RELEASE_BUILD) 2.1 $(RELEASE_2_1) metal-parasitics-140 handoff

release-2.2:
	$(RELEASE_BUILD) 2.2 $(RELEASE_2_2) gds
	$(call release_check,2.2)

handoff-2.2: release-2.2
	$(RELEASE_BUILD) 2.2 $(RELEASE_2_2) parasitics-140 handoff

release-2.3:
	$(RELEASE_BUILD) 2.3 $(RELEASE_2_3) metal
	$(call release_check,2.3)

handoff-2.3: release-2.3
	$(RELEASE_BUILD) 2.3 $(RELEASE_2_3) metal-parasitics-140 handoff

release-2.4:
	$(RELEASE_BUILD) 2.4 $(RELEASE_2_4) gds
	$(call release_check,2.4)

handoff-2.4: release-2.4
	$(RELEASE_BUILD) 2.4 $(RELEASE_2_4) parasitics-140 handoff

release-1k-1.0:
	$(RELEASE_BUILD) 1K-1.0 $(RELEASE_1K_1_0) 1k-gds
	$(call release_check,1K-1.0)

handoff-1k-1.0: release-1k-1.0
	$(RELEASE_BUILD) 1K-1.0 $(RELEASE_1K_1_0) 1k-parasitics 1k-handoff

# Every release built once more, one after the other, into the run table,
# generated and committed
RELEASE_TABLE := runs/030-release-builds.txt

release-table:
	THREADS=$(RELEASE_THREADS) flow/release_table.sh $(RELEASE_TABLE) \
	    $(foreach release,$(RELEASES),$(release) $(RELEASE_$(call release_stem,$(release))) \
	        $(call release_def,$(release)) $(RELEASE_$(call release_stem,$(release))_SHA256))

# The pin table of release 1.0 in checks/, generated from its final layout and committed
PIN_REFERENCE := checks/pins_1_0.csv

pin-reference: release-1.0
	python3 checks/pin_compare.py --write $(PIN_REFERENCE) --def build/releases/1.0/build/flow/final/$(DESIGN).def \
	    --release "1.0 (commit $(RELEASE_1_0))"

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-2.0 release-2.1 release-2.2 release-2.3 release-2.4 \
        release-1k-1.0 handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-2.0 handoff-2.1 handoff-2.2 handoff-2.3 \
        handoff-2.4 handoff-1k-1.0 \
        release-table pin-reference

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# Synthesis through placement; the placement stage fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# open supply pin.
ci-flow: place picture

# The own checks judge the flow's final layout, with sign-off's extraction
# and cell powers of its 140 MHz configuration and the scan chains that its
# placement stitched. With VARIANT=1k they judge derivative 1K's layout at
# its one grade.
CHECK_BUILD    := $(BUILD)
CHECK_CHAINS   := $(BUILD)/place/scan_chains.rpt
CHECK_CONFIG   := $(EXTRACTION_CONFIG)
ifeq ($(VARIANT),1k)
CHECK_TARGETS  := checks/floorplan-1k.toml
DESIGN_OPTIONS := --design $(DESIGN_FILE)
else
CHECK_TARGETS  := checks/floorplan.toml
DESIGN_OPTIONS :=
endif
CHECK_FINAL  := $(CHECK_BUILD)/final/$(DESIGN)
CHECK_SIGNOFF := build/signoff/$(notdir $(basename $(CHECK_CONFIG)))
CHECK_POWER  := $(CHECK_SIGNOFF)/power/instances.tsv
CHECK_PARASITICS := $(CHECK_SIGNOFF)/parasitics

# Clock trees and reset timing in every scene on sign-off's extraction of
# each corner, which its run of the same layout must have left, and no
# TopMetal2
check-layout: $(CHECK_FINAL).gds
	FLOW_BUILD=$(CHECK_BUILD) CHECK_PARASITICS=$(CHECK_PARASITICS) $(LAYOUT) checks/clock_tree.tcl
	FLOW_BUILD=$(CHECK_BUILD) CHECK_PARASITICS=$(CHECK_PARASITICS) $(LAYOUT) checks/reset_timing.tcl
	$(PYTHON_EXE) checks/topmetal2.py $(CHECK_FINAL).gds

# The clock tree check on copies of that sign-off run, refused where the
# extraction is of another layout and passed on the undamaged copy
clock-tree-selftest: $(CHECK_FINAL).gds
	FLOW_BUILD=$(CHECK_BUILD) python3 checks/clock_tree_selftest.py --run $(CHECK_SIGNOFF) --def $(CHECK_FINAL).def \
	    --work $(NETCHECK)/clock_tree_selftest --layout "$(LAYOUT)"

.PHONY: clock-tree-selftest

# The sign-off command on the flow's layout at both grades, the two runs
# side by side, then the project's own checks of what it does not measure,
# which read the 140 MHz run's extraction. Every part runs, and any failure
# fails the target.
SIGNOFF_RUNS := $(DESIGN)-140 $(DESIGN)

signoff: gds
	status=0; \
	$(MAKE) --no-print-directory -k -j2 $(SIGNOFF_RUNS:%=signoff-run-%) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

$(SIGNOFF_RUNS:%=signoff-run-%): signoff-run-%:
	signoff run signoff/$*.toml -j 8

.PHONY: $(SIGNOFF_RUNS:%=signoff-run-%)

LEFS := --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
        --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
        --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(MACRO).lef

# The main line's checks take the mutant cases of both designs
# Three at a time, each at its own thread count, then the fold alone,
# whose proof comes out undecided on a loaded machine
OWN_CHECKS := check-layout floorplan-check pin-compare spare-distance scan-shift scan-capture reset-crossings \
              bench-rtl-checks stop-at-commit reset-order stop-cases reset-overlap ring-reset-push clear-first-frame \
              snapshot-reset bench-netlists $(if $(VARIANT),,mutant-catch ring-reset-gate config-reload status-fresh \
              seven-lanes) stop-ordering stop-ordering-selftest xstate ir-feed antenna-strict

own-checks: $(CHECK_FINAL).gds
	status=0; \
	$(MAKE) --no-print-directory -k -j3 $(OWN_CHECKS) SCAN_DB=$(CHECK_FINAL).odb || status=1; \
	$(MAKE) --no-print-directory fold-equivalence || status=1; \
	exit $$status

# The main line's listed misses of release 2.5's layout (signoff/pending)
FLOORPLAN_LISTED := $(if $(VARIANT),,--listed "read controller=floorplan-read-pipeline")
SPARE_LISTED     := $(if $(VARIANT),,--listed "distance to the nearest=spare-distance-gap")

floorplan-check: $(CHECK_FINAL).gds
	python3 checks/floorplan_check.py --def $(CHECK_FINAL).def $(LEFS) --targets $(CHECK_TARGETS) $(FLOORPLAN_LISTED)

.PHONY: floorplan-check

own-checks-1k:
	$(MAKE) --no-print-directory VARIANT=1k own-checks

.PHONY: own-checks-1k

# The write pointer settled at its first stage before the clock stop
# acknowledge reads it, by the final layout's delays on sign-off's
# extraction at both grades, and the same check failing with the pix_clk
# period stretched or with an extraction of another layout
stop-ordering: $(CHECK_FINAL).gds
	status=0; \
	for period in $(foreach grade,$(HANDOFF_GRADES),$(word 1,$(GRADE_$(grade)))); do \
	    echo "== lnk_clk period $$period ns"; \
	    LNK_PERIOD=$$period FLOW_BUILD=$(CHECK_BUILD) CHECK_PARASITICS=$(CHECK_PARASITICS) \
	        $(LAYOUT) checks/stop_ordering.tcl || status=1; \
	done; \
	exit $$status

# pix_clk period at which the ordering must fail: at 140 MHz 14 ns, at
# derivative 1K's 115 MHz alone 20 ns
BAD_PIX_PERIOD := $(if $(VARIANT),20.0,14.0)

# The other layout is the checked DEF with one comment line more, whose
# sha256 the sign-off run does not list as its layout
STOP_SELFTEST := $(CHECK_BUILD)/checks/stop_ordering_selftest

stop-ordering-selftest: $(CHECK_FINAL).gds
	@mkdir -p $(STOP_SELFTEST)
	@FLOW_BUILD=$(CHECK_BUILD) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_PIX_PERIOD=$(BAD_PIX_PERIOD) \
	    $(LAYOUT) checks/stop_ordering.tcl > $(STOP_SELFTEST)/period.log 2>&1; \
	status=$$?; grep -E '^(layout|pass|FAIL)' $(STOP_SELFTEST)/period.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL func_.*pointer settled' $(STOP_SELFTEST)/period.log; then \
	    echo "stop ordering self-test: PASS, the check fails with a $(BAD_PIX_PERIOD) ns pix_clk period"; \
	else \
	    echo "stop ordering self-test: FAIL, the check did not fail on the ordering"; exit 1; \
	fi
	@{ echo '# other layout'; cat $(CHECK_FINAL).def; } > $(STOP_SELFTEST)/$(DESIGN).def
	@FLOW_BUILD=$(CHECK_BUILD) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_DEF=$(STOP_SELFTEST)/$(DESIGN).def \
	    $(LAYOUT) checks/stop_ordering.tcl > $(STOP_SELFTEST)/layout.log 2>&1; \
	status=$$?; grep -E '^(layout|pass|FAIL)' $(STOP_SELFTEST)/layout.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL layout: .*not the checked DEF' $(STOP_SELFTEST)/layout.log \
	        && ! grep -q '^pass' $(STOP_SELFTEST)/layout.log; then \
	    echo "stop ordering self-test: PASS, the check refuses an extraction of another layout"; \
	else \
	    echo "stop ordering self-test: FAIL, the check took an extraction of another layout"; exit 1; \
	fi

# Static drop with every supply strap fed at its two ends only, from the
# cell powers of the sign-off run's workload, which must be of this layout
ir-feed: $(CHECK_FINAL).gds
	FLOW_BUILD=$(CHECK_BUILD) CHECK_POWER=$(CHECK_POWER) $(LAYOUT) checks/ir_feed.tcl

# The kit's antenna rules, counting a diode only from the layer that joins it
antenna-strict: $(CHECK_FINAL).gds
	CHECK_REPORTS=$(CHECK_BUILD)/checks/antenna_strict python3 checks/antenna_strict.py $(CHECK_FINAL).gds

# Every pin of the final layout against the pin table of release 1.0, at
# its places scaled to derivative 1K's edges there
pin-compare: $(CHECK_FINAL).gds
	python3 checks/pin_compare.py --def $(CHECK_FINAL).def --reference $(PIN_REFERENCE) $(if $(VARIANT),--scaled)

# Spare cells against their pitch, their share and each unit's count
spare-distance: $(CHECK_FINAL).gds
	python3 checks/spare_distance.py --def $(CHECK_FINAL).def $(LEFS) --targets $(CHECK_TARGETS) $(SPARE_LISTED)

# Both checks against damaged copies of the placed layout
pin-compare-selftest: place
	python3 checks/pin_compare.py --def $(BUILD)/place/$(DESIGN).def --self-test --work $(NETCHECK)/pin_selftest

spare-distance-selftest: place
	python3 checks/spare_selftest.py --def $(BUILD)/place/$(DESIGN).def $(LEFS) --targets checks/floorplan.toml \
	    --work $(NETCHECK)/spare_selftest

.PHONY: ir-feed antenna-strict pin-compare spare-distance pin-compare-selftest spare-distance-selftest

# Derivative 1K's budget list of run 026, generated from its steps and
# committed. The check reads a list for the layout command, which no list
# may name, and its self-test reads the list as first committed, which did.
BUDGET_LIST       := runs/026-1k-budget.txt
BUDGET_LIST_FIRST := 8b85253

budget-1k:
	python3 checks/budget_list.py --plan checks/budget_1k.toml --layout "$(LAYOUT)"

budget-list-check:
	python3 checks/budget_list.py --check $(BUDGET_LIST) --layout "$(LAYOUT)"

budget-list-check-selftest:
	@mkdir -p $(NETCHECK)
	@git show $(BUDGET_LIST_FIRST):$(BUDGET_LIST) > $(NETCHECK)/budget_list_first.txt
	@python3 checks/budget_list.py --check $(NETCHECK)/budget_list_first.txt --layout "$(LAYOUT)" \
	    > $(NETCHECK)/budget_list_first.log 2>&1; status=$$?; cat $(NETCHECK)/budget_list_first.log; \
	if [ $$status -ne 0 ] && grep -q 'FAIL (the layout command ' $(NETCHECK)/budget_list_first.log; then \
	    echo "budget list self-test: PASS, the check fails on the list of commit $(BUDGET_LIST_FIRST)"; \
	else \
	    echo "budget list self-test: FAIL, the check passed the list of commit $(BUDGET_LIST_FIRST)"; exit 1; \
	fi

.PHONY: budget-1k budget-list-check budget-list-check-selftest

# Power split of one sign-off run's workload, with that run's budget list
# beside it, and the budget list of release 2.1 from its runs at both grades
POWER_RUN  ?= build/so21_115
POWER_RUNS ?= build/so21_115 build/so21_140
POWER_LIST ?= runs/027-power-budget.txt

power_out   = build/power/$(notdir $(1))
power_split = POWER_LAYOUT=$(1)/layout/final.def POWER_SPEF=$(1)/parasitics/typ_1p20V_25C.spef \
              POWER_ACTIVITY=$(2) POWER_OUT=$(3) $(LAYOUT) checks/power_split.tcl

power-split:
	@mkdir -p $(call power_out,$(POWER_RUN))
	$(call power_split,$(POWER_RUN),$(POWER_RUN)/activity/activity.tcl,$(call power_out,$(POWER_RUN))) \
	    > $(call power_out,$(POWER_RUN))/split.log 2>&1 || { grep -h '^FAIL' $(call power_out,$(POWER_RUN))/split.log; exit 1; }
	python3 checks/power_budget.py --grade $(POWER_RUN) $(call power_out,$(POWER_RUN)) \
	    --out $(call power_out,$(POWER_RUN))/budget.txt

power-budget:
	for run in $(POWER_RUNS); do $(MAKE) --no-print-directory power-split POWER_RUN=$$run || exit 1; done
	python3 checks/power_budget.py $(foreach run,$(POWER_RUNS),--grade $(run) $(call power_out,$(run))) \
	    --out $(POWER_LIST)

# The split refuses a run without its activity file, and the budget fails
# the total at once when the default groups may not explain it
POWER_SELFTEST := build/power/selftest

power-split-selftest: power-split
	@mkdir -p $(POWER_SELFTEST)
	@$(call power_split,$(POWER_RUN),$(POWER_SELFTEST)/missing.tcl,$(POWER_SELFTEST)) \
	    > $(POWER_SELFTEST)/split.log 2>&1; status=$$?; grep -h '^FAIL' $(POWER_SELFTEST)/split.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: cannot read .*missing.tcl' $(POWER_SELFTEST)/split.log; then \
	    echo "power split self-test: PASS, the split fails without an activity file"; \
	else \
	    echo "power split self-test: FAIL, the split ran without an activity file"; exit 1; \
	fi
	@python3 checks/power_budget.py --grade $(POWER_RUN) $(call power_out,$(POWER_RUN)) --no-explain \
	    --out $(POWER_SELFTEST)/budget.txt > $(POWER_SELFTEST)/budget.log 2>&1; status=$$?; \
	grep -h '^FAIL' $(POWER_SELFTEST)/budget.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL: .* over 2%, with no explanation taken' $(POWER_SELFTEST)/budget.log; then \
	    echo "power budget self-test: PASS, the total check fails on the split alone"; \
	else \
	    echo "power budget self-test: FAIL, the total check passed the split alone"; exit 1; \
	fi

.PHONY: power-split power-budget power-split-selftest

# ----------------------------------------------------------------------
# Integration targets
# ----------------------------------------------------------------------

# Unit testbenches, the reference model's own tests and its comparison
# with the RTL
test:
	tests/unit/run_units.sh
	cd model && python3 -m unittest -q test_slvsec_ref
	python3 tests/model_check/model_check.py

# Everything that CI runs, closing on 'N passed, N failed'
ci:
	checks/ci.sh

# Protocol models, outside CI (needs the rumur package)
model:
	model/run_models.sh --planted

# The top-level testbench as the sign-off command runs it
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff_bench

# The top-level bench on the RTL with the checks bound into its lanes and
# read pipeline, which the sign-off bench may not reach
bench-rtl-checks:
	THREADS=$(THREADS) python3 checks/bench_rtl_checks.py $(DESIGN_OPTIONS) --work $(NETCHECK)/bench_rtl_checks

bench-rtl-checks-selftest:
	THREADS=$(THREADS) python3 checks/bench_rtl_checks.py --self-test --work $(NETCHECK)/bench_rtl_checks_selftest

# The bench's late link reset release and inversion through the buffer
# clear, on release 1.2's RTL from its commit and on this RTL
bench-baseline:
	THREADS=$(THREADS) python3 checks/bench_baseline.py --commit $(RELEASE_1_2) --work $(NETCHECK)/bench_baseline

# Release 2.3's bench, as its run record's commit holds it, on this RTL at
# both grades, which passes but for the faults that
# checks/bench_2_3_expected.toml lists with their reasons, and release
# 2.2's bench from its own commit against its table. Each self-test also
# runs the bench on edited copies of the RTL, the release's own ID among
# them.
RELEASE_2_3_BENCH := 90ec8e4

BENCH_RELEASE = THREADS=$(THREADS) python3 checks/bench_release.py --release $(1) --commit $(2)

bench-2.3:
	$(call BENCH_RELEASE,2.3,$(RELEASE_2_3_BENCH)) --work $(NETCHECK)/bench_2_3

bench-2.3-selftest:
	$(call BENCH_RELEASE,2.3,$(RELEASE_2_3_BENCH)) --self-test --work $(NETCHECK)/bench_2_3_selftest

bench-2.2:
	$(call BENCH_RELEASE,2.2,$(RELEASE_2_2)) --work $(NETCHECK)/bench_2_2

bench-2.2-selftest:
	$(call BENCH_RELEASE,2.2,$(RELEASE_2_2)) --self-test --work $(NETCHECK)/bench_2_2_selftest

# Release 2.4's bench in the same way, from the last commit that changed it
# before release 2.5, against checks/bench_2_4_expected.toml
RELEASE_2_4_BENCH := c5388e8

bench-2.4:
	$(call BENCH_RELEASE,2.4,$(RELEASE_2_4_BENCH)) --work $(NETCHECK)/bench_2_4

bench-2.4-selftest:
	$(call BENCH_RELEASE,2.4,$(RELEASE_2_4_BENCH)) --self-test --work $(NETCHECK)/bench_2_4_selftest

# Sign-off's surviving mutant 8 (access_valid never reset) proved to change
# no output in functional mode, and mutants 26 and 95 of the 2.2 draw
# (work_test_pattern's accept term held at 1, reading dropped on an edge
# without a read) proved to change no register's next value in any state
mutant-proof:
	status=0; \
	tests/mutants/access_valid_proof.sh $(NETCHECK)/access_valid_proof || status=1; \
	tests/mutants/next_state_proof.sh $(NETCHECK)/next_state_proof || status=1; \
	exit $$status

# The bench with a clock stop in every frame blanking and the request at
# each lnk_clk offset from 8 edges before a line's commit to 8 after, and
# the bench through every order of the three reset releases with lanes
# inverted, each at both grades on the RTL; the same on the synthesized
# and the final netlist
stop-at-commit:
	THREADS=$(THREADS) python3 tests/stop_at_commit.py $(DESIGN_OPTIONS) --work $(NETCHECK)/stop_at_commit

reset-order:
	THREADS=$(THREADS) python3 tests/reset_order.py $(DESIGN_OPTIONS) --work $(NETCHECK)/reset_order

# The clock stop cases: a PHY that stops lnk_clk late or keeps it stopped
# while lines are written, a request inside a frame, and lnk_rst_n pulses
# around a commit, each at both grades on the RTL
stop-cases:
	THREADS=$(THREADS) python3 tests/stop_cases.py $(DESIGN_OPTIONS) --work $(NETCHECK)/stop_cases

# pix_rst_n and lnk_rst_n held together for 60 to 700 ns, from six start
# states and from each cycle of a line's handoff and drain, and for 116 to
# 146 ns released within 10 ns with pix_clk running or stopped just after
# its release, at both grades on the RTL from its unknown start and from
# random register values. A waiting packet must start within the
# Integration Notes' bound after lnk_rst_n rises, or after a stop within
# the Interface Specification's bound from the restart. The short run takes
# one seed and an eighth of the sweep for CI, and the self-test runs edited
# copies of the clear logic that must fail.
reset-overlap:
	THREADS=$(THREADS) python3 tests/reset_overlap.py $(DESIGN_OPTIONS) --random-start "$(SIMULATE_RANDOM_START)" \
	    --work $(NETCHECK)/reset_overlap

reset-overlap-short:
	THREADS=$(THREADS) python3 tests/reset_overlap.py $(DESIGN_OPTIONS) --seeds 1 --cases 24 --sweep-seeds 1 \
	    --sweep-parts 8 --sweep-only 0 --release-seeds 1 --work $(NETCHECK)/reset_overlap_short

reset-overlap-selftest:
	THREADS=$(THREADS) python3 tests/reset_overlap.py --self-test --cases 24 \
	    --work $(NETCHECK)/reset_overlap_selftest

# Ring resets on each ring_clk edge of a configuration push to each
# domain, with the destination clock running, stopped through the reset, or
# stopped and restarted just before the push that follows the release, and
# a CONFIG write behind that push, at both grades on the RTL; the self-test
# runs the running and stopped cases on the RTL without the push after a
# ring reset, where they must fail
ring-reset-push:
	THREADS=$(THREADS) python3 tests/ring_reset_push.py $(DESIGN_OPTIONS) --work $(NETCHECK)/ring_reset_push

ring-reset-push-selftest:
	THREADS=$(THREADS) python3 tests/ring_reset_push.py $(DESIGN_OPTIONS) --self-test --seeds 1 \
	    --work $(NETCHECK)/ring_reset_push_selftest

# The first frame after a combined reset that clears the buffer, its frame
# start on each pix_clk edge from 1 to 50 after pix_rst_n rises, at both
# grades on the RTL with the pixel shadow read by name. The bound run times
# the shadow's return to CONFIG after many more releases, which gives the
# bench's bound, and the self-test runs the RTL without the ring's push
# after a clear, where the check must fail.
FIRST_FRAME_LISTED := --listed clear-first-frame-bound --require-listed

clear-first-frame:
	THREADS=$(THREADS) python3 tests/clear_first_frame.py $(DESIGN_OPTIONS) $(FIRST_FRAME_LISTED) \
	    --work $(NETCHECK)/clear_first_frame

BOUND_SEEDS := 1,2,3,4,5,6,7,8,9,10,11,12,13,14,15,16,17,18,19,20

clear-first-frame-bound:
	THREADS=$(THREADS) python3 tests/clear_first_frame.py $(DESIGN_OPTIONS) --seeds $(BOUND_SEEDS) \
	    --windows 2000 $(FIRST_FRAME_LISTED) --work $(NETCHECK)/clear_first_frame_bound

clear-first-frame-selftest:
	THREADS=$(THREADS) python3 tests/clear_first_frame.py $(DESIGN_OPTIONS) --self-test --seeds 1 \
	    --work $(NETCHECK)/clear_first_frame_selftest

# Both resets held for three to six buffer clears, with ring_clk at 40,
# 400 and 1000 ns or stopped across two or three of the clears, and then
# both shadows and the frames after the release against CONFIG, at both
# grades on the RTL. The self-test runs release 2.3's RTL, whose ring sees
# a clear only through the epoch pulse, and must fail in a slow or stopped
# run.
clear-runs:
	THREADS=$(THREADS) python3 tests/clear_runs.py $(DESIGN_OPTIONS) --work $(NETCHECK)/clear_runs

clear-runs-2.3:
	THREADS=$(THREADS) python3 tests/clear_runs.py $(DESIGN_OPTIONS) --release-2-3 --work $(NETCHECK)/clear_runs_2_3

# lnk_rst_n cutting a frame's first line after a CONFIG push, meeting its
# last end code and falling about the edge at which it becomes ready, with
# the frame's setting checked at the PHY, at both grades on the RTL. The
# same test must fail on release 2.4's RTL, taken from its commit, on a
# frame sent in another setting.
config-reload:
	THREADS=$(THREADS) python3 tests/config_reload.py $(DESIGN_OPTIONS) --work $(NETCHECK)/config_reload

config-reload-2.4:
	THREADS=$(THREADS) python3 tests/config_reload.py $(DESIGN_OPTIONS) --release-2-4 --work $(NETCHECK)/config_reload_2_4

# A frame of RAW12 lines and one of RAW10 lines, each committed on an idle
# link at 2.3 Gb/s, on the RTL at 7 and at 8 lanes. A run fails when a line
# drains in more cycles than the Transmitter Specification gives for its
# lane count or a word takes more than 10 cycles from its read to its lane
# word. The 2.4 run takes release 2.4's RTL at 7 lanes, which must fail on
# the RAW12 drain alone.
seven-lanes:
	THREADS=$(THREADS) python3 tests/line_drain.py --work $(NETCHECK)/seven_lanes

seven-lanes-2.4:
	THREADS=$(THREADS) python3 tests/line_drain.py --release-2-4 --work $(NETCHECK)/seven_lanes_2_4

.PHONY: seven-lanes seven-lanes-2.4

NETLIST_RUNS = $(BUILD)/synth/$(DESIGN).v:synth $(NETCHECK)/final/$(DESIGN).v:final

# The reset overlaps take one sweep on a netlist, which runs about eight
# times slower than the RTL.
bench-netlists: $(BUILD)/synth/$(DESIGN).v $(NETCHECK)/final/$(DESIGN).v
	status=0; \
	for run in $(NETLIST_RUNS); do \
	    netlist=$${run%%:*}; name=$${run##*:}; \
	    for test in stop_at_commit reset_order stop_cases reset_overlap ring_reset_push clear_first_frame; do \
	        extra=; [ $$test = reset_overlap ] && extra="--sweep-seeds 1 --release-seeds 1"; \
	        [ $$test = clear_first_frame ] && extra="--listed clear-first-frame-bound"; \
	        echo "== $$test on $$netlist"; \
	        THREADS=$(THREADS) python3 tests/$$test.py $(DESIGN_OPTIONS) --netlist $$netlist \
	            --netlist-options "$(SIMULATE_POWER_UP)" $$extra \
	            --work $(NETCHECK)/$${test}_$$name || status=1; \
	    done; \
	done; \
	exit $$status

# A ring reset placed across each shadow's load edge on the final netlist,
# with the layout's delays from sign-off's extraction and the cells' timing
# checks, at the slow and the fast corner, over the reset's arrival spread
# at the D pins and 0.6 ns before and 0.3 ns after it, in steps of 0.05 ns
# or of 0.8 of the shadow flops' setup to hold window where that is
# narrower (0.02 ns at the fast corner). Each shadow must hold CONFIG's value before or after the push as a
# whole, and each packet a value that CONFIG held. Where the reset moves no
# D pin, as in release 2.4, the window is centred on the load edge and spans
# release 2.3's arrival spread of run 029 with the same margins, and each
# case records that no D pin moved.
GATE_NETLIST   ?= $(NETCHECK)/final/$(DESIGN).v
GATE_SPEF_SLOW ?= $(CHECK_PARASITICS)/slow_1p08V_125C.spef
GATE_SPEF_FAST ?= $(CHECK_PARASITICS)/fast_1p32V_m40C.spef
GATE_OPTIONS    = --layout "$(LAYOUT)" --sdf-options "$(SIMULATE_SDF)" --netlist-options "$(SIMULATE_POWER_UP)"

ring-reset-gate: $(GATE_NETLIST)
	THREADS=$(THREADS) python3 tests/ring_reset_gate.py --netlist $(GATE_NETLIST) --spef-slow $(GATE_SPEF_SLOW) \
	    --spef-fast $(GATE_SPEF_FAST) $(GATE_OPTIONS) --work $(NETCHECK)/ring_reset_gate

# The same sweep on release 2.3's final netlist (DEF d41150ba) and sign-off's
# extraction of it at 140 MHz, both built from its commit, where the ring
# reset clears the load enable inside the load cycle: it passes only if each
# corner shows an unknown or mixed shadow bit
GATE_2_3        := build/releases/2.3/build
GATE_2_3_SPEF   := $(GATE_2_3)/signoff/$(DESIGN)-metal-140/parasitics
GATE_2_3_SHA256 := 8b4c9a7d805cb3fb30a3b22c648bb202fae4735961cde1165ac59932e14cdd80

ring-reset-gate-2.3: release-2.3
	$(RELEASE_BUILD) 2.3 $(RELEASE_2_3) metal-parasitics-140 final-netlist
	@echo "$(GATE_2_3_SHA256)  $(GATE_2_3)/netcheck/final/$(DESIGN).v" | sha256sum --check --quiet \
	    || { echo "ring-reset-gate-2.3: $(GATE_2_3)/netcheck/final/$(DESIGN).v is not release 2.3's final netlist"; exit 1; }
	THREADS=$(THREADS) python3 tests/ring_reset_gate.py --netlist $(GATE_2_3)/netcheck/final/$(DESIGN).v \
	    --spef-slow $(GATE_2_3_SPEF)/slow_1p08V_125C.spef --spef-fast $(GATE_2_3_SPEF)/fast_1p32V_m40C.spef \
	    $(GATE_OPTIONS) --must-fail --work $(NETCHECK)/ring_reset_gate_2.3

# A ring reset during a push to a destination clock tens of times slower
# than the ring's, which must end with the destination holding CONFIG's
# reset value (design review U9)
ring-reset-slow:
	THREADS=$(THREADS) UNIT_BUILD=build/unit_ring_reset_slow tests/unit/run_units.sh ring_ctrl_tb+seed=1+strict_slow

# The ring bench's reset and clear cases on release 2.2's destination, which
# the ring reset does not clear and whose buffer clear drops the
# acknowledge: each must fail on a stale shadow
ring-unit-2.2:
	THREADS=$(THREADS) tests/unit/ring_unit_2_2.sh $(RELEASE_2_2) build/unit_2_2

# The lane bench's one-word payload on release 2.3's lane, whose tail
# parity carries the previous packet's remainders there and must fail
lane-unit-2.3:
	THREADS=$(THREADS) tests/unit/lane_unit_2_3.sh $(RELEASE_2_3) build/unit_lane_2_3

# A pix_rst_n or lnk_rst_n of minimum length at each source edge of each
# ring_clk period of a status snapshot, with ring_clk at 40, 50 and 80 ns,
# running or stopped across the reset, at both grades on the RTL with the
# snapshot loop's monitor. The self-test runs release 2.3's snapshot, where
# the monitor must fail with ring_clk stopped and at 50 ns.
snapshot-reset:
	THREADS=$(THREADS) python3 tests/snapshot_reset.py $(DESIGN_OPTIONS) --work $(NETCHECK)/snapshot_reset

snapshot-reset-selftest:
	THREADS=$(THREADS) python3 tests/snapshot_reset.py $(DESIGN_OPTIONS) --self-test \
	    --work $(NETCHECK)/snapshot_reset_selftest

# The snapshot unit bench's cases on release 2.3's snapshot, each of which
# must fail on the loop
snapshot-unit-2.3:
	THREADS=$(THREADS) tests/unit/snapshot_unit_2_3.sh $(RELEASE_2_3) build/unit_snapshot_2_3

# Status reads after a ring_rst_n of 19 edges and of the minimum length, at
# offsets and line phases across a snapshot after the counters move, with
# the read's b1 on each edge from 4 to 16 after the release, and with the
# source clock stopped across the release, at ring_clk 40, 50 and 80 ns and
# both grades on the RTL. On release 2.4's RTL every run must fail on a
# stale read and the unit case on a copy from before the ring's release.
status-fresh:
	THREADS=$(THREADS) python3 tests/status_fresh.py $(DESIGN_OPTIONS) --work $(NETCHECK)/status_fresh

status-fresh-2.4:
	THREADS=$(THREADS) python3 tests/status_fresh.py $(DESIGN_OPTIONS) --release-2-4 --commit $(RELEASE_2_4) \
	    --work $(NETCHECK)/status_fresh_2_4
	THREADS=$(THREADS) tests/unit/snapshot_unit_2_4.sh $(RELEASE_2_4) build/unit_snapshot_2_4

.PHONY: status-fresh status-fresh-2.4

# The ring bench's runs of buffer clears with release 2.3's epoch pulse alone
# and with a plain toggle alone: each must leave a stale shadow
ring-unit-2.3:
	THREADS=$(THREADS) tests/unit/ring_unit_2_3.sh build/unit_2_3

# The mutants of the acknowledge's writing term and of the push after a
# ring reset, derivative 1K's slice 1 written on pix_clk's falling edge
# (sign-off's surviving mutant 22 of the 1K draw), the header flags
# loaded on every edge (mutant 102 of the 2.2 draw), the push handshake
# kept through a ring reset (the fix of release 2.3 taken out, so that the
# ring takes a stale acknowledge as the end of its push), a lane's parity
# at a block end taken from the register on a restart of either code or
# always from code A's update, the read start held to the end of a
# declined buffer clear (caught by the overlaps with pix_clk stopped after
# its release), the snapshot acknowledge cleared by its source's reset
# (release 2.4's fix taken out in part), the link working copies' load
# never marked, the status copy armed through the ring's reset, so that it
# takes the first load after the release again (release 2.5's fix taken
# out), the status copy's gate open on every edge (sign-off's mutant 22 of
# the 2.5 draw, caught by the bound copy check), each snapshot loop's set
# term with its source reset inverted (sign-off's mutant 19 of the 2.4
# draw and its pixel twin), and the seven-lane credit taken from the lane
# FIFO's level alone, each of which its test must catch. That set term, low
# only while its source runs and the ring is in reset, never acts in the
# power-up order, so the loop keeps its power-up state, which the
# simulator's four states show as X in STATUS from the first read on.
# From a defined start state the ring runs against the held acknowledge
# for the 1 us lead, which leaves one level change, so a two-state run
# does not catch these two mutants.
mutant-catch:
	THREADS=$(THREADS) python3 tests/mutants/catch_mutants.py --work $(NETCHECK)/catch_mutants

.PHONY: bench-rtl-checks bench-rtl-checks-selftest bench-baseline bench-2.2 bench-2.2-selftest bench-2.3 \
        bench-2.3-selftest bench-2.4 bench-2.4-selftest mutant-proof \
        stop-at-commit reset-order bench-netlists mutant-catch stop-ordering stop-ordering-selftest stop-cases ring-reset-slow \
        reset-overlap reset-overlap-short reset-overlap-selftest ring-reset-push ring-reset-push-selftest ring-unit-2.2 ring-unit-2.3 \
        clear-first-frame clear-first-frame-bound clear-first-frame-selftest clear-runs clear-runs-2.3 lane-unit-2.3 snapshot-reset \
        snapshot-reset-selftest snapshot-unit-2.3 ring-reset-gate ring-reset-gate-2.3 config-reload config-reload-2.4

.PHONY: test model bench ci

# ----------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------


.PHONY: equivalence fold-equivalence fold-equivalence-selftest scan-capture scan-capture-selftest scan-shift xstate xstate-selftest own-checks

$(NETCHECK)/placed/$(DESIGN).v: $(BUILD)/place/$(DESIGN).odb checks/placed_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) checks/placed_netlist.tcl > $(NETCHECK)/placed/netlist.log 2>&1 \
	    || { tail -20 $(NETCHECK)/placed/netlist.log; exit 1; }

$(NETCHECK)/final/$(DESIGN).v: $(CHECK_FINAL).odb checks/placed_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT) checks/placed_netlist.tcl > $(NETCHECK)/final/netlist.log 2>&1 \
	    || { tail -20 $(NETCHECK)/final/netlist.log; exit 1; }

# the last netlist of the CI flow against the RTL
equivalence: $(NETCHECK)/placed/$(DESIGN).v
	$(CHECK_EQUIVALENCE) $(DESIGN_OPTIONS) --netlist $< --hints $(BUILD)/synth/stages --work $(NETCHECK)/equivalence

# The RTL against the release that it follows, register by register in
# functional mode: release 2.5's against 2.4's, and with VARIANT=1k
# derivative 1K's against the main line's RTL of this checkout. The command
# comes from tools/tools.mk, and the target fails while it is not set there.
FOLD_OPTIONS := $(if $(VARIANT),--table checks/fold_differences_1k.toml --design $(DESIGN_FILE))
FOLD_WORK    := $(if $(VARIANT),build/fold-1k,build/fold)

fold-equivalence:
	$(or $(CHECK_FOLD),$(error CHECK_FOLD is not set in tools/tools.mk)) $(FOLD_OPTIONS) --work $(FOLD_WORK)

fold-equivalence-selftest:
	$(or $(CHECK_FOLD),$(error CHECK_FOLD is not set in tools/tools.mk)) $(FOLD_OPTIONS) --work $(FOLD_WORK) --self-test

fold-equivalence-1k:
	$(MAKE) --no-print-directory VARIANT=1k fold-equivalence

fold-equivalence-1k-selftest:
	$(MAKE) --no-print-directory VARIANT=1k fold-equivalence-selftest

.PHONY: fold-equivalence-1k fold-equivalence-1k-selftest

# scan capture with lane polarity set, on the final netlist
scan-capture: $(NETCHECK)/final/$(DESIGN).v
	THREADS=$(THREADS) python3 checks/scan_capture.py $(DESIGN_OPTIONS) --netlist $< --work $(NETCHECK)/scan_capture

# The bad input is release 1.2's final netlist, built from its commit,
# whose clear and ID differ from those of every later release
SCAN_CAPTURE_BASE := build/releases/1.2/build/flow/final/$(DESIGN).v

scan-capture-selftest: $(NETCHECK)/placed/$(DESIGN).v
	@test -f $(SCAN_CAPTURE_BASE) || { echo "scan capture self-test: $(SCAN_CAPTURE_BASE) is missing, run make release-1.2"; exit 1; }
	THREADS=$(THREADS) python3 checks/scan_capture.py --netlist $< --base $(SCAN_CAPTURE_BASE) \
	    --work $(NETCHECK)/scan_capture_selftest --self-test

# Reset-domain crossings of the synthesized and the final netlist against
# the table of the Transmitter Specification, section 6.8
reset-crossings: $(BUILD)/synth/$(DESIGN).v $(NETCHECK)/final/$(DESIGN).v
	python3 checks/reset_crossings.py --netlist $(BUILD)/synth/$(DESIGN).v --netlist $(NETCHECK)/final/$(DESIGN).v \
	    --report $(NETCHECK)/reset_crossings.txt

# The bad input is release 2.3's final netlist, on which the check must
# fail on the ring reset's path into both push shadows' load enable. Give
# another netlist as RESET_CROSSINGS_BASE=PATH.
RESET_CROSSINGS_BASE ?= build/releases/2.3/build/metal/final/$(DESIGN).v
RESET_CROSSINGS_MISSING := ring_rst_n:u_pix_config.u_req_sync:u_pix_config ring_rst_n:u_pix_config:u_pix_config \
                           ring_rst_n:u_lnk_config.u_req_sync:u_lnk_config ring_rst_n:u_lnk_config:u_lnk_config

reset-crossings-selftest:
	@test -f $(RESET_CROSSINGS_BASE) || { echo "reset crossings self-test: $(RESET_CROSSINGS_BASE) is missing"; exit 1; }
	python3 checks/reset_crossings.py --netlist $(RESET_CROSSINGS_BASE) \
	    $(foreach group,$(RESET_CROSSINGS_MISSING),--expect-missing $(group)) \
	    --report $(NETCHECK)/reset_crossings_selftest.txt

.PHONY: reset-crossings reset-crossings-selftest

# scan shift on the placed netlist in CI, on the final one at sign-off
SCAN_DB ?= $(BUILD)/place/$(DESIGN).odb
SCAN_NETLIST = $(NETCHECK)/$(if $(findstring /final/,$(SCAN_DB)),final,placed)/$(DESIGN).v

SCAN_CHAINS = $(if $(findstring /final/,$(SCAN_DB)),$(CHECK_CHAINS),$(BUILD)/place/scan_chains.rpt)

scan-shift: $(SCAN_NETLIST)
	THREADS=$(THREADS) python3 checks/scan_shift.py $(DESIGN_OPTIONS) --netlist $< --chains $(SCAN_CHAINS) \
	    --work $(NETCHECK)/scan

# The four-state simulation with the ring released 1 us before the other
# two resets, together with them, and 1 us after them
XSTATE_LEADS := 1000 0 -1000

xstate:
	status=0; \
	for lead in $(XSTATE_LEADS); do \
	    echo "== ring_rst_n released $$lead ns ahead of pix_rst_n and lnk_rst_n"; \
	    THREADS=$(THREADS) python3 checks/xstate.py $(DESIGN_OPTIONS) --ring-lead-ns $$lead --work $(NETCHECK)/xstate_$$lead \
	        || status=1; \
	done; \
	exit $$status

# The same simulation of release 2.0's RTL, from its commit, with every
# reset released at once, which leaves the lanes' polarity and so
# lane_word unknown there
xstate-selftest:
	@rm -rf $(NETCHECK)/rtl_2_0 && mkdir -p $(NETCHECK)/rtl_2_0
	git archive $(RELEASE_2_0) rtl | tar -x -C $(NETCHECK)/rtl_2_0
	@THREADS=$(THREADS) python3 checks/xstate.py --rtl-root $(NETCHECK)/rtl_2_0 --work $(NETCHECK)/xstate_selftest \
	    > $(NETCHECK)/xstate_selftest.log 2>&1; status=$$?; cat $(NETCHECK)/xstate_selftest.log; \
	if [ $$status -ne 0 ] && grep -q '^lane_word known .*FAIL' $(NETCHECK)/xstate_selftest.log; then \
	    echo "xstate self-test: PASS, the check fails on lane_word of release 2.0 with every reset released at once"; \
	else \
	    echo "xstate self-test: FAIL, the check did not fail on lane_word"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:

endif
