# included from the project's Makefile after flow/flow.mk and scripts/checks.mk; paths count from the project's root

# release 1.3, a functional ECO on release 1.2's routed databases
# The patches of eco/ apply in this order to a copy of the released sources under ECO_SRC. The released rtl/, tb/,
# model/ and tests/cases/ stay as they are.
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard $(addprefix eco/,rtl.patch model.patch cases.patch tb.patch))
ECO_BASE := rtl tb model tests/cases
ECO_NEW_RTL := mtb_event_count.sv
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES)) $(addprefix $(ECO_SRC)/rtl/,$(ECO_NEW_RTL))

.PHONY: eco-src eco-patch-check

eco-src: $(ECO_DIR)/src.applied

$(ECO_DIR)/src.sha: FORCE
	@mkdir -p $(@D)
	@$(call stamp_update,find $(ECO_BASE) -type f | sort | xargs sha256sum; sha256sum $(ECO_PATCHES) scripts/apply_patches.sh)

$(ECO_DIR)/src.applied: $(ECO_DIR)/src.sha
	bash scripts/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES)
	touch $@

# the apply stops on a patch whose context no longer matches the released sources
eco-patch-check:
	@rm -rf $(ECO_DIR)/patch_check && mkdir -p $(ECO_DIR)/patch_check
	@if bash scripts/apply_patches.sh $(ECO_DIR)/patch_check/tree tests/faults/eco_stale_context.patch \
	  > $(ECO_DIR)/patch_check/apply.log 2>&1; then \
	  echo "FAIL: the stale patch applied"; exit 1; fi
	@grep -q "does not apply to release 1.2" $(ECO_DIR)/patch_check/apply.log \
	  || { echo "FAIL: the apply stopped for another reason"; tail -5 $(ECO_DIR)/patch_check/apply.log; exit 1; }
	@echo "PASS: $$(grep ERROR $(ECO_DIR)/patch_check/apply.log)"

# tile
# The ECO stage writes its database under the routing stage's name, so that the final stage, the GDS and the views
# of the tile's own flow run on it unchanged.
ECO_TILE_PNR := $(ECO_DIR)/pnr/mtb_tile
ECO_TILE_VIEWS := $(ECO_TILE_PNR)/mtb_tile.lef $(foreach corner,ss tt ff,$(ECO_TILE_PNR)/mtb_tile_$(corner).lib)
ECO_TILE_GDS := $(ECO_TILE_PNR)/6_final.gds
eco_tile_inputs = $(subst $(TILE_NETLIST),$(ECO_TILE_NETLIST),$(tile_inputs))

.PHONY: eco-tile eco-tile-route eco-tile-final

eco-tile: $(ECO_TILE_VIEWS) $(ECO_TILE_GDS)
eco-tile-route: $(ECO_TILE_PNR)/6_2_route.odb
eco-tile-final: $(ECO_TILE_PNR)/6_final.odb

$(ECO_TILE_PNR)/eco_edits.sha: $(ECO_TILE_NETLIST) $(TILE_PNR)/6_final.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp_update,sha256sum $(ECO_TILE_NETLIST) $(TILE_PNR)/6_final.sha flow/tile/eco_patch.py scripts/layout_db.py)

$(ECO_TILE_PNR)/eco_edits.tcl: $(ECO_TILE_PNR)/eco_edits.sha
	$(PYTHON) flow/tile/eco_patch.py --new $(ECO_TILE_NETLIST) --old $(TILE_PNR)/mtb_tile.v --platform $(PLATFORM_DIR) \
	  --out $@ --summary $(ECO_TILE_PNR)/eco_patch.txt

$(ECO_TILE_PNR)/6_2_route.sha: $(ECO_TILE_PNR)/eco_edits.tcl FORCE
	$(call tile_stamp,$(ECO_TILE_PNR)/eco_edits.sha $(TILE_SCRIPTS) flow/tile/eco.tcl flow/tile/eco_hold.tcl \
	  flow/tile/eco_procs.tcl flow/tile/eco_hold_list.tcl flow/tile/eco_fill.tcl $(TILE_PNR)/scan_chains.txt)

