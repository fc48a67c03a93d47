# included from the project's Makefile after tools/tools.mk and flow/flow.mk; paths count from the project's root

CHECKS_DIR ?= build/checks
PYTHON ?= python3

# The simulator command for the four-state run, with {files} for an option file and {top}, and the timer that
# runs flat_timing.tcl, both set in tools/tools.mk.
FOUR_STATE_SIM ?=
TIMING_TOOL ?= sta -no_init -exit

# inputs
# Each check takes the final database of a level once it exists and the latest stage before it until then, so
# that it runs on what the layout has reached. floorplan-check always reads the placed stage.
latest_stage = $(or $(lastword $(wildcard $(addprefix $(1)/,$(2)))),$(1)/$(lastword $(2)))
TILE_CHECK_DEF ?= $(call latest_stage,$(TILE_PNR),4_place.def 5_cts.def 6_1_grt.def 6_2_route.def 6_final.def)
TOP_CHECK_DEF ?= $(call latest_stage,$(TOP_PNR),4_place.def 5_cts.def 6_1_grt.def 6_2_route.def 6_final.def)
TILE_FINAL_NETLIST ?= $(TILE_PNR)/mtb_tile.v
TOP_FINAL_NETLIST ?= $(TOP_PNR)/mtb.v
TILE_SPEF_PREFIX ?= $(TILE_PNR)/mtb_tile
TOP_SPEF_PREFIX ?= $(TOP_PNR)/mtb
FLAT_CORNERS := ss ff

# The scan simulation runs the layout's own final netlist once it exists, and otherwise one written from the DEF.
final_netlist = $(if $(filter %/6_final.def,$(1)),$(wildcard $(2)))
SCAN_TILE_NETLIST = $(call final_netlist,$(TILE_CHECK_DEF),$(TILE_FINAL_NETLIST))
SCAN_TOP_NETLIST = $(call final_netlist,$(TOP_CHECK_DEF),$(TOP_FINAL_NETLIST))
FLAT_REPORTS := $(foreach corner,$(FLAT_CORNERS),$(CHECKS_DIR)/flat_timing/flat_timing_$(corner).txt)

.PHONY: floorplan-check floorplan-check-tile floorplan-check-top scan-sim-tile scan-sim-top four-state block-bench-netlist \
	flat-timing targets-check checks-faults coupling-estimate

floorplan-check: floorplan-check-tile floorplan-check-top

# The placed stages are not prerequisites, so that a check never starts the layout. Run them after tile-place
# and top-place; a missing stage fails the check.
TILE_PLACED_DEF ?= $(TILE_PNR)/4_place.def
TOP_PLACED_DEF ?= $(TOP_PNR)/4_place.def

floorplan-check-tile:
	$(PYTHON) scripts/check_floorplan.py --level tile --def $(TILE_PLACED_DEF) \
	  --scan-report $(TILE_PNR)/scan_chains.txt

floorplan-check-top:
	$(PYTHON) scripts/check_floorplan.py --level top --def $(TOP_PLACED_DEF) --tile-def $(TILE_CHECK_DEF) \
	  --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF_FILE) --scan-report $(TOP_PNR)/scan_chains.txt

scan-sim-tile:
	$(PYTHON) scripts/scan_shift_sim.py --level tile --def $(TILE_CHECK_DEF) --out $(CHECKS_DIR)/scan_tile \
	  $(if $(SCAN_TILE_NETLIST),--netlist $(SCAN_TILE_NETLIST)) --threads $(THREADS)

scan-sim-top:
	$(PYTHON) scripts/scan_shift_sim.py --level top --def $(TOP_CHECK_DEF) --tile-def $(TILE_CHECK_DEF) \
	  --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF_FILE) --out $(CHECKS_DIR)/scan_top \
	  $(if $(SCAN_TOP_NETLIST),--netlist $(SCAN_TOP_NETLIST)) $(if $(SCAN_TILE_NETLIST),--tile-netlist \
	  $(SCAN_TILE_NETLIST)) --threads $(THREADS)

