# mutant survivors against the unmutated RTL, at the tile's ports

MUTANTS_DIR ?= build/h_mut
MUTANTS_THREADS ?= 4
MUTANTS_BUDGET ?= 1800

# mutants to prove, and mutants that must be told apart, so that the flow is seen to fail
MUTANTS := fmul_s2_valid_reset recip_sign_enable bounds_x_high_enable buffer_stamp_forced
MUTANTS_BAD := walker_kind_inverted fmul_s2_valid_reset_one_edge

# A lost reset changes only what a one-edge reset leaves behind, which the top's reset synchronizer never sends.
# That mutant is compared inside mtb_tile_reset_held, which stretches every low grst_n by one gclk edge.
mutant_top = $(if $(filter fmul_s2_valid_reset,$(1)),mtb_tile_reset_held,mtb_tile)
MUTANTS_HARNESS := tools/mutants/mtb_tile_reset_held.sv

MUTANTS_ALL := unmutated $(MUTANTS) $(MUTANTS_BAD)
mutant_rtl = $(patsubst rtl/%,$(1)/rtl/%,$(RTL_FILES)) $(MUTANTS_HARNESS)
mutant_libs = $(subst $(space),$(comma)$(space),$(strip $(SS_LIB_FILES)))

.PHONY: prove-mutants

prove-mutants: $(foreach m,$(MUTANTS_ALL),$(MUTANTS_DIR)/$(m)/verdict)
	@proved=0; differ=0; open=0; fail=0; \
	for m in $(MUTANTS); do \
	  v=$$(cat $(MUTANTS_DIR)/$$m/verdict); echo "$$m: $$v"; \
	  case $$v in equivalent*) proved=$$((proved + 1)) ;; different*) differ=$$((differ + 1)); fail=1 ;; \
	    *) open=$$((open + 1)); fail=1 ;; esac; \
	done; \
	case $$(cat $(MUTANTS_DIR)/unmutated/verdict) in equivalent*) ;; *) fail=1 ;; esac; \
	echo "unmutated (must pass): $$(cat $(MUTANTS_DIR)/unmutated/verdict)"; \
	for m in $(MUTANTS_BAD); do \
	  v=$$(cat $(MUTANTS_DIR)/$$m/verdict); echo "$$m (must differ): $$v"; \
	  case $$v in different*) ;; *) fail=1 ;; esac; \
	done; \
	echo "mutants: $$proved proved, $$differ not equivalent, $$open undecided"; \
	exit $$fail

# the unmutated tile, synthesized as the project synthesizes it, once for each top
$(MUTANTS_DIR)/net/%/synth.v: $(RTL_FILES) $(MUTANTS_HARNESS) $(TILE_SDC) tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_RTL="$(RTL_FILES) $(MUTANTS_HARNESS)" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_LIBS="$(SS_LIB_FILES)" SYNTH_MACRO_LIBS= SYNTH_BLACKBOX= THREADS=$(MUTANTS_THREADS) \
	gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# reference of the golden in $(@D)/job/gold, the unmutated netlist beside it, and the proof
# eqcheck exits 0 when equivalent, 1 when a difference is found and 2 with no answer. Only 0 counts as a proof.
# Mode reset starts both designs from any power-up, holds both resets low and compares every later cycle, with
# grst_n and rrst_n free again after that. With two clocks the reset takes no tick unless settle_on asks for rounds
# of each clock, and a register that only a clocked reset clears, such as a lost reset's, would stay unset.
define mutant_proof
	gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIB_FILES)) --threads $(MUTANTS_THREADS) \
	  --findings $(@D)/job/gold/findings.txt -o $(@D)/job/gold/ref.v $(call mutant_rtl,$(2)) \
	  > $(@D)/job/gold/ref.log 2>&1 || { tail -5 $(@D)/job/gold/ref.log; exit 1; }
	cp $(MUTANTS_DIR)/net/$(1)/synth.v $(@D)/job/net/synth.v
	printf '%s\n' \
	  'input_paths:' \
	  '  - [gold/ref.v, gold/ref.v.boxes]' \
	  '  - [net/synth.v, gold/ref.v.boxes]' \
	  'verilog_design1_top: $(1)' \
	  'verilog_design2_top: $(1)' \
	  'liberty_files: [$(mutant_libs)]' \
	  'mode: reset' \
	  'reset: {grst_n: 0, rrst_n: 0}' \
	  'reset_cycles: 4' \
	  'settle_on: each_clock' \
	  'golden_x: free' \
	  'coarse_cells: true' \
	  'clock: [gclk, rclk]' \
	  'control_rule: off' \
	  'constants: {scan_en: 0, test_mode: 0}' \
	  'threads: $(MUTANTS_THREADS)' \
	  'budget_wall_s: $(MUTANTS_BUDGET)' \
	  'report_json: report.json' \
	  'trace_vcd: trace.vcd' \
	  'log_file: eqcheck.log' > $(@D)/job/job.yaml
	cd $$(realpath $(@D)/job) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); grep -h "Verdict:" run.log | tail -1; \
	  case $$rc in 0) word=equivalent ;; 1) word=different ;; 2) word=undecided ;; *) word="refused (exit $$rc)" ;; esac; \
	  echo "$$word, $$seconds s" > ../verdict
endef

MUTANTS_NETS := $(MUTANTS_DIR)/net/mtb_tile/synth.v $(MUTANTS_DIR)/net/mtb_tile_reset_held/synth.v

# the unmutated RTL against its own netlist, which must pass in the same mode
$(MUTANTS_DIR)/unmutated/verdict: $(RTL_FILES) $(MUTANTS_HARNESS) $(MUTANTS_NETS)
	rm -rf $(@D) && mkdir -p $(@D)/job/gold $(@D)/job/net
	$(call mutant_proof,mtb_tile,.)

# a mutated copy of rtl/ for each patch
define mutant_copy
	rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/job/gold $(@D)/job/net
	cp $(RTL_FILES) $(@D)/rtl/
	patch -s -p1 -d $(@D) < $(1)
endef

$(MUTANTS_DIR)/%/verdict: tools/mutants/%.patch $(RTL_FILES) $(MUTANTS_HARNESS) $(MUTANTS_NETS)
	$(call mutant_copy,$<)
	$(call mutant_proof,$(call mutant_top,$*),$(@D))

# the lost reset without the stretched reset, where a one-edge reset must show it
$(MUTANTS_DIR)/fmul_s2_valid_reset_one_edge/verdict: tools/mutants/fmul_s2_valid_reset.patch $(RTL_FILES) $(MUTANTS_NETS)
	$(call mutant_copy,$<)
	$(call mutant_proof,mtb_tile,$(@D))