# the edits, placement, setup and routing at the slow corner, then rounds of hold at the fast corner alone, each
# listed in sign-off's timer, until no moved endpoint is under the margin, and the fill
$(ECO_TILE_PNR)/6_2_route.odb: $(ECO_TILE_PNR)/6_2_route.sha
	$(pnr_env) $(eco_tile_inputs) BASE_DB=$(TILE_PNR)/6_final.odb BASE_CHAINS=$(TILE_PNR)/scan_chains.txt \
	  EDITS=$(ECO_TILE_PNR)/eco_edits.tcl RESULTS_DIR=$(@D) $(PNR) -no_init -exit flow/tile/eco.tcl \
	  > $(@D)/6_3_eco.log 2>&1 || { tail -20 $(@D)/6_3_eco.log; exit 1; }
	$(pnr_env) $(eco_tile_inputs) RESULTS_DIR=$(@D) DEF=$(TILE_PNR)/6_final.def SPEF=$(TILE_PNR)/mtb_tile_ff.spef \
	  BASE_HOLD= OUT=$(@D)/base_hold.txt HOLD_MARGIN=10 $(SIGNOFF_TIMER) -no_init -exit flow/tile/eco_hold_list.tcl \
	  > $(@D)/base_hold.log 2>&1 || { tail -20 $(@D)/base_hold.log; exit 1; }
	stage=6_3_eco; \
	for round in 1 2 3 4; do \
	  $(pnr_env) $(eco_tile_inputs) RESULTS_DIR=$(@D) DEF=$(@D)/$$stage.def SPEF=$(@D)/$$stage.spef \
	    BASE_HOLD=$(@D)/base_hold.txt ENDPOINTS=$(@D)/eco_endpoints.txt OUT=$(@D)/$${stage}_hold.txt HOLD_MARGIN=10 \
	    $(SIGNOFF_TIMER) -no_init -exit flow/tile/eco_hold_list.tcl > $(@D)/$${stage}_hold.log 2>&1 \
	    || { tail -20 $(@D)/$${stage}_hold.log; exit 1; }; \
	  tail -1 $(@D)/$${stage}_hold.log; \
	  if [ ! -s $(@D)/$${stage}_hold.txt ]; then break; fi; \
	  if [ $$round = 4 ]; then echo "ERROR: moved endpoints under the hold margin after three rounds"; \
	    cat $(@D)/$${stage}_hold.txt; exit 1; fi; \
	  $(pnr_env) $(eco_tile_inputs) RESULTS_DIR=$(@D) IN_STAGE=$$stage OUT_STAGE=6_3_hold$$round $(PNR) -no_init \
	    -exit flow/tile/eco_hold.tcl > $(@D)/6_3_hold$$round.log 2>&1 || { tail -20 $(@D)/6_3_hold$$round.log; exit 1; }; \
	  stage=6_3_hold$$round; \
	done; \
	$(pnr_env) $(eco_tile_inputs) RESULTS_DIR=$(@D) IN_STAGE=$$stage $(PNR) -no_init -exit flow/tile/eco_fill.tcl \
	  > $(@D)/6_2_route.log 2>&1 || { tail -20 $(@D)/6_2_route.log; exit 1; }

$(ECO_TILE_PNR)/6_final.sha: $(ECO_TILE_PNR)/6_2_route.odb FORCE
	$(call tile_stamp,$(ECO_TILE_PNR)/6_2_route.sha $(TILE_SCRIPTS) flow/tile/final.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules $(TT_LIB_FILES))

$(ECO_TILE_PNR)/6_final.odb: $(ECO_TILE_PNR)/6_final.sha
	$(call pnr_stage,tile/final,$(eco_tile_inputs))

