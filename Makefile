# Waitsburg-MTB build; tool names and options live in tools/tools.mk
SHELL := /bin/bash
export TMPDIR := /tmp

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

SIGNOFF_OUT ?= build/signoff
PYTHON ?= python3

.PHONY: all cases model-check bench bench-tile early ci signoff clean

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
# equivalence of the placed netlist, the early sign-off of both levels and the floorplan targets
ci-flow: model-check
	$(MAKE) tile-place
	$(MAKE) tile-faults
	$(MAKE) equiv-tile-placed
	$(MAKE) early
	$(MAKE) floorplan-check-tile

ci:
	bash scripts/ci_steps.sh

clean:
	rm -rf build/*
