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

# testbench on RTL through the sign-off command
bench:
	signoff run signoff/mtb.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench-mtb

bench-tile:
	signoff run signoff/mtb_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench-mtb_tile

# constraints and taps before routing
early: $(TILE_PNR)/4_place.def $(TOP_NETLIST)
	signoff run signoff/mtb_tile.toml --early $(TILE_PNR)/4_place.def --out $(SIGNOFF_OUT)/early-mtb_tile
	signoff run signoff/mtb.toml --early $(TOP_NETLIST) --out $(SIGNOFF_OUT)/early-mtb

ci: model-check bench bench-tile pnr-tile equiv-tile early floorplan-check

clean:
	rm -rf build/*
