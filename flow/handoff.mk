# included from the project's Makefile after flow/flow.mk and scripts/checks.mk; paths count from the project's root

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/h_handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
LOOP_CORNERS := ss ff
TILE_COUNT := $(shell sed -n 's/^ *parameter int NUM_TILES = \([0-9]*\).*/\1/p' rtl/mtb.sv)

TILE_HANDOFF := $(HANDOFF_DIR)/mtb_tile
TOP_HANDOFF := $(HANDOFF_DIR)/mtb
TILE_HANDOFF_VIEWS := $(addprefix $(TILE_HANDOFF)/,mtb_tile.gds mtb_tile.lef mtb_tile.v \
	$(foreach corner,$(HANDOFF_CORNERS),mtb_tile_$(corner).lib mtb_tile_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),mtb_tile_$(mode).sdc))
TOP_HANDOFF_VIEWS := $(addprefix $(TOP_HANDOFF)/,mtb.gds mtb.lef mtb.v \
	$(foreach corner,$(HANDOFF_CORNERS),mtb_$(corner).lib mtb_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),mtb_$(mode).sdc) mtb_walker_loop.rpt)
HANDOFF_VIEWS := $(TILE_HANDOFF_VIEWS) $(TOP_HANDOFF_VIEWS)

handoff_env = $(pnr_env) THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-tile handoff-top handoff-faults

handoff: $(HANDOFF_DIR)/MANIFEST.txt
handoff-tile: $(TILE_HANDOFF_VIEWS)
handoff-top: $(TOP_HANDOFF_VIEWS)

# The manifest hashes every view again on each run, since a view copied by hand would not show in any date.
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) FORCE
	$(PYTHON) scripts/manifest.py --root $(HANDOFF_DIR) --out $@ $(HANDOFF_VIEWS)

# views that the layout writes
# The tile's abstract and models are those that the block was built with, so they are copied, not written again.
$(TILE_HANDOFF)/mtb_tile.gds: $(TILE_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(TILE_HANDOFF)/,$(notdir $(TILE_VIEWS))): $(TILE_HANDOFF)/%: $(TILE_PNR)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(TILE_HANDOFF)/,mtb_tile.v $(foreach corner,$(HANDOFF_CORNERS),mtb_tile_$(corner).spef)): \
		$(TILE_HANDOFF)/%: $(TILE_PNR)/6_final.odb
	@mkdir -p $(@D)
	cp $(TILE_PNR)/$* $@

$(TOP_HANDOFF)/mtb.gds: $(TOP_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(TOP_HANDOFF)/,mtb.v $(foreach corner,$(HANDOFF_CORNERS),mtb_$(corner).spef)): \
		$(TOP_HANDOFF)/%: $(TOP_PNR)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP_PNR)/$* $@

# block abstract and timing models
# Each model is written in a session with its corner alone, as the tile's are. The model puts the whole port net
# of an input as one capacitance on the pin, while the block's first cells stand up to 150 um inside. A driver
# outside then sees more load than the net's resistance lets it see, and in B15 the model timed the inputs 4 to
# 9 ps late with BUFx4 drivers, which is optimistic for hold. Each input check table is therefore moved by the
# difference between the block and the model under the drivers below, at the slew that each driver gives at the
# model's pin. The ideal driver is a step at the pin.
PORT_LOAD_DRIVERS := ideal BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R INVx1_ASAP7_75t_R
PORT_LOADS = $(HANDOFF_WORK)/mtb/loads_$*
corner_libs = $(if $(filter ss,$(1)),$(SS_LIB_FILES),$(if $(filter tt,$(1)),$(TT_LIB_FILES),$(FF_LIB_FILES))) \
	$(SRAM_LIB_FILE)
port_loads_env = DESIGN=mtb NETLISTS=$(TOP_PNR)/mtb.v PORTS_FILE=$(PORT_LOADS)/ports.txt \
	DRIVERS="$(PORT_LOAD_DRIVERS)" CORNER=$* THREADS=$(HANDOFF_THREADS)

