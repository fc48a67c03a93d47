# included from the project's Makefile; paths count from the project's root

THREADS ?= 8

# place and route, which takes OpenROAD scripts
PNR ?= laypnr
# procs over its own commands, which every stage reads
PNR_HOOKS := tools/hooks/pnr.tcl
SYNTH_DIR ?= build/synth
EQUIV_DIR ?= build/equiv

# the kit and flow scripts, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# libraries by corner
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_VTS := RVT LVT SLVT
asap7_libs = $(foreach vt,$(ASAP7_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
SS_LIB_FILES := $(call asap7_libs,SS)
TT_LIB_FILES := $(call asap7_libs,TT)
FF_LIB_FILES := $(call asap7_libs,FF)
SRAM_LIB_FILE := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
SRAM_LEF_FILE := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

# the tile's slow view, once its layout has written one; until then the top times it as a black box
TILE_SLOW_LIB ?=
TOP_MACRO_LIBS = $(SRAM_LIB_FILE) $(TILE_SLOW_LIB)

# sources
RTL_FILES ?= rtl/mtb_pkg.sv $(filter-out rtl/mtb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TILE_SDC ?= constraints/mtb_tile.sdc
TOP_SDC ?= constraints/mtb.sdc

# netlists
TILE_NETLIST := $(SYNTH_DIR)/mtb_tile/synth.v
TOP_NETLIST := $(SYNTH_DIR)/mtb/synth.v
TILE_STAGES := $(SYNTH_DIR)/mtb_tile/stages
TOP_STAGES := $(SYNTH_DIR)/mtb/stages

.PHONY: synth-tile synth-top equiv-tile equiv-top FORCE

FORCE:

synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)
equiv-tile: $(EQUIV_DIR)/mtb_tile/passed
equiv-top: $(EQUIV_DIR)/mtb/passed

# content stamps
# The checkout is laid anew each session, so file dates say nothing. Each stamp holds a hash of what its step reads
# and is rewritten only when that hash changes, and make reruns the step only then. The thread count is left out,
# since it does not change the netlist.
stamp_update = { $(1); } | sha256sum > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/mtb_tile/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(call stamp_update,sha256sum $(RTL_FILES) $(TILE_SDC) tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl $(SS_LIB_FILES); gatesyn --version)

$(SYNTH_DIR)/mtb/inputs.sha: FORCE
	@mkdir -p $(@D)
	@$(call stamp_update,sha256sum $(RTL_FILES) $(TOP_SDC) tools/synth.tcl tools/tools.mk /opt/signoff/sdc.tcl $(SS_LIB_FILES) $(TOP_MACRO_LIBS); gatesyn --version)

# synthesis
# SYNTH_LIBS must hold the cell libraries alone, since the first file read sets the units (ps and fF) and the
# SRAM's view is in ns and pF.
$(TILE_NETLIST): $(SYNTH_DIR)/mtb_tile/inputs.sha
	SYNTH_TOP=mtb_tile SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_LIBS="$(SS_LIB_FILES)" SYNTH_MACRO_LIBS= SYNTH_BLACKBOX= THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

$(TOP_NETLIST): $(SYNTH_DIR)/mtb/inputs.sha
	SYNTH_TOP=mtb SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(SS_LIB_FILES)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_BLACKBOX=mtb_tile THREADS=$(THREADS) \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(@D)/synth.log >> $(@D)/summary.txt
	cat $(@D)/summary.txt

# equivalence
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real folder with the
# reference, the netlist and the stages one folder below. Both clocks are listed and control_rule is off, which
# leaves glitches and crossings to the crossing check. scan_en is held at 0, the functional claim.
empty :=
comma := ,
space := $(empty) $(empty)

define equiv_recipe
	rm -rf $(@D) && mkdir -p $(@D)/ref $(@D)/net
	gatesyn ref --top $(1) $(3) $(addprefix --lib ,$(2)) --threads $(THREADS) \
	  --findings $(@D)/ref/findings.txt -o $(@D)/ref/ref.v $(RTL_FILES) > $(@D)/ref/ref.log 2>&1
	cp $(SYNTH_DIR)/$(1)/synth.v $(@D)/net/synth.v
	cp -r $(SYNTH_DIR)/$(1)/stages $(@D)/stages
	printf '%s\n' \
	  'input_paths:' \
	  '  - [ref/ref.v, ref/ref.v.boxes]' \
	  '  - [net/synth.v, ref/ref.v.boxes]' \
	  'verilog_design1_top: $(1)' \
	  'verilog_design2_top: $(1)' \
	  'liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(2)))]' \
	  'mode: replace' \
	  'golden_x: free' \
	  'coarse_cells: true' \
	  'clock: [gclk, rclk]' \
	  'control_rule: off' \
	  'constants: {scan_en: 0}' \
	  'hints: [stages]' \
	  'threads: $(THREADS)' \
	  'budget_wall_s: 3600' \
	  'report_json: report.json' \
	  'log_file: eqcheck.log' > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1; rc=$$?; tail -5 run.log; exit $$rc
	touch $@
endef

$(EQUIV_DIR)/mtb_tile/passed: $(TILE_NETLIST)
	$(call equiv_recipe,mtb_tile,$(SS_LIB_FILES))

$(EQUIV_DIR)/mtb/passed: $(TOP_NETLIST)
	$(call equiv_recipe,mtb,$(SS_LIB_FILES) $(SRAM_LIB_FILE),--blackbox mtb_tile)

# simulator of the four-state reset check, and the timer of the flat timing check, which reads both levels in
# about a minute and a half a corner where sta took fifteen
FOUR_STATE_SIM = poppy sim -f {files} --top {top} --seed 1
TIMING_TOOL = $(PNR) -no_init -exit

# equivalence of the placed and of the routed tile
# The last netlist of the flow that CI runs, after scan swap and stitching, buffering and repair, and the routed
# netlist with its spare cells, are proved against the RTL in functional mode. The scan outputs, which the RTL ties
# low, leave both sides.
TILE_PLACED_DB ?= build/pnr/mtb_tile/4_place.odb
TILE_ROUTED_DB ?= build/pnr/mtb_tile/6_final.odb
EQUIV_PLACED_DIR := $(EQUIV_DIR)/mtb_tile_placed
EQUIV_ROUTED_DIR := $(EQUIV_DIR)/mtb_tile_routed

.PHONY: equiv-tile-placed equiv-tile-routed
equiv-tile-placed: $(EQUIV_PLACED_DIR)/passed
equiv-tile-routed: $(EQUIV_ROUTED_DIR)/passed

define tile_netlist_equiv
	rm -rf $(@D) && mkdir -p $(@D)/ref $(@D)/net
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIB_FILES="$(SS_LIB_FILES)" SRAM_LEF=$(SRAM_LEF_FILE) \
	  SRAM_LIB=$(SRAM_LIB_FILE) FLOW_DIR=flow THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) RESULTS_DIR=$(@D)/net \
	  SOURCE_DB=$(1) NETLIST_OUT=$(@D)/net/layout_full.v \
	  $(PNR) -no_init -exit flow/write_netlist.tcl > $(@D)/net/write.log 2>&1 || { tail -5 $(@D)/net/write.log; exit 1; }
	$(PYTHON) tools/drop_output_port.py scan_out $(@D)/net/layout_full.v $(@D)/net/layout.v
	gatesyn ref --top mtb_tile $(addprefix --lib ,$(SS_LIB_FILES)) --threads $(THREADS) --remove-port scan_out \
	  --findings $(@D)/ref/findings.txt -o $(@D)/ref/ref.v $(RTL_FILES) > $(@D)/ref/ref.log 2>&1
	cp -r $(TILE_STAGES) $(@D)/stages
	printf '%s\n' \
	  'input_paths:' \
	  '  - [ref/ref.v, ref/ref.v.boxes]' \
	  '  - [net/layout.v, ref/ref.v.boxes]' \
	  'verilog_design1_top: mtb_tile' \
	  'verilog_design2_top: mtb_tile' \
	  'liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIB_FILES)))]' \
	  'mode: replace' \
	  'golden_x: free' \
	  'coarse_cells: true' \
	  'clock: [gclk, rclk]' \
	  'control_rule: off' \
	  'constants: {scan_en: 0, test_mode: 0}' \
	  'hints: [stages]' \
	  'threads: $(THREADS)' \
	  'budget_wall_s: 3600' \
	  'report_json: report.json' \
	  'log_file: eqcheck.log' > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > run.log 2>&1; rc=$$?; tail -5 run.log; exit $$rc
	touch $@
endef

$(EQUIV_PLACED_DIR)/passed: $(TILE_PLACED_DB) $(TILE_NETLIST)
	$(call tile_netlist_equiv,$(TILE_PLACED_DB))

$(EQUIV_ROUTED_DIR)/passed: $(TILE_ROUTED_DB) $(TILE_NETLIST)
	$(call tile_netlist_equiv,$(TILE_ROUTED_DB))

# block bench on the simulator
# Each run must exit 0 and end on BENCH PASS. The faults of signoff/mtb.toml run single tests of it on a patched
# copy, since sign-off's own bench check runs the top-level bench alone.
BLOCK_BENCH_TESTS ?= stamp_credit ovs_credit apply_reset scan
BLOCK_BENCH_DIR := build/block_bench
BLOCK_BENCH_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  rtl/model/fakeregfile_128x64.sv tb/cells/ICGx1_ASAP7_75t_R.sv tests/units/mtb_block_tb.sv

.PHONY: block-bench

block-bench:
	@mkdir -p $(BLOCK_BENCH_DIR)
	@printf '%s\n' $(BLOCK_BENCH_FILES) > $(BLOCK_BENCH_DIR)/files.f
	@rc=0; for test in $(BLOCK_BENCH_TESTS); do \
	  log=$(BLOCK_BENCH_DIR)/$$test.log; \
	  poppy sim -f $(BLOCK_BENCH_DIR)/files.f --top mtb_block_tb --seed 1 --threads 4 \
	    +test=$$test +cases=tests/cases +period_ns=0.889 > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "block bench $$test: BENCH PASS"; \
	  else \
	    echo "block bench $$test: BENCH FAIL (exit $$status): $$(grep -m1 -E 'ERROR|Assertion|BENCH FAIL|rror' $$log)"; \
	    rc=1; \
	  fi; \
	done; exit $$rc

# proofs of the mutant survivors
include tools/mutants/mutants.mk
