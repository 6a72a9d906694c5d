# ----------------------------------------------------------------------
# metal.mk    Release 2.3, a metal change on the 2.2 layout
# ----------------------------------------------------------------------

# The base is release 2.2, built from its own commit in a worktree. The
# change reconnects pins of that routed layout, and its equivalence and
# bench run against the resynthesized RTL of this checkout.
METAL_BUILD  := build/metal
METAL_FINAL  := $(METAL_BUILD)/final/$(DESIGN)
METAL_RUN     = FLOW_BUILD=$(METAL_BUILD) FLOW_FINISH_FROM=eco $(LAYOUT)

BASE_BUILD  := build/releases/2.2/build/flow
BASE        := $(BASE_BUILD)/final/$(DESIGN)
BASE_SHA256 := $(RELEASE_2_2_SHA256)

# ID of release 2.2 and of release 2.3, version field in bits 15:8
ID_2_2 := 0x5EC00508
ID_2_3 := 0x5EC00608

TYPICAL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: metal metal-base metal-picture metal-doc-picture metal-doc-tables metal-paths

# ----------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------

# The 2.2 layout of its commit, which must be the one its sign-off judged
$(METAL_BUILD)/base.sha: FORCE
	@mkdir -p $(METAL_BUILD)
	$(RELEASE_BUILD) 2.2 $(RELEASE_2_2) gds
	@test "$$(sha256sum < $(BASE).def | cut -d' ' -f1)" = $(BASE_SHA256) \
	    || { echo "the 2.2 base $(BASE).def is not the layout that its sign-off judged"; exit 1; }
	$(call stamp,$(BASE).def $(BASE).odb $(BASE).v)

metal-base: $(METAL_BUILD)/base.sha

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

# Connections that take the 2.2 netlist to release 2.3
$(METAL_BUILD)/patch/inputs.sha: $(METAL_BUILD)/base.sha FORCE
	$(call stamp,$(METAL_BUILD)/base.sha eco/metal_patch.py checks/defread.py checks/spare_distance.py \
	    checks/floorplan.toml eco/metal.mk)

$(METAL_BUILD)/patch/patch.tcl: $(METAL_BUILD)/patch/inputs.sha
	python3 eco/metal_patch.py --netlist $(BASE).v --def $(BASE).def $(LEFS) --liberty $(TYPICAL_LIB) \
	    --targets checks/floorplan.toml --id-old $(ID_2_2) --id-new $(ID_2_3) --tcl $@ \
	    --json $(METAL_BUILD)/patch/patch.json --report $(METAL_BUILD)/patch/patch.rpt \
	    > $(METAL_BUILD)/patch/patch.log || { cat $(METAL_BUILD)/patch/patch.log; exit 1; }
	tail -1 $(METAL_BUILD)/patch/patch.rpt

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# The connections and their wires on the routed 2.2 database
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
	sha256sum $(METAL_FINAL).def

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

# Worst setup and hold paths through the change's nets in each scene, on
# sign-off's extraction of the changed layout at each grade, which its
# run must have left
METAL_PATHS = LNK_PERIOD=$(word 1,$(GRADE_$(1))) LNK_UNCERTAINTY=$(word 2,$(GRADE_$(1))) \
    CHECK_PARASITICS=build/signoff/$(2)/parasitics PATCH_JSON=$(METAL_BUILD)/patch/patch.json \
    CHANGED_PATHS=$(METAL_BUILD)/changed_paths_$(1).txt FLOW_BUILD=$(METAL_BUILD) \
    $(LAYOUT) eco/changed_paths.tcl > $(METAL_BUILD)/changed_paths_$(1).log 2>&1 \
    || { tail -20 $(METAL_BUILD)/changed_paths_$(1).log; exit 1; }

metal-paths: $(METAL_FINAL).gds eco/changed_paths.tcl $(METAL_BUILD)/patch/patch.tcl
	$(call METAL_PATHS,140,$(DESIGN)-metal-140)
	$(call METAL_PATHS,115,$(DESIGN)-metal)
	cat $(METAL_BUILD)/changed_paths_140.txt $(METAL_BUILD)/changed_paths_115.txt