$(HANDOFF_WORK)/mtb/views.sha: $(TOP_PNR)/6_final.odb $(TILE_VIEWS) FORCE
	@mkdir -p $(@D)
	@$(call stamp_update,sha256sum $(TOP_PNR)/6_final.sha $(TILE_VIEWS) $(TOP_SDC) /opt/signoff/sdc.tcl $(TOP_SCRIPTS) \
	  flow/top/abstract.tcl flow/top/timing_model.tcl scripts/port_loads.tcl scripts/port_setup.tcl scripts/verdict.tcl \
	  scripts/port_loads.py; \
	  echo $(PORT_LOAD_DRIVERS); $(PNR) -version)

$(TOP_HANDOFF)/mtb.lef: $(HANDOFF_WORK)/mtb/views.sha
	@mkdir -p $(@D)
	$(handoff_env) $(top_inputs) FINAL_DB=$(TOP_PNR)/6_final.odb RESULTS_DIR=$(HANDOFF_WORK)/mtb VIEWS_DIR=$(@D) \
	  $(PNR) -no_init -exit flow/top/abstract.tcl > $(HANDOFF_WORK)/mtb/mtb_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/mtb/mtb_lef.log; exit 1; }

$(TOP_HANDOFF)/mtb_%.lib: $(HANDOFF_WORK)/mtb/views.sha
	@mkdir -p $(@D) $(PORT_LOADS)
	$(handoff_env) $(top_inputs) FINAL_DB=$(TOP_PNR)/6_final.odb SPEF=$(TOP_PNR)/mtb_$*.spef CORNER=$* \
	  RESULTS_DIR=$(HANDOFF_WORK)/mtb VIEWS_DIR=$(HANDOFF_WORK)/mtb $(PNR) -no_init -exit flow/top/timing_model.tcl \
	  > $(HANDOFF_WORK)/mtb/mtb_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/mtb/mtb_$*.log; exit 1; }
	$(PYTHON) scripts/port_loads.py ports $(HANDOFF_WORK)/mtb/mtb_$*.lib --out $(PORT_LOADS)/ports.txt
	$(port_loads_env) LIB_FILES="$(call corner_libs,$*) $(TILE_PNR)/mtb_tile_$*.lib" SPEFS=". $(TOP_PNR)/mtb_$*.spef" \
	  REPORT=$(PORT_LOADS)/block.txt $(TIMING_TOOL) scripts/port_loads.tcl > $(PORT_LOADS)/block.log 2>&1 \
	  || { tail -5 $(PORT_LOADS)/block.log; exit 1; }
	$(port_loads_env) LIB_FILES="$(call corner_libs,$*)" SPEFS= MODEL=$(HANDOFF_WORK)/mtb/mtb_$*.lib \
	  REPORT=$(PORT_LOADS)/model.txt $(TIMING_TOOL) scripts/port_loads.tcl > $(PORT_LOADS)/model.log 2>&1 \
	  || { tail -5 $(PORT_LOADS)/model.log; exit 1; }
	$(PYTHON) scripts/port_loads.py apply $(HANDOFF_WORK)/mtb/mtb_$*.lib --ports $(PORT_LOADS)/ports.txt \
	  --block $(PORT_LOADS)/block.txt --model-report $(PORT_LOADS)/model.txt --out $(PORT_LOADS)/mtb_$*.lib \
	  --report $(PORT_LOADS)/port_loads.txt
	cp $(PORT_LOADS)/mtb_$*.lib $@

# constraints of each mode
# Each mode's constraints are written resolved from the final database and its SS parasitics, then read back in a
# session of their own, which must give the same worst and total slack.
define handoff_sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)/$(1)
	$(handoff_env) BLOCK_LEFS="$(2)" BLOCK_LIBS="$(3)" FINAL_DB=$(4)/6_final.odb SPEF=$(4)/$(1)_ss.spef SDC=$(5) \
	  MODE=$* SDC_OUT=$(HANDOFF_WORK)/$(1)/$(1)_$*.sdc RESULTS_DIR=$(HANDOFF_WORK)/$(1) $(PNR) -no_init -exit \
	  flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc.log; exit 1; }
	$(handoff_env) BLOCK_LEFS="$(2)" BLOCK_LIBS="$(3)" FINAL_DB=$(4)/6_final.odb SPEF=$(4)/$(1)_ss.spef \
	  SDC=$(HANDOFF_WORK)/$(1)/$(1)_$*.sdc MODE=$* RESULTS_DIR=$(HANDOFF_WORK)/$(1) $(PNR) -no_init -exit \
	  flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc_back.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc_back.log; exit 1; }
	@grep '^slack' $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc.log > $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc.slack \
	  && grep '^slack' $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc_back.log > $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc_back.slack \
	  && cmp $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc.slack $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc_back.slack \
	  || { echo "$(1) $*: the written constraints do not time as the source does"; \
	    cat $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc.slack $(HANDOFF_WORK)/$(1)/$(1)_$*_sdc_back.slack; exit 1; }
	cp $(HANDOFF_WORK)/$(1)/$(1)_$*.sdc $@