# the block bench on the final netlists of both levels, scan chains included, from random start states
block-bench-netlist:
	$(PYTHON) scripts/block_bench_netlist.py --def $(TOP_CHECK_DEF) --tile-def $(TILE_CHECK_DEF) \
	  --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF_FILE) --out $(CHECKS_DIR)/block_bench \
	  $(if $(BLOCK_BENCH_NETLIST),--netlist $(BLOCK_BENCH_NETLIST),$(if $(SCAN_TOP_NETLIST),--netlist $(SCAN_TOP_NETLIST))) \
	  $(if $(SCAN_TILE_NETLIST),--tile-netlist $(SCAN_TILE_NETLIST)) --threads $(THREADS)

four-state:
	@rc=0; for top in mtb_tile mtb; do \
	  $(PYTHON) scripts/four_state_reset.py --top $$top --out $(CHECKS_DIR)/four_state_$$top \
	    --simulator '$(FOUR_STATE_SIM)' || rc=1; \
	done; exit $$rc

# flat timing, one session a corner; both corners run before the target fails
flat_env = LIB_FILES="$(1)" SRAM_LIB=$(SRAM_LIB_FILE) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	TILE_NETLIST=$(TILE_FINAL_NETLIST) TOP_SPEF=$(TOP_SPEF_PREFIX)_$(2).spef TILE_SPEF=$(TILE_SPEF_PREFIX)_$(2).spef \
	SDC=$(TOP_SDC) CORNER=$(2) REPORT=$(CHECKS_DIR)/flat_timing/flat_timing_$(2).txt

flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing
	@rc=0; \
	$(call flat_env,$(SS_LIB_FILES),ss) $(TIMING_TOOL) scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing/ss.log 2>&1 || rc=1; tail -1 $(CHECKS_DIR)/flat_timing/ss.log; \
	$(call flat_env,$(FF_LIB_FILES),ff) $(TIMING_TOOL) scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat_timing/ff.log 2>&1 || rc=1; tail -1 $(CHECKS_DIR)/flat_timing/ff.log; \
	cat $(FLAT_REPORTS) > $(CHECKS_DIR)/flat_timing/flat_timing.rpt 2>/dev/null; exit $$rc

# coupling of the top's wires over the tiles onto the tiles' paths, an estimate from the kit's extraction rules
COUPLING_DIR := $(CHECKS_DIR)/coupling
COUPLING_PATHS ?= 200
coupling_env = $(call flat_env,$(1),$(2)) OUT_DIR=$(COUPLING_DIR) PATH_COUNT=$(COUPLING_PATHS)

coupling-estimate:
	@mkdir -p $(COUPLING_DIR)
	$(call coupling_env,$(SS_LIB_FILES),ss) $(TIMING_TOOL) scripts/coupling_paths.tcl > $(COUPLING_DIR)/paths_ss.log 2>&1 \
	  || { tail -5 $(COUPLING_DIR)/paths_ss.log; exit 1; }
	$(call coupling_env,$(FF_LIB_FILES),ff) $(TIMING_TOOL) scripts/coupling_paths.tcl > $(COUPLING_DIR)/paths_ff.log 2>&1 \
	  || { tail -5 $(COUPLING_DIR)/paths_ff.log; exit 1; }
	$(PYTHON) scripts/coupling_estimate.py --tile-def $(TILE_PNR)/6_final.def --tile-spef $(TILE_SPEF_PREFIX)_ss.spef \
	  --block-def $(TOP_PNR)/6_final.def --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --rules $(PLATFORM_DIR)/rcx_patterns.rules \
	  --setup-reports $(COUPLING_DIR)/walker_ss_*.rpt --setup-liberty $(SS_LIB_FILES) \
	  --hold-reports $(COUPLING_DIR)/hold_ff_*.rpt --hold-liberty $(FF_LIB_FILES) --output $(COUPLING_DIR)/coupling.txt

targets-check:
	$(PYTHON) scripts/check_targets.py --tile-def $(TILE_CHECK_DEF) --top-def $(TOP_CHECK_DEF) \
	  --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF_FILE) --flat-timing $(FLAT_REPORTS)

