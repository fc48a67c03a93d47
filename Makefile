# Waitsburg-MTB build; tool names and options live in tools/tools.mk
SHELL := /bin/bash
export TMPDIR := /tmp

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include flow/handoff.mk


SIGNOFF_OUT ?= build/signoff
TOP_PICTURE_DEF ?= $(TOP_PNR)/6_final.def
PYTHON ?= python3

.PHONY: all cases model-check bench bench-tile early ci ci-flow signoff signoff-tile signoff-block doc-pictures clean \
	handoff

all: pnr-tile pnr-top

# model and vector sets
cases:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/test_model.py --quick

# testbench on RTL through the sign-off command, with mutants and coverage
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	signoff run signoff/mtb.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-mtb

bench-tile:
	signoff run signoff/mtb_tile.toml --only $(FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/function-mtb_tile

# constraints and taps before routing
early: $(TILE_PNR)/4_place.def $(TOP_NETLIST)
	signoff run signoff/mtb_tile.toml --early $(TILE_PNR)/4_place.def --out $(SIGNOFF_OUT)/early-mtb_tile
	signoff run signoff/mtb.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early-mtb

# the flow's part of CI: the tile through placement with its checks, the checks shown to stop on bad inputs,
# equivalence of the placed netlist, the early sign-off of both levels, the floorplan targets, and the tile's spare
# and scan checks shown to fail on bad inputs
CI_FAULT_CASES := floorplan-chain floorplan-spare-name spares-reach spares-tie
ci-flow: model-check
	$(MAKE) tile-place
	$(MAKE) tile-faults
	$(MAKE) equiv-tile-placed
	$(MAKE) early
	$(MAKE) floorplan-check-tile
	$(MAKE) checks-faults FAULT_CASES="$(CI_FAULT_CASES)"

ci:
	bash scripts/ci_steps.sh

clean:
	rm -rf build/*

# small pictures of each level for the documents, drawn from the final DEF
doc/pictures/mtb_tile.png: $(TILE_PNR)/6_final.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.25 EXTRA_LEFS= \
	  openroad -no_init -exit flow/picture.tcl > build/doc_picture_tile.log 2>&1

doc/pictures/mtb.png: $(TOP_PICTURE_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=1.0 \
	  EXTRA_LEFS="$(TILE_LEF) $(SRAM_LEF_FILE)" openroad -no_init -exit flow/picture.tcl > build/doc_picture_top.log 2>&1

# tile 7 of the north row and the spine below it, with the top's wires over the tile
doc/pictures/mtb_tile_under_top.png: $(TOP_PICTURE_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$< IMAGE=$@ RESOLUTION=0.12 AREA="150 190 240 300" \
	  EXTRA_LEFS="$(TILE_LEF) $(SRAM_LEF_FILE)" openroad -no_init -exit flow/picture.tcl > build/doc_picture_over.log 2>&1

# each level with its spare clusters in red
doc/pictures/spares_tile.png: $(TILE_PNR)/6_final.def flow/spare_picture.py
	$(PYTHON) flow/spare_picture.py --def $< --platform $(PLATFORM_DIR) --out $@ --microns-per-pixel 0.125

doc/pictures/spares_top.png: $(TOP_PICTURE_DEF) flow/spare_picture.py
	$(PYTHON) flow/spare_picture.py --def $< --platform $(PLATFORM_DIR) --extra-lef $(TILE_LEF) $(SRAM_LEF_FILE) \
	  --out $@ --microns-per-pixel 0.4 --ring 4

doc-pictures: doc/pictures/mtb_tile.png doc/pictures/mtb.png doc/pictures/mtb_tile_under_top.png \
	doc/pictures/spares_tile.png doc/pictures/spares_top.png

# the release run from a clean checkout: both levels to GDS, the sign-off of each, the hand-off views with the
# comparison of their timing models, and the project's own checks
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv, after a change that moves them
SIGNOFF_RECORD ?=

# The tile's sign-off runs beside the top's layout, which needs only the tile's views; the block's sign-off waits for
# both, so that one sign-off runs at a time. The project's checks come last, since an open target fails them.
signoff:
	$(MAKE) -j2 signoff-tile signoff-block
	$(MAKE) handoff liberty-compare
	$(MAKE) -k floorplan-check scan-sim-tile scan-sim-top four-state equiv-tile-routed flat-timing coupling-estimate \
	  spare-report count-gate-report power-split block-bench-netlist targets-check

signoff-tile: pnr-tile
	signoff run signoff/mtb_tile.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/mtb_tile

signoff-block: pnr-top signoff-tile
	signoff run signoff/mtb.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/mtb