endef

$(HANDOFF_WORK)/mtb_tile/sdc.sha: $(TILE_PNR)/6_final.odb FORCE
	@mkdir -p $(@D)
	@$(call stamp_update,sha256sum $(TILE_PNR)/6_final.sha $(TILE_SDC) /opt/signoff/sdc.tcl $(TILE_SCRIPTS) \
	  flow/handoff_sdc.tcl; $(PNR) -version)

$(HANDOFF_WORK)/mtb/sdc.sha: $(TOP_PNR)/6_final.odb $(TILE_VIEWS) FORCE
	@mkdir -p $(@D)
	@$(call stamp_update,sha256sum $(TOP_PNR)/6_final.sha $(TILE_VIEWS) $(TOP_SDC) /opt/signoff/sdc.tcl \
	  $(TOP_SCRIPTS) flow/handoff_sdc.tcl; $(PNR) -version)

$(TILE_HANDOFF)/mtb_tile_%.sdc: $(HANDOFF_WORK)/mtb_tile/sdc.sha
	$(call handoff_sdc,mtb_tile,,,$(TILE_PNR),$(TILE_SDC))

$(TOP_HANDOFF)/mtb_%.sdc: $(HANDOFF_WORK)/mtb/sdc.sha
	$(call handoff_sdc,mtb,$(TILE_LEF),$(TILE_LIB),$(TOP_PNR),$(TOP_SDC))

# walker loop
# Flat timing of the handed-off netlists and parasitics, one session a corner. Both corners run before the target
# fails, and the report reaches the hand-off only when every instance at both corners is positive.
LOOP_WORK := $(HANDOFF_WORK)/loop
loop_env = LIB_FILES="$(1)" SRAM_LIB=$(SRAM_LIB_FILE) TOP_NETLIST=$(TOP_HANDOFF)/mtb.v \
	TILE_NETLIST=$(TILE_HANDOFF)/mtb_tile.v TOP_SPEF=$(TOP_HANDOFF)/mtb_$(2).spef \
	TILE_SPEF=$(TILE_HANDOFF)/mtb_tile_$(2).spef SDC=$(TOP_SDC) CORNER=$(2) TILE_COUNT=$(TILE_COUNT) \
	THREADS=$(HANDOFF_THREADS) REPORT=$(LOOP_WORK)/loop_$(2).txt

$(LOOP_WORK)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(call stamp_update,sha256sum scripts/loop_report.tcl scripts/verdict.tcl $(TOP_SDC) /opt/signoff/sdc.tcl rtl/mtb.sv; \
	  echo $(SS_LIB_FILES) $(FF_LIB_FILES) $(SRAM_LIB_FILE); $(PNR) -version)

$(TOP_HANDOFF)/mtb_walker_loop.rpt: $(LOOP_WORK)/inputs.sha $(TOP_HANDOFF)/mtb.v $(TILE_HANDOFF)/mtb_tile.v \
		$(foreach corner,$(LOOP_CORNERS),$(TOP_HANDOFF)/mtb_$(corner).spef $(TILE_HANDOFF)/mtb_tile_$(corner).spef)
	@rc=0; \
	$(call loop_env,$(SS_LIB_FILES),ss) $(TIMING_TOOL) scripts/loop_report.tcl > $(LOOP_WORK)/ss.log 2>&1 || rc=1; \
	tail -1 $(LOOP_WORK)/ss.log; \
	$(call loop_env,$(FF_LIB_FILES),ff) $(TIMING_TOOL) scripts/loop_report.tcl > $(LOOP_WORK)/ff.log 2>&1 || rc=1; \
	tail -1 $(LOOP_WORK)/ff.log; \
	if [ $$rc = 0 ]; then cat $(foreach corner,$(LOOP_CORNERS),$(LOOP_WORK)/loop_$(corner).txt) > $@; fi; exit $$rc