# Each case writes a bad input into its own folder under build/checks/faults from the inputs above and passes
# only when its check fails with the expected message. FAULT_CASES picks some of the cases, and all run without it.
FAULT_CASES ?=
checks-faults:
	@echo $(PYTHON) scripts/check_faults.py --out $(CHECKS_DIR)/faults
	@$(call flat_env,$(SS_LIB_FILES),ss) $(PYTHON) scripts/check_faults.py --out $(CHECKS_DIR)/faults \
	  --tile-def $(TILE_CHECK_DEF) --top-def $(TOP_CHECK_DEF) --tile-placed-def $(TILE_PLACED_DEF) \
	  --top-placed-def $(TOP_PLACED_DEF) --tile-lef $(TILE_LEF) --sram-lef $(SRAM_LEF_FILE) --top-sdc $(TOP_SDC) \
	  --flat-timing $(FLAT_REPORTS) --four-state-sim '$(FOUR_STATE_SIM)' --timing-tool '$(TIMING_TOOL)' \
	  --threads $(THREADS) $(FAULT_CASES)

# spare cells of each level: clusters, ties and the largest distance to each kind against the plan's reach (20 um
# over the tile's core, 30 um over the spine), with the units that a metal fix would reach from them
SPARE_REACH_TILE := 20
SPARE_REACH_TOP := 30
synth_cells = $$(awk 'NR == 2 { print $$2 }' $(SYNTH_DIR)/$(1)/summary.txt)
.PHONY: spare-report
spare-report:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spare_report.py --level mtb_tile --def $(TILE_CHECK_DEF) --reach $(SPARE_REACH_TILE) \
	  --cells $(call synth_cells,mtb_tile) --near ring_node=u_ring_node. walker=u_walker. \
	  "count gate=u_ring_node.u_count_gate" --output $(CHECKS_DIR)/spares_tile.txt
	$(PYTHON) scripts/spare_report.py --level mtb --def $(TOP_CHECK_DEF) --reach $(SPARE_REACH_TOP) --halo 1.08 \
	  --extra-lef $(TILE_LEF) $(SRAM_LEF_FILE) --cells $(call synth_cells,mtb) \
	  --near "bus stage 1=u_tex_stage1." "bus stage 2=u_tex_stage2." \
	  $(foreach k,0 1 2 3,"collector $(k)=g_group[$(k)].u_collector." "oversize assembler $(k)=g_group[$(k)].u_ovs_assembler.") \
	  "ring=u_ring_top." --output $(CHECKS_DIR)/spares_top.txt

# the count gate's enable check (setup and hold at the gate's ENA pin) in both modes at SS and FF, read from the
# tile's sign-off timing; a mode or corner without a line fails
COUNT_GATE_PIN := u_ring_node.u_count_gate.u_icg/ENA
.PHONY: count-gate-report
count-gate-report:
	@mkdir -p $(CHECKS_DIR)
	@{ echo "count gate enable checks from $(SIGNOFF_OUT)/mtb_tile/timing (slack in ns, worst path)"; \
	  status=0; for mode in func shift; do for corner in SS FF; do \
	    file=$(SIGNOFF_OUT)/mtb_tile/timing/$$mode/$$corner/sta.tsv; \
	    lines=$$(awk -F'\t' -v pin=$(COUNT_GATE_PIN) '$$1 == "slack" && $$6 == pin { print $$2, $$3, $$5, "from", $$7 }' $$file 2>/dev/null); \
	    if [ $$(printf '%s\n' "$$lines" | grep -c .) -ne 2 ]; then echo "$$mode $$corner: no setup and hold line in $$file"; status=1; fi; \
	    printf '%s\n' "$$lines" | sed "s/^/$$mode $$corner /"; \
	    if printf '%s\n' "$$lines" | awk '$$3 < 0 { bad = 1 } END { exit !bad }'; then status=1; fi; \
	  done; done; \
	  if [ $$status -eq 0 ]; then echo "PASS count gate: setup and hold met in both modes at SS and FF"; \
	  else echo "FAIL count gate: a line is missing or negative"; fi; exit $$status; } | tee $(CHECKS_DIR)/count_gate.txt; \
	  exit $${PIPESTATUS[0]}

# the tile's power on the workload split by cause, from sign-off's instance power of the layout it judged
POWER_SPLIT_OUT ?= $(SIGNOFF_OUT)/mtb_tile
.PHONY: power-split
power-split:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/power_split.py --run mtb_tile $(POWER_SPLIT_OUT)/power/instances.tsv $(TILE_PNR)/6_final.def \
	  --report $(POWER_SPLIT_OUT)/report.json --out $(CHECKS_DIR)/power_split.txt
