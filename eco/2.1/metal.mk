# ----------------------------------------------------------------------
# metal.mk    Release 2.1, a metal change on the 2.0 layout
# ----------------------------------------------------------------------

# The base is release 2.0, built from its own commit in a worktree, with
# sign-off's extraction of it at 140 MHz. The change reconnects pins of
# that routed layout, and its equivalence and bench run against the
# resynthesized RTL of this checkout.
METAL_BUILD  := build/metal
METAL_FINAL  := $(METAL_BUILD)/final/$(DESIGN)
METAL_RUN     = FLOW_BUILD=$(METAL_BUILD) FLOW_ECO_PARASITICS= $(LAYOUT)

BASE_BUILD      := build/releases/2.0/build/flow
BASE            := $(BASE_BUILD)/final/$(DESIGN)
BASE_SHA256     := $(RELEASE_2_0_SHA256)
BASE_PARASITICS := build/releases/2.0/build/signoff/$(DESIGN)-140/parasitics

# ID of release 2.0 and of release 2.1, version field in bits 15:8
ID_2_0 := 0x5EC00408
ID_2_1 := 0x5EC00508

# Fast-corner hold under this figure, by sign-off's extraction of 2.0, is
# mended by the change
HOLD_LIMIT := 0.05

TYPICAL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: metal metal-base metal-picture metal-doc-picture metal-doc-tables

# ----------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------

# The 2.0 layout of its commit, which must be the one its sign-off judged
$(METAL_BUILD)/base.sha: FORCE
	@mkdir -p $(METAL_BUILD)
	$(RELEASE_BUILD) 2.0 $(RELEASE_2_0) gds
	@test "$$(sha256sum < $(BASE).def | cut -d' ' -f1)" = $(BASE_SHA256) \
	    || { echo "the 2.0 base $(BASE).def is not the layout that its sign-off judged"; exit 1; }
	@test -f $(BASE_PARASITICS)/fast_1p32V_m40C.spef \
	    || $(RELEASE_BUILD) 2.0 $(RELEASE_2_0) parasitics-140
	$(call stamp,$(BASE).def $(BASE).odb $(BASE).v $(wildcard $(BASE_PARASITICS)/*.spef))

metal-base: $(METAL_BUILD)/base.sha

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# Hold of every endpoint at the fast corner on sign-off's wires of 2.0
$(METAL_BUILD)/patch/holds.sha: $(METAL_BUILD)/base.sha FORCE
	$(call stamp,$< eco/hold_pins.tcl $(SDC) $(SHIFT) $(SETTINGS))

$(METAL_BUILD)/patch/holds.txt: $(METAL_BUILD)/patch/holds.sha
	PATCH_START=$(BASE) PATCH_PARASITICS=$(BASE_PARASITICS) PATCH_HOLDS=$@ \
	    $(METAL_RUN) eco/hold_pins.tcl > $(METAL_BUILD)/patch/holds.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/patch/holds.log; exit 1; }
	tail -1 $(METAL_BUILD)/patch/holds.log

# Connections that take the 2.0 netlist to release 2.1
$(METAL_BUILD)/patch/inputs.sha: $(METAL_BUILD)/base.sha $(METAL_BUILD)/patch/holds.txt FORCE
	$(call stamp,$(METAL_BUILD)/base.sha $(METAL_BUILD)/patch/holds.txt eco/metal_patch.py checks/defread.py \
	    checks/spare_distance.py checks/floorplan.toml eco/metal.mk)

$(METAL_BUILD)/patch/patch.tcl: $(METAL_BUILD)/patch/inputs.sha
	python3 eco/metal_patch.py --netlist $(BASE).v --def $(BASE).def $(LEFS) --liberty $(TYPICAL_LIB) \
	    --targets checks/floorplan.toml --holds $(METAL_BUILD)/patch/holds.txt --hold-limit $(HOLD_LIMIT) \
	    --id-old $(ID_2_0) --id-new $(ID_2_1) --tcl $@ --json $(METAL_BUILD)/patch/patch.json \
	    --report $(METAL_BUILD)/patch/patch.rpt > $(METAL_BUILD)/patch/patch.log \
	    || { cat $(METAL_BUILD)/patch/patch.log; exit 1; }
	tail -1 $(METAL_BUILD)/patch/patch.rpt

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The connections and their wires on the routed 2.0 database
$(METAL_BUILD)/eco/inputs.sha: $(METAL_BUILD)/patch/patch.tcl FORCE
	$(call stamp,$< $(BASE).def $(BASE).odb $(SDC) $(SHIFT) eco/metal.tcl $(SETTINGS))

$(METAL_BUILD)/eco/$(DESIGN).odb: $(METAL_BUILD)/eco/inputs.sha
	PATCH_START=$(BASE) PATCH_FILE=$(METAL_BUILD)/patch/patch.tcl PATCH_START_SHA256=$(BASE_SHA256) \
	    $(METAL_RUN) eco/metal.tcl > $(METAL_BUILD)/eco/metal.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/eco/metal.log; exit 1; }
	head -8 $(METAL_BUILD)/eco/patch.rpt
	cat $(METAL_BUILD)/eco/scenes.rpt

$(METAL_BUILD)/final/inputs.sha: $(METAL_BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< flow/finish.tcl flow/merge_gds.py $(SETTINGS))

$(METAL_FINAL).gds: $(METAL_BUILD)/final/inputs.sha
	$(METAL_RUN) flow/finish.tcl > $(METAL_BUILD)/final/finish.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/final/finish.log; exit 1; }

# The final layout with the reconnected cells and the spares drawn over it
$(METAL_BUILD)/$(DESIGN).metal.png: $(METAL_FINAL).gds $(METAL_BUILD)/patch/patch.tcl eco/picture.py checks/defread.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r eco/picture.py -rd gds=$(METAL_FINAL).gds -rd def_file=$(METAL_FINAL).def \
	    -rd patch=$(METAL_BUILD)/patch/patch.json -rd image=$@ > $(METAL_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/picture.log; exit 1; }

# The routed block as the flow draws it
$(METAL_BUILD)/$(DESIGN).route.png: $(METAL_FINAL).gds flow/picture.tcl
	FLOW_BUILD=$(METAL_BUILD) FLOW_STAGE=final FLOW_IMAGE=$@ $(SHOW) flow/picture.tcl > $(METAL_BUILD)/route_picture.log 2>&1 \
	    || { tail -20 $(METAL_BUILD)/route_picture.log; exit 1; }

metal: $(METAL_FINAL).gds $(METAL_BUILD)/$(DESIGN).metal.png $(METAL_BUILD)/$(DESIGN).route.png

metal-picture: $(METAL_BUILD)/$(DESIGN).metal.png

# The pictures of doc/, generated from the final layout and committed
metal-doc-picture: $(METAL_BUILD)/$(DESIGN).metal.png $(METAL_BUILD)/$(DESIGN).route.png
	cp $(METAL_BUILD)/$(DESIGN).metal.png doc/metal_change.png
	cp $(METAL_BUILD)/$(DESIGN).route.png doc/layout.png

# The tables of the change's cells and the spares left, generated from the
# final layout and committed
metal-doc-tables: $(METAL_FINAL).gds $(METAL_BUILD)/patch/patch.tcl eco/spare_table.py checks/spare_distance.py checks/defread.py
	python3 eco/spare_table.py --patch $(METAL_BUILD)/patch/patch.json --def $(METAL_FINAL).def $(LEFS) \
	    --targets checks/floorplan.toml --sites $(BASE_BUILD)/place/spare_cells.rpt --rst doc/metal_change_tables.rst