# models against flat timing
# A few port paths of each level are timed at SS and FF through its own Liberty model in a wrapper and through the
# flat netlists with their parasitics, with the same clocks, derates, drivers and loads. The model's report sets its
# setup and hold slack beside the flat ones. These figures are for the integration notes and judge nothing.
COMPARE_WORK := $(HANDOFF_WORK)/compare
COMPARE_CORNERS := ss ff
TILE_COMPARE_PORTS := tin_data[0] tin_valid tout_credit tout_valid tout_data[0] tin_credit cfg_idle
TOP_COMPARE_PORTS := tri0_data[0] tri0_valid stamp0_credit tex_in_data[0] tri0_ready stamp0_valid stamp0_data[0] \
	ovs_valid tex_out_data[0]
compare_libs = $(if $(filter ss,$(1)),$(SS_LIB_FILES),$(FF_LIB_FILES)) $(SRAM_LIB_FILE)

.PHONY: liberty-compare liberty-compare-tile
.SECONDARY: $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_WORK)/mtb_tile_flat_$(corner).txt \
	$(COMPARE_WORK)/mtb_flat_$(corner).txt)

liberty-compare: liberty-compare-tile $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_WORK)/mtb_model_$(corner).txt)
liberty-compare-tile: $(foreach corner,$(COMPARE_CORNERS),$(COMPARE_WORK)/mtb_tile_model_$(corner).txt)

define port_paths
	@mkdir -p $(@D)
	DESIGN=$(1) LIB_FILES="$(call compare_libs,$*)" NETLISTS="$(2)" SPEFS="$(3)" PORTS="$(4)" CORNER=$* $(5) \
	  THREADS=$(HANDOFF_THREADS) REPORT=$(basename $@).part $(TIMING_TOOL) scripts/port_paths.tcl \
	  > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	mv $(basename $@).part $@
	tail -1 $@
endef

$(COMPARE_WORK)/mtb_tile_flat_%.txt: $(TILE_HANDOFF)/mtb_tile.v $(TILE_HANDOFF)/mtb_tile_%.spef scripts/port_paths.tcl \
		scripts/port_setup.tcl scripts/verdict.tcl
	$(call port_paths,mtb_tile,$(TILE_HANDOFF)/mtb_tile.v,. $(TILE_HANDOFF)/mtb_tile_$*.spef,$(TILE_COMPARE_PORTS))

$(COMPARE_WORK)/mtb_tile_model_%.txt: $(COMPARE_WORK)/mtb_tile_flat_%.txt $(TILE_HANDOFF)/mtb_tile_%.lib
	$(call port_paths,mtb_tile,$(TILE_HANDOFF)/mtb_tile.v,,$(TILE_COMPARE_PORTS),\
	  MODEL=$(TILE_HANDOFF)/mtb_tile_$*.lib FLAT_REPORT=$<)

$(COMPARE_WORK)/mtb_flat_%.txt: $(TOP_HANDOFF)/mtb.v $(TOP_HANDOFF)/mtb_%.spef $(TILE_HANDOFF)/mtb_tile.v \
		$(TILE_HANDOFF)/mtb_tile_%.spef scripts/port_paths.tcl scripts/port_setup.tcl scripts/verdict.tcl
	$(call port_paths,mtb,$(TILE_HANDOFF)/mtb_tile.v $(TOP_HANDOFF)/mtb.v,\
	  . $(TOP_HANDOFF)/mtb_$*.spef g_tile* $(TILE_HANDOFF)/mtb_tile_$*.spef,$(TOP_COMPARE_PORTS))

