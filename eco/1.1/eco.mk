# ----------------------------------------------------------------------
# eco.mk    Lane inversion ECO on the 1.0 layout
# ----------------------------------------------------------------------

# The 1.0 sources stay as they are, and the patch is applied to a copy.
# The ECO's layout starts from the 1.0 routed database and the sign-off
# command's extraction of it, and takes the route stage's place for the
# repair and finish stages of the flow.
ECO_NAME   := lane_invert
ECO_BUILD  := build/$(ECO_NAME)
ECO_SRC    := $(ECO_BUILD)/src
ECO_PATCH  := eco/$(ECO_NAME).patch
ECO_CONFIG := signoff/$(DESIGN)-$(ECO_NAME).toml
ECO_START  := $(BUILD)/final/$(DESIGN)
ECO_START_SIGNOFF := build/signoff/$(DESIGN)
ECO_RTL    := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_LIBS   := --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              --macro-lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ECO_RUN    = FLOW_BUILD=$(ECO_BUILD) FLOW_ECO_PARASITICS= $(LAYOUT)

.PHONY: eco eco-src eco-synth eco-picture eco-signoff eco-checks

# ----------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------

$(ECO_BUILD)/src.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(RTL) $(wildcard tb/*.sv tb/*.svh))

$(ECO_SRC)/applied: $(ECO_BUILD)/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	cp $< $@

$(ECO_RTL): $(ECO_SRC)/applied

eco-src: $(ECO_SRC)/applied

# ----------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------

$(ECO_BUILD)/synth/inputs.sha: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk)

$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_BUILD)/synth/inputs.sha
	printf '%s\n' $(ECO_RTL) > $(ECO_BUILD)/synth/rtl.f
	$(SYNTHESIZE) -files $(ECO_BUILD)/synth/rtl.f -sdc $(SDC) -out $(ECO_BUILD)/synth > $(ECO_BUILD)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	python3 flow/netlist_cells.py $@ | tee $(ECO_BUILD)/synth/figures.rpt

eco-synth: $(ECO_BUILD)/synth/$(DESIGN).v

# ----------------------------------------------------------------------
# Patch, repair and finish
# ----------------------------------------------------------------------

# Cells, connections and removals that take the 1.0 netlist to the patched one
$(ECO_BUILD)/patch/inputs.sha: $(ECO_BUILD)/synth/$(DESIGN).v $(ECO_START).gds FORCE
	$(call stamp,$< $(ECO_START).v eco/cone_patch.py)

$(ECO_BUILD)/patch/patch.tcl: $(ECO_BUILD)/patch/inputs.sha
	python3 eco/cone_patch.py $(ECO_LIBS) --routed $(ECO_START).v --patched $(ECO_BUILD)/synth/$(DESIGN).v \
	    --ignore-port 'scan_out*' --out $(ECO_BUILD)/patch/patch.json --report $(ECO_BUILD)/patch/patch.rpt

# The patch on the routed database, with sign-off's extraction of 1.0
$(ECO_BUILD)/route/inputs.sha: $(ECO_BUILD)/patch/patch.tcl FORCE
	$(call stamp,$< $(ECO_START).odb $(SDC) $(SHIFT) eco/$(ECO_NAME).tcl $(SETTINGS) \
	    $(wildcard $(ECO_START_SIGNOFF)/parasitics/*.spef))

$(ECO_BUILD)/route/$(DESIGN).odb: $(ECO_BUILD)/route/inputs.sha
	python3 eco/start_extraction.py --report $(ECO_START_SIGNOFF)/report.json --def $(ECO_START).def
	PATCH_START=$(ECO_START).odb PATCH_FILE=$(ECO_BUILD)/patch/patch.tcl \
	PATCH_PARASITICS=$(ECO_START_SIGNOFF)/parasitics \
	    $(ECO_RUN) eco/$(ECO_NAME).tcl > $(ECO_BUILD)/route/patch.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/route/patch.log; exit 1; }
	cat $(ECO_BUILD)/route/scenes.rpt

$(ECO_BUILD)/eco/inputs.sha: $(ECO_BUILD)/route/$(DESIGN).odb FORCE
	$(call stamp,$< $(SDC) $(SHIFT) flow/eco.tcl $(SETTINGS))

$(ECO_BUILD)/eco/$(DESIGN).odb: $(ECO_BUILD)/eco/inputs.sha
	$(ECO_RUN) flow/eco.tcl > $(ECO_BUILD)/eco/eco.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/eco/eco.log; exit 1; }
	cat $(ECO_BUILD)/eco/summary.rpt

$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/eco/$(DESIGN).odb FORCE
	$(call stamp,$< flow/finish.tcl flow/merge_gds.py $(SETTINGS))

$(ECO_BUILD)/final/$(DESIGN).gds: $(ECO_BUILD)/final/inputs.sha
	$(ECO_RUN) flow/finish.tcl > $(ECO_BUILD)/final/finish.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/final/finish.log; exit 1; }

# The final layout with the ECO's cells drawn over it
$(ECO_BUILD)/$(DESIGN).eco.png: $(ECO_BUILD)/final/$(DESIGN).gds eco/picture.py checks/defread.py
	klayout -zz -r eco/picture.py -rd gds=$< -rd def_file=$(ECO_BUILD)/final/$(DESIGN).def \
	    -rd added=$(ECO_BUILD)/route/added.txt -rd image=$@ > $(ECO_BUILD)/picture.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

eco: $(ECO_BUILD)/final/$(DESIGN).gds $(ECO_BUILD)/$(DESIGN).eco.png

eco-picture: $(ECO_BUILD)/$(DESIGN).eco.png
	cp $< doc/eco_layout.png

# ----------------------------------------------------------------------
# Checks of the ECO's layout
# ----------------------------------------------------------------------

eco-signoff: eco
	signoff run $(ECO_CONFIG) -j 8

# The project's own checks of what sign-off does not measure. The new
# registers are off the scan chains, so the chains of 1.0 are flushed.
eco-checks: eco
	status=0; \
	FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) checks/clock_tree.tcl || status=1; \
	FLOW_BUILD=$(ECO_BUILD) $(LAYOUT) checks/reset_timing.tcl || status=1; \
	$(PYTHON_EXE) checks/topmetal2.py $(ECO_BUILD)/final/$(DESIGN).gds || status=1; \
	python3 checks/floorplan_check.py --def $(ECO_BUILD)/final/$(DESIGN).def $(LEFS) --targets checks/floorplan.toml || status=1; \
	mkdir -p $(ECO_BUILD)/checks/netlist; \
	NETLIST_DB=$(ECO_BUILD)/final/$(DESIGN).odb NETLIST_OUT=$(ECO_BUILD)/checks/netlist/$(DESIGN).v \
	    $(LAYOUT) checks/placed_netlist.tcl > $(ECO_BUILD)/checks/netlist/netlist.log 2>&1 || status=1; \
	THREADS=$(THREADS) python3 checks/scan_shift.py --netlist $(ECO_BUILD)/checks/netlist/$(DESIGN).v \
	    --chains $(BUILD)/place/scan_chains.rpt --work $(ECO_BUILD)/checks/scan || status=1; \
	THREADS=$(THREADS) python3 checks/xstate.py --rtl-root $(ECO_SRC) --work $(ECO_BUILD)/checks/xstate || status=1; \
	FLOW_BUILD=$(ECO_BUILD) CHECK_POWER=build/signoff/$(DESIGN)-$(ECO_NAME)/power/instances.tsv \
	    $(LAYOUT) checks/ir_feed.tcl || status=1; \
	CHECK_REPORTS=$(ECO_BUILD)/checks/antenna_strict python3 checks/antenna_strict.py $(ECO_BUILD)/final/$(DESIGN).gds || status=1; \
	exit $$status