$(ECO_TILE_PNR)/6_final_gds.sha: $(ECO_TILE_PNR)/6_final.odb FORCE
	@$(call stamp_update,sha256sum $(ECO_TILE_PNR)/6_final.sha flow/gds.py $(ASAP7_CELL_GDS) \
	  $(PLATFORM_DIR)/lef/*.lef; $(KLAYOUT) -v)

$(ECO_TILE_GDS): $(ECO_TILE_PNR)/6_final_gds.sha
	DEF=$(ECO_TILE_PNR)/6_final.def GDS=$@ TOP=mtb_tile CELL_GDS="$(ASAP7_CELL_GDS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(KLAYOUT) -zz -r flow/gds.py > $(ECO_TILE_PNR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_TILE_PNR)/6_final_gds.log; exit 1; }

$(ECO_TILE_PNR)/views.sha: $(ECO_TILE_PNR)/6_final.odb FORCE
	$(call tile_stamp,$(ECO_TILE_PNR)/6_final.sha $(TILE_SCRIPTS) flow/tile/abstract.tcl flow/tile/timing_model.tcl)

$(ECO_TILE_VIEWS) &: $(ECO_TILE_PNR)/views.sha
	$(pnr_env) $(eco_tile_inputs) RESULTS_DIR=$(ECO_TILE_PNR) $(PNR) -no_init -exit flow/tile/abstract.tcl \
	  > $(ECO_TILE_PNR)/mtb_tile_lef.log 2>&1 || { tail -20 $(ECO_TILE_PNR)/mtb_tile_lef.log; exit 1; }
	for corner in ss tt ff; do \
	  $(pnr_env) $(eco_tile_inputs) RESULTS_DIR=$(ECO_TILE_PNR) CORNER=$$corner $(PNR) -no_init -exit \
	    flow/tile/timing_model.tcl > $(ECO_TILE_PNR)/mtb_tile_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_TILE_PNR)/mtb_tile_$$corner.log; exit 1; }; \
	done
	cmp $(TILE_LEF) $(ECO_TILE_PNR)/mtb_tile.lef || { echo "ERROR: the ECO changed the tile's LEF"; exit 1; }

# top
# The top keeps release 1.2's routed database. It is timed with the tile's new views, its DEF must come out
# unchanged, and its GDS is merged again with the tile's.
ECO_TOP_PNR := $(ECO_DIR)/pnr/mtb
ECO_TOP_GDS := $(ECO_TOP_PNR)/6_final.gds
eco_top_inputs = NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) TILE_LEF=$(ECO_TILE_PNR)/mtb_tile.lef \
	TILE_LIB=$(ECO_TILE_PNR)/mtb_tile_ss.lib TILE_FAST_LIB=$(ECO_TILE_PNR)/mtb_tile_ff.lib \
	TILE_TYPICAL_LIB=$(ECO_TILE_PNR)/mtb_tile_tt.lib FAST_LIB_FILES="$(FF_LIB_FILES)" \
	TYPICAL_LIB_FILES="$(TT_LIB_FILES)"

.PHONY: eco-top

eco-top: $(ECO_TOP_GDS)

$(ECO_TOP_PNR)/6_final.sha: $(TOP_PNR)/6_final.odb $(ECO_TILE_VIEWS) FORCE
	@mkdir -p $(@D)
	$(call top_stamp,$(TOP_PNR)/6_final.sha $(TOP_SCRIPTS) flow/top/tile_eco.tcl $(ECO_TILE_VIEWS))

$(ECO_TOP_PNR)/6_final.odb: $(ECO_TOP_PNR)/6_final.sha
	$(call pnr_stage,top/tile_eco,$(eco_top_inputs) BASE_DB=$(TOP_PNR)/6_final.odb BASE_SPEF_PREFIX=$(TOP_PNR)/mtb)
	cmp $(TOP_PNR)/6_final.def $(ECO_TOP_PNR)/6_final.def || { echo "ERROR: the top's DEF changed"; exit 1; }
	cp $(TOP_PNR)/mtb.v $(foreach corner,ss tt ff,$(TOP_PNR)/mtb_$(corner).spef) $(TOP_PNR)/scan_chains.txt $(@D)/

$(ECO_TOP_PNR)/6_final_gds.sha: $(ECO_TOP_PNR)/6_final.odb $(ECO_TILE_GDS) FORCE
	@$(call stamp_update,sha256sum $(ECO_TOP_PNR)/6_final.sha flow/top/gds.py $(ECO_TILE_GDS) $(ASAP7_CELL_GDS) \
	  $(PLATFORM_DIR)/lef/*.lef $(ECO_TILE_PNR)/mtb_tile.lef $(SRAM_LEF_FILE); $(KLAYOUT) -v)

$(ECO_TOP_GDS): $(ECO_TOP_PNR)/6_final_gds.sha
	DEF=$(ECO_TOP_PNR)/6_final.def GDS=$@ TOP=mtb CELL_GDS="$(ASAP7_CELL_GDS)" BLOCK_GDS=$(ECO_TILE_GDS) \
	  BLOCK_LEFS="$(ECO_TILE_PNR)/mtb_tile.lef $(SRAM_LEF_FILE)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(KLAYOUT) -zz -r flow/top/gds.py > $(ECO_TOP_PNR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(ECO_TOP_PNR)/6_final_gds.log; exit 1; }

# the [frozen] table of the tile's ECO sign-off, which lists the cells that the ECO removed
$(ECO_TILE_PNR)/frozen.toml: $(ECO_TILE_PNR)/6_2_route.odb flow/tile/eco_frozen.py
	$(PYTHON) flow/tile/eco_frozen.py --removed $(ECO_TILE_PNR)/eco_removed.txt --start $(TILE_PNR)/6_final.def --out $@

# the project's own checks on the changed layouts
# The checks take the ECO's folders in place of the layout's. Their own targets have no prerequisites, and the
# hand-off's are held with -o to the ECO's finished databases and views, so that nothing of the base flow is made
# in the ECO's folders.
ECO_CHECKS_DIR ?= build/checks_eco
ECO_HANDOFF_DIR ?= build/eco/handoff
eco_levels = PNR_DIR=$(ECO_DIR)/pnr CHECKS_DIR=$(ECO_CHECKS_DIR)
eco_finished = $(addprefix -o ,$(ECO_TILE_PNR)/6_final.odb $(ECO_TILE_GDS) $(ECO_TILE_VIEWS) $(ECO_TOP_PNR)/6_final.odb \
	$(ECO_TOP_GDS))

.PHONY: eco-checks eco-four-state eco-handoff eco-targets

eco-four-state: $(ECO_DIR)/src.applied
	@rc=0; for top in mtb_tile mtb; do \
	  $(PYTHON) scripts/four_state_reset.py --top $$top --rtl-dir $(ECO_SRC)/rtl --extra-rtl $(ECO_NEW_RTL) \
	    --out $(ECO_CHECKS_DIR)/four_state_$$top --simulator '$(FOUR_STATE_SIM)' || rc=1; \
	done; exit $$rc

eco-checks: eco-tile eco-top
	$(MAKE) -k eco-equiv-tile eco-four-state
	$(MAKE) -k scan-sim-tile scan-sim-top flat-timing coupling-estimate $(eco_levels)
	$(MAKE) eco-targets

# the targets on the changed layouts, whose floorplans are release 1.2's
eco-targets:
	$(PYTHON) scripts/check_targets.py --tile-def $(ECO_TILE_PNR)/6_final.def --top-def $(ECO_TOP_PNR)/6_final.def \
	  --tile-floorplan-def $(TILE_PNR)/1_floorplan.def --top-floorplan-def $(TOP_PNR)/1_floorplan.def \
	  --tile-lef $(ECO_TILE_PNR)/mtb_tile.lef --sram-lef $(SRAM_LEF_FILE) \
	  --flat-timing $(foreach corner,$(FLAT_CORNERS),$(ECO_CHECKS_DIR)/flat_timing/flat_timing_$(corner).txt)

eco-handoff: eco-tile eco-top
	$(MAKE) handoff liberty-compare $(eco_levels) HANDOFF_DIR=$(ECO_HANDOFF_DIR) HANDOFF_WORK=$(ECO_DIR)/h_handoff \
	  $(eco_finished)

# the tile after its ECO, the added cells in red
doc/pictures/mtb_tile_eco.png: $(ECO_TILE_PNR)/6_final.def flow/tile/eco_picture.py
	@mkdir -p $(@D)
	$(PYTHON) flow/tile/eco_picture.py --def $< --added $(ECO_TILE_PNR)/eco_added.txt --platform $(PLATFORM_DIR) --out $@

# clock arrival at the tile's registers before and after the ECO, for its run record
.PHONY: eco-clock-report
eco-clock-report: $(ECO_TILE_PNR)/6_final.odb
	for corner in ss ff; do \
	  $(pnr_env) SDC=$(TILE_SDC) FAST_LIB_FILES="$(FF_LIB_FILES)" CORNER=$$corner RESULTS_DIR=$(ECO_TILE_PNR) \
	    DEF=$(TILE_PNR)/6_final.def SPEF=$(TILE_PNR)/mtb_tile_$$corner.spef REPORT=$(ECO_TILE_PNR)/clocks_before_$$corner.txt \
	    $(SIGNOFF_TIMER) -no_init -exit flow/tile/register_clocks.tcl > $(ECO_TILE_PNR)/clocks_before_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_TILE_PNR)/clocks_before_$$corner.log; exit 1; }; \
	  $(pnr_env) SDC=$(TILE_SDC) FAST_LIB_FILES="$(FF_LIB_FILES)" CORNER=$$corner RESULTS_DIR=$(ECO_TILE_PNR) \
	    DEF=$(ECO_TILE_PNR)/6_final.def SPEF=$(ECO_TILE_PNR)/mtb_tile_$$corner.spef ADDED=$(ECO_TILE_PNR)/eco_added.txt \
	    REPORT=$(ECO_TILE_PNR)/clocks_after_$$corner.txt $(SIGNOFF_TIMER) -no_init -exit flow/tile/register_clocks.tcl \
	    > $(ECO_TILE_PNR)/clocks_after_$$corner.log 2>&1 || { tail -5 $(ECO_TILE_PNR)/clocks_after_$$corner.log; exit 1; }; \
	done
	cat $(ECO_TILE_PNR)/clocks_before_ss.txt $(ECO_TILE_PNR)/clocks_before_ff.txt $(ECO_TILE_PNR)/clocks_after_ss.txt \
	  $(ECO_TILE_PNR)/clocks_after_ff.txt
