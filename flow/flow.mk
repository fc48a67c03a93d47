# included from the project's Makefile after tools/tools.mk; paths count from the project's root

THREADS ?= 8
PNR_DIR ?= build/pnr
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

TILE_PNR := $(PNR_DIR)/mtb_tile
TOP_PNR := $(PNR_DIR)/mtb
TILE_LEF := $(TILE_PNR)/mtb_tile.lef
TILE_LIB := $(TILE_PNR)/mtb_tile_ss.lib

.PHONY: pnr-tile pnr-top tile-floorplan tile-grid tile-scan tile-place tile-abstract tile-faults \
	top-floorplan top-grid top-place tile-picture top-picture

pnr-tile: tile-views
pnr-top: top-gds

tile-floorplan: $(TILE_PNR)/1_floorplan.odb
tile-grid: $(TILE_PNR)/2_grid.odb
tile-scan: $(TILE_PNR)/3_scan.odb
tile-place: $(TILE_PNR)/4_place.odb
tile-abstract: $(TILE_VIEWS)
top-floorplan: $(TOP_PNR)/1_floorplan.odb
top-grid: $(TOP_PNR)/2_grid.odb

# one stage: the script of flow/LEVEL/STAGE.tcl in a session of its own, with its log beside its results
pnr_env = PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(SS_LIB_FILES)" SRAM_LEF=$(SRAM_LEF_FILE) \
	SRAM_LIB=$(SRAM_LIB_FILE) FLOW_DIR=flow THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS)

define pnr_stage
	@mkdir -p $(@D)
	$(pnr_env) $(2) RESULTS_DIR=$(@D) $(PNR) -no_init -exit flow/$(1).tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
endef

# tile
# Each stage has a content stamp beside its database: a hash of the stamp of the stage before it, its own scripts
# and what else it reads. The checkout is laid anew each session, so dates say nothing, and a stage reruns only
# when its stamp's content changes.
TILE_SCRIPTS := flow/common.tcl flow/scan.tcl flow/spares.tcl flow/tile/settings.tcl $(PNR_HOOKS)
TILE_VIEWS := $(TILE_PNR)/mtb_tile.lef $(foreach corner,ss tt ff,$(TILE_PNR)/mtb_tile_$(corner).lib)
TILE_GDS := $(TILE_PNR)/6_final.gds
tile_inputs = NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) FAST_LIB_FILES="$(FF_LIB_FILES)" \
	TYPICAL_LIB_FILES="$(TT_LIB_FILES)"
tile_stamp = @$(call stamp_update,sha256sum $(1); $(PNR) -version)

.PHONY: tile-cts tile-global-route tile-route tile-final tile-gds tile-views

tile-cts: $(TILE_PNR)/5_cts.odb
tile-global-route: $(TILE_PNR)/6_1_grt.odb
tile-route: $(TILE_PNR)/6_2_route.odb
tile-final: $(TILE_PNR)/6_final.odb
tile-gds: $(TILE_GDS)
tile-views: $(TILE_VIEWS) $(TILE_GDS)