$(COMPARE_WORK)/mtb_model_%.txt: $(COMPARE_WORK)/mtb_flat_%.txt $(TOP_HANDOFF)/mtb_%.lib
	$(call port_paths,mtb,$(TOP_HANDOFF)/mtb.v,,$(TOP_COMPARE_PORTS),MODEL=$(TOP_HANDOFF)/mtb_$*.lib FLAT_REPORT=$<)

# bad inputs
# Each case passes only when the step fails on its bad input: the manifest with a view missing, constraints that
# time differently after writing (a case analysis line dropped), and the walker loop with gclk at 400 ps.
FAULT_WORK := $(HANDOFF_WORK)/faults

handoff-faults: $(TILE_HANDOFF_VIEWS) $(TOP_HANDOFF)/mtb.v $(TOP_HANDOFF)/mtb_ss.spef
	@rm -rf $(FAULT_WORK) && mkdir -p $(FAULT_WORK)/views/mtb_tile
	cp $(filter-out %.gds %.spef,$(TILE_HANDOFF_VIEWS)) $(FAULT_WORK)/views/mtb_tile/
	@if $(PYTHON) scripts/manifest.py --root $(FAULT_WORK)/views --out $(FAULT_WORK)/views/MANIFEST.txt \
	  $(addprefix $(FAULT_WORK)/views/mtb_tile/,$(notdir $(filter-out %.gds %.spef,$(TILE_HANDOFF_VIEWS))) \
	  mtb_tile.gds) > $(FAULT_WORK)/manifest.log 2>&1; \
	  then echo "manifest: passed without mtb_tile.gds"; exit 1; fi
	@grep -q "missing .*mtb_tile.gds" $(FAULT_WORK)/manifest.log \
	  || { echo "manifest: failed for another reason"; cat $(FAULT_WORK)/manifest.log; exit 1; }
	@echo "manifest: stopped: $$(grep -m1 '^FAIL item' $(FAULT_WORK)/manifest.log)"
	grep -v 'set_case_analysis 0 \[get_ports {scan_en}\]' $(TILE_HANDOFF)/mtb_tile_func.sdc > $(FAULT_WORK)/mtb_tile_func.sdc
	$(handoff_env) BLOCK_LEFS= BLOCK_LIBS= FINAL_DB=$(TILE_PNR)/6_final.odb SPEF=$(TILE_PNR)/mtb_tile_ss.spef \
	  SDC=$(FAULT_WORK)/mtb_tile_func.sdc MODE=func RESULTS_DIR=$(FAULT_WORK) $(PNR) -no_init -exit \
	  flow/handoff_sdc.tcl > $(FAULT_WORK)/sdc_back.log 2>&1 || { tail -20 $(FAULT_WORK)/sdc_back.log; exit 1; }
	@if cmp -s <(grep '^slack' $(FAULT_WORK)/sdc_back.log) <(grep '^slack' $(HANDOFF_WORK)/mtb_tile/mtb_tile_func_sdc.log); \
	  then echo "constraints: the bad file timed as the source did"; exit 1; fi
	@echo "constraints: stopped: $$(grep '^slack' $(FAULT_WORK)/sdc_back.log) against \
	  $$(grep '^slack' $(HANDOFF_WORK)/mtb_tile/mtb_tile_func_sdc.log)"
	sed 's/? 10000 : 889}/? 10000 : 400}/' $(TOP_SDC) > $(FAULT_WORK)/mtb.sdc
	@grep -q '? 10000 : 400}' $(FAULT_WORK)/mtb.sdc || { echo "walker loop: the gclk period was not found"; exit 1; }
	@if $(call loop_env,$(SS_LIB_FILES),ss) SDC=$(FAULT_WORK)/mtb.sdc REPORT=$(FAULT_WORK)/loop_ss.txt \
	  $(TIMING_TOOL) scripts/loop_report.tcl > $(FAULT_WORK)/loop.log 2>&1; \
	  then echo "walker loop: passed at 400 ps"; exit 1; fi
	@grep -q "^FAIL walker loop ss: .*has slack -" $(FAULT_WORK)/loop.log \
	  || { echo "walker loop: failed for another reason"; tail -5 $(FAULT_WORK)/loop.log; exit 1; }
	@echo "walker loop: stopped: $$(tail -1 $(FAULT_WORK)/loop.log | cut -c1-160)"
