# ===========================================================================
#  Makefile                 dingwall-eco build, test and full-size runs
# ===========================================================================
SHELL      := bash
VARIANT    ?= small
NUM_CORES  ?= $(shell nproc)
export NUM_CORES

TILE_WORK   = build/compute_tile/$(VARIANT)

.PHONY: test check bench unit manifest flow start measure signoff eco full clean-tile

# ---------------------------------------------------------------------------
#  Test command of CI
# ---------------------------------------------------------------------------
test: check

check: bench manifest unit
	$(MAKE) VARIANT=small flow start measure eco
	scripts/summary.sh

# ---------------------------------------------------------------------------
#  Pieces
# ---------------------------------------------------------------------------
bench:
	designs/compute_tile/tb/run.sh

unit:
	tests/run.sh

manifest:
	scripts/manifest.sh check

flow:
	scripts/flow.sh $(VARIANT)

start: flow
	scripts/start.sh $(VARIANT)

measure: start
	MEASURE_DB=$(TILE_WORK)/start/start.odb MEASURE_SPEF_DIR=$(TILE_WORK)/start \
	    scripts/measure.sh $(VARIANT) start $(TILE_WORK)/start $(TILE_WORK)/measure/start

signoff: start
	signoff run signoff/compute_tile$(if $(filter small,$(VARIANT)),_small,).toml --only timing,layout,logic --out $(TILE_WORK)/signoff/start

eco: start
	scripts/eco.sh $(VARIANT)

# ---------------------------------------------------------------------------
#  Full-size runs (outside CI)
# ---------------------------------------------------------------------------
full:
	$(MAKE) VARIANT=full flow start measure signoff eco

clean-tile:
	rm -rf $(TILE_WORK)