$(TILE_PNR)/1_floorplan.sha: $(TILE_NETLIST) FORCE
	@mkdir -p $(@D)
	$(call tile_stamp,$(TILE_NETLIST) $(TILE_SDC) /opt/signoff/sdc.tcl $(TILE_SCRIPTS) flow/tracks.tcl \
	  flow/tile/floorplan.tcl $(SS_LIB_FILES) $(FF_LIB_FILES) $(PLATFORM_DIR)/lef/*.lef)

$(TILE_PNR)/2_grid.sha: $(TILE_PNR)/1_floorplan.odb FORCE
	$(call tile_stamp,$(TILE_PNR)/1_floorplan.sha $(TILE_SCRIPTS) flow/tile/grid.tcl)

$(TILE_PNR)/3_scan.sha: $(TILE_PNR)/2_grid.odb FORCE
	$(call tile_stamp,$(TILE_PNR)/2_grid.sha $(TILE_SCRIPTS) flow/tile/scan.tcl)

$(TILE_PNR)/4_place.sha: $(TILE_PNR)/3_scan.odb FORCE
	$(call tile_stamp,$(TILE_PNR)/3_scan.sha $(TILE_SCRIPTS) flow/tile/place.tcl)

$(TILE_PNR)/5_cts.sha: $(TILE_PNR)/4_place.odb FORCE
	$(call tile_stamp,$(TILE_PNR)/4_place.sha $(TILE_SCRIPTS) flow/tile/cts.tcl)

$(TILE_PNR)/6_1_grt.sha: $(TILE_PNR)/5_cts.odb FORCE
	$(call tile_stamp,$(TILE_PNR)/5_cts.sha $(TILE_SCRIPTS) flow/tile/global_route.tcl)

$(TILE_PNR)/6_2_route.sha: $(TILE_PNR)/6_1_grt.odb FORCE
	$(call tile_stamp,$(TILE_PNR)/6_1_grt.sha $(TILE_SCRIPTS) flow/tile/route.tcl)

$(TILE_PNR)/6_final.sha: $(TILE_PNR)/6_2_route.odb FORCE
	$(call tile_stamp,$(TILE_PNR)/6_2_route.sha $(TILE_SCRIPTS) flow/tile/final.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules $(TT_LIB_FILES))

$(TILE_PNR)/1_floorplan.odb: $(TILE_PNR)/1_floorplan.sha
	$(call pnr_stage,tile/floorplan,$(tile_inputs))

$(TILE_PNR)/2_grid.odb: $(TILE_PNR)/2_grid.sha
	$(call pnr_stage,tile/grid,$(tile_inputs))

$(TILE_PNR)/3_scan.odb: $(TILE_PNR)/3_scan.sha
	$(call pnr_stage,tile/scan,$(tile_inputs))

$(TILE_PNR)/4_place.odb: $(TILE_PNR)/4_place.sha
	$(call pnr_stage,tile/place,$(tile_inputs))

$(TILE_PNR)/5_cts.odb: $(TILE_PNR)/5_cts.sha
	$(call pnr_stage,tile/cts,$(tile_inputs))

$(TILE_PNR)/6_1_grt.odb: $(TILE_PNR)/6_1_grt.sha
	$(call pnr_stage,tile/global_route,$(tile_inputs))

$(TILE_PNR)/6_2_route.odb: $(TILE_PNR)/6_2_route.sha
	$(call pnr_stage,tile/route,$(tile_inputs))

# the final database with the netlist and one SPEF for each corner
$(TILE_PNR)/6_final.odb: $(TILE_PNR)/6_final.sha
	$(call pnr_stage,tile/final,$(tile_inputs))

# GDS
# KLayout streams the final DEF and merges the kit's cell layouts into it.
KLAYOUT ?= klayout
ASAP7_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE_PNR)/6_final_gds.sha: $(TILE_PNR)/6_final.odb FORCE
	@$(call stamp_update,sha256sum $(TILE_PNR)/6_final.sha flow/gds.py $(ASAP7_CELL_GDS) \
	  $(PLATFORM_DIR)/lef/*.lef; $(KLAYOUT) -v)

$(TILE_GDS): $(TILE_PNR)/6_final_gds.sha
	DEF=$(TILE_PNR)/6_final.def GDS=$@ TOP=mtb_tile CELL_GDS="$(ASAP7_CELL_GDS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(KLAYOUT) -zz -r flow/gds.py > $(TILE_PNR)/6_final_gds.log 2>&1 || { tail -20 $(TILE_PNR)/6_final_gds.log; exit 1; }

# views for the top: the routed tile's abstract, and a timing model for each corner, each written in a session
# with that corner alone, since with several loaded every model gets the slow corner's clock to output
$(TILE_PNR)/views.sha: $(TILE_PNR)/6_final.odb FORCE
	$(call tile_stamp,$(TILE_PNR)/6_final.sha $(TILE_SCRIPTS) flow/tile/abstract.tcl flow/tile/timing_model.tcl)

$(TILE_VIEWS) &: $(TILE_PNR)/views.sha
	$(pnr_env) $(tile_inputs) RESULTS_DIR=$(TILE_PNR) $(PNR) -no_init -exit flow/tile/abstract.tcl \
	  > $(TILE_PNR)/mtb_tile_lef.log 2>&1 || { tail -20 $(TILE_PNR)/mtb_tile_lef.log; exit 1; }
	for corner in ss tt ff; do \
	  $(pnr_env) $(tile_inputs) RESULTS_DIR=$(TILE_PNR) CORNER=$$corner $(PNR) -no_init -exit flow/tile/timing_model.tcl \
	    > $(TILE_PNR)/mtb_tile_$$corner.log 2>&1 || { tail -20 $(TILE_PNR)/mtb_tile_$$corner.log; exit 1; }; \
	done

# faults that must stop the tile's flow
# Each case feeds a stage one bad input and passes only if the stage stops with the message of its check.
FAULT_DIR := $(PNR_DIR)/faults

define expect_failure
	@mkdir -p $(strip $(3))
	@if $(pnr_env) $(2) RESULTS_DIR=$(strip $(3)) $(PNR) -no_init -exit flow/$(1).tcl > $(strip $(3))/run.log 2>&1; \
	  then echo "$(strip $(3)): the stage passed"; exit 1; fi
	@grep -q "$(4)" $(strip $(3))/run.log \
	  || { echo "$(strip $(3)): the stage stopped for another reason"; tail -5 $(strip $(3))/run.log; exit 1; }
	@echo "$(strip $(3)): stopped: $$(grep -m1 '^ERROR' $(strip $(3))/run.log)"
endef

tile-faults: $(TILE_PNR)/2_grid.odb
	@mkdir -p $(FAULT_DIR)/supply $(FAULT_DIR)/grid
	grep -v set_output_delay $(TILE_SDC) > $(FAULT_DIR)/unconstrained.sdc
	{ cat $(TILE_SDC); echo 'set_false_path -to [get_ports no_such_port]'; } > $(FAULT_DIR)/unmatched.sdc
	sed '/^endmodule/i fakeregfile_128x64 stray_ram (.rclk(gclk), .wclk(gclk));' $(TILE_NETLIST) > $(FAULT_DIR)/macro.v
	sed '/^endmodule/i wire stray_lo; TIELOx1_ASAP7_75t_R stray_tie (.L(stray_lo));\
	  DFFHQNx1_ASAP7_75t_R stray_flop (.CLK(stray_lo), .D(stray_lo));' $(TILE_NETLIST) > $(FAULT_DIR)/unclocked.v
	$(pnr_env) SOURCE_DB=$(TILE_PNR)/2_grid.odb FAULT=pin RESULTS_DIR=$(FAULT_DIR)/supply $(PNR) -no_init -exit \
	  flow/tile/fault.tcl > $(FAULT_DIR)/supply/fault.log 2>&1
	$(pnr_env) SOURCE_DB=$(TILE_PNR)/2_grid.odb FAULT=vias RESULTS_DIR=$(FAULT_DIR)/grid $(PNR) -no_init -exit \
	  flow/tile/fault.tcl > $(FAULT_DIR)/grid/fault.log 2>&1
	$(call expect_failure,tile/floorplan,NETLIST=$(TILE_NETLIST) SDC=$(FAULT_DIR)/unconstrained.sdc,\
	  $(FAULT_DIR)/unconstrained,check_setup)
	$(call expect_failure,tile/floorplan,NETLIST=$(TILE_NETLIST) SDC=$(FAULT_DIR)/unmatched.sdc,\
	  $(FAULT_DIR)/unmatched,matches nothing)
	$(call expect_failure,tile/floorplan,NETLIST=$(FAULT_DIR)/macro.v SDC=$(TILE_SDC),$(FAULT_DIR)/macro,illegal macros)
	$(call expect_failure,tile/floorplan,NETLIST=$(FAULT_DIR)/unclocked.v SDC=$(TILE_SDC),$(FAULT_DIR)/unclocked,\
	  unclocked register)
	$(call expect_failure,tile/scan,$(tile_inputs),$(FAULT_DIR)/supply,supply pins not on their supply net)
	$(call expect_failure,tile/scan,$(tile_inputs),$(FAULT_DIR)/grid,power grid of VDD)

# top
# Stages rerun on content, as the tile's do. The tile's abstract and slow model enter at the floorplan, its fast
# and typical models where those corners are first read, and its GDS at the merge.
# the open timer that sign-off runs, for the ECO's lists
SIGNOFF_TIMER ?= openroad
TOP_SCRIPTS := flow/common.tcl flow/scan.tcl flow/spares.tcl flow/top/settings.tcl flow/top/pins.tcl $(PNR_HOOKS)
TILE_FAST_LIB := $(TILE_PNR)/mtb_tile_ff.lib
TILE_TYPICAL_LIB := $(TILE_PNR)/mtb_tile_tt.lib
TOP_GDS := $(TOP_PNR)/6_final.gds
top_inputs = NETLIST=$(TOP_NETLIST) SDC=$(TOP_SDC) TILE_LEF=$(TILE_LEF) TILE_LIB=$(TILE_LIB) \
	TILE_FAST_LIB=$(TILE_FAST_LIB) TILE_TYPICAL_LIB=$(TILE_TYPICAL_LIB) FAST_LIB_FILES="$(FF_LIB_FILES)" \
	TYPICAL_LIB_FILES="$(TT_LIB_FILES)"
top_stamp = @$(call stamp_update,sha256sum $(1); $(PNR) -version)

.PHONY: top-scan top-cts top-global-route top-route top-eco top-final top-gds detour-list

top-scan: $(TOP_PNR)/3_scan.odb
top-place: $(TOP_PNR)/4_place.odb
top-cts: $(TOP_PNR)/5_cts.odb
top-global-route: $(TOP_PNR)/6_1_grt.odb
top-route: $(TOP_PNR)/6_2_route.odb
top-eco: $(TOP_PNR)/6_3_eco.odb
top-final: $(TOP_PNR)/6_final.odb
top-gds: $(TOP_GDS)

$(TOP_PNR)/1_floorplan.sha: $(TOP_NETLIST) $(TILE_VIEWS) FORCE
	@mkdir -p $(@D)
	$(call top_stamp,$(TOP_NETLIST) $(TOP_SDC) /opt/signoff/sdc.tcl $(TOP_SCRIPTS) flow/tracks.tcl \
	  flow/top/floorplan.tcl $(TILE_LEF) $(TILE_LIB) $(SRAM_LEF_FILE) $(SRAM_LIB_FILE) $(SS_LIB_FILES) \
	  $(PLATFORM_DIR)/lef/*.lef)

$(TOP_PNR)/2_grid.sha: $(TOP_PNR)/1_floorplan.odb FORCE
	$(call top_stamp,$(TOP_PNR)/1_floorplan.sha $(TOP_SCRIPTS) flow/top/grid.tcl)

$(TOP_PNR)/3_scan.sha: $(TOP_PNR)/2_grid.odb FORCE
	$(call top_stamp,$(TOP_PNR)/2_grid.sha $(TOP_SCRIPTS) flow/top/scan.tcl)

$(TOP_PNR)/4_place.sha: $(TOP_PNR)/3_scan.odb FORCE
	$(call top_stamp,$(TOP_PNR)/3_scan.sha $(TOP_SCRIPTS) flow/top/place.tcl flow/top/detours_b18.txt)

$(TOP_PNR)/5_cts.sha: $(TOP_PNR)/4_place.odb FORCE
	$(call top_stamp,$(TOP_PNR)/4_place.sha $(TOP_SCRIPTS) flow/top/clock.tcl flow/top/cts.tcl $(FF_LIB_FILES) \
	  $(TILE_FAST_LIB))

$(TOP_PNR)/6_1_grt.sha: $(TOP_PNR)/5_cts.odb FORCE
	$(call top_stamp,$(TOP_PNR)/5_cts.sha $(TOP_SCRIPTS) flow/top/global_route.tcl)

$(TOP_PNR)/6_2_route.sha: $(TOP_PNR)/6_1_grt.odb FORCE
	$(call top_stamp,$(TOP_PNR)/6_1_grt.sha $(TOP_SCRIPTS) flow/top/route.tcl)

$(TOP_PNR)/6_3_eco.sha: $(TOP_PNR)/6_2_route.odb FORCE
	$(call top_stamp,$(TOP_PNR)/6_2_route.sha $(TOP_SCRIPTS) flow/top/extract.tcl flow/top/hold_list.tcl flow/top/eco.tcl)

$(TOP_PNR)/6_final.sha: $(TOP_PNR)/6_3_eco.odb FORCE
	$(call top_stamp,$(TOP_PNR)/6_3_eco.sha $(TOP_SCRIPTS) flow/top/final.tcl \
	  $(PLATFORM_DIR)/rcx_patterns.rules $(TT_LIB_FILES) $(TILE_TYPICAL_LIB))

$(TOP_PNR)/1_floorplan.odb: $(TOP_PNR)/1_floorplan.sha
	$(call pnr_stage,top/floorplan,$(top_inputs))

$(TOP_PNR)/2_grid.odb: $(TOP_PNR)/2_grid.sha
	$(call pnr_stage,top/grid,$(top_inputs))

$(TOP_PNR)/3_scan.odb: $(TOP_PNR)/3_scan.sha
	$(call pnr_stage,top/scan,$(top_inputs))

$(TOP_PNR)/4_place.odb: $(TOP_PNR)/4_place.sha
	$(call pnr_stage,top/place,$(top_inputs))

$(TOP_PNR)/5_cts.odb: $(TOP_PNR)/5_cts.sha
	$(call pnr_stage,top/cts,$(top_inputs))

$(TOP_PNR)/6_1_grt.odb: $(TOP_PNR)/6_1_grt.sha
	$(call pnr_stage,top/global_route,$(top_inputs))

$(TOP_PNR)/6_2_route.odb: $(TOP_PNR)/6_2_route.sha
	$(call pnr_stage,top/route,$(top_inputs))

# The routed top's parasitics, its hold and slew misses at each corner in a session of its own in sign-off's timer,
# then the ECO with both corners.
$(TOP_PNR)/6_3_eco.odb: $(TOP_PNR)/6_3_eco.sha
	$(pnr_env) $(top_inputs) RESULTS_DIR=$(@D) $(PNR) -no_init -exit flow/top/extract.tcl > $(@D)/6_2_route_spef.log 2>&1 \
	  || { tail -20 $(@D)/6_2_route_spef.log; exit 1; }
	for corner in ss ff; do \
	  $(pnr_env) $(top_inputs) RESULTS_DIR=$(@D) CORNER=$$corner $(SIGNOFF_TIMER) -no_init -exit flow/top/hold_list.tcl \
	    > $(@D)/6_3_hold_$$corner.log 2>&1 || { tail -20 $(@D)/6_3_hold_$$corner.log; exit 1; }; \
	done
	$(call pnr_stage,top/eco,$(top_inputs))

$(TOP_PNR)/6_final.odb: $(TOP_PNR)/6_final.sha
	$(call pnr_stage,top/final,$(top_inputs))

# nets of a routed top that came out longer than their pins' spanning tree, which placement repairs for slew;
# flow/top/detours_b18.txt was written so from the routed top of run B18
DETOUR_DB ?= $(TOP_PNR)/6_2_route.odb
DETOUR_SOURCE ?= $(DETOUR_DB)
detour-list:
	ROUTED_DB=$(DETOUR_DB) SOURCE="$(DETOUR_SOURCE)" MIN_RATIO=1.3 MIN_LENGTH=50 OUT=$(TOP_PNR)/detours.txt \
	  $(PNR) -no_init -exit flow/top/detours.tcl

# map of the global routes' use, from the segments that the stage writes
$(TOP_PNR)/6_1_grt_congestion.png: $(TOP_PNR)/6_1_grt.odb flow/top/congestion.py
	$(PYTHON) flow/top/congestion.py $(TOP_PNR)/6_1_grt.segments $(TOP_PNR)/6_1_grt.def $(TILE_LEF) $@ \
	  $(TOP_PNR)/6_1_grt_congestion.txt

# wires across vertical cuts through the spine, by the units at their ends, from the same segments
$(TOP_PNR)/6_1_grt_cuts.txt: $(TOP_PNR)/6_1_grt.odb flow/top/cut_table.py
	$(PYTHON) flow/top/cut_table.py $(TOP_PNR)/6_1_grt.segments $(TOP_PNR)/6_1_grt.def \
	  $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) $(SRAM_LEF_FILE) $(TILE_LEF) -- $@ > /dev/null

# GDS of the top with the tiles' own layout merged in
$(TOP_PNR)/6_final_gds.sha: $(TOP_PNR)/6_final.odb $(TILE_GDS) FORCE
	@$(call stamp_update,sha256sum $(TOP_PNR)/6_final.sha flow/top/gds.py $(TILE_GDS) $(ASAP7_CELL_GDS) \
	  $(PLATFORM_DIR)/lef/*.lef $(TILE_LEF) $(SRAM_LEF_FILE); $(KLAYOUT) -v)

$(TOP_GDS): $(TOP_PNR)/6_final_gds.sha
	DEF=$(TOP_PNR)/6_final.def GDS=$@ TOP=mtb CELL_GDS="$(ASAP7_CELL_GDS)" BLOCK_GDS=$(TILE_GDS) \
	  BLOCK_LEFS="$(TILE_LEF) $(SRAM_LEF_FILE)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(KLAYOUT) -zz -r flow/top/gds.py > $(TOP_PNR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(TOP_PNR)/6_final_gds.log; exit 1; }

# pictures
# openroad draws the DEF that each stage writes beside its database, since the router's sessions draw nothing.
PICTURE_TOOL ?= openroad

%.def: %.odb ;

%.png: %.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=$(PICTURE_RESOLUTION) \
	  EXTRA_LEFS="$(PICTURE_LEFS)" $(PICTURE_TOOL) -no_init -exit flow/picture.tcl > $(basename $@)_png.log 2>&1 \
	  || { tail -20 $(basename $@)_png.log; exit 1; }

$(TILE_PNR)/%.png: PICTURE_RESOLUTION = 0.08
$(TILE_PNR)/%.png: PICTURE_LEFS =
$(TOP_PNR)/%.png: PICTURE_RESOLUTION = 0.25
$(TOP_PNR)/%.png: PICTURE_LEFS = $(TILE_LEF) $(SRAM_LEF_FILE)

# map of the tile's global routes, for judging congestion before detailed routing
$(TILE_PNR)/6_1_grt_congestion.png: $(TILE_PNR)/6_1_grt.odb flow/tile/segments.tcl flow/tile/congestion.py
	$(pnr_env) RESULTS_DIR=$(TILE_PNR) $(PNR) -no_init -exit flow/tile/segments.tcl > $(TILE_PNR)/6_1_grt_segments.log 2>&1 \
	  || { tail -20 $(TILE_PNR)/6_1_grt_segments.log; exit 1; }
	$(PYTHON) flow/tile/congestion.py $(TILE_PNR)/6_1_grt.segments $(TILE_PNR)/6_1_grt.def $@ \
	  $(TILE_PNR)/6_1_grt_congestion.txt

tile-picture: $(TILE_PNR)/4_place.png $(TILE_PNR)/5_cts.png $(TILE_PNR)/6_1_grt_congestion.png $(TILE_PNR)/6_final.png
top-picture: $(TOP_PNR)/4_place.png $(TOP_PNR)/5_cts.png $(TOP_PNR)/6_1_grt_congestion.png $(TOP_PNR)/6_final.png
