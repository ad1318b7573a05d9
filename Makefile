# ===========================================================================
#  Makefile                 dingwall-eco build, test and full-size runs
# ===========================================================================
SHELL      := bash
VARIANT    ?= small
NUM_CORES  ?= $(shell nproc)
export NUM_CORES

TILE_WORK   = build/compute_tile/$(VARIANT)

.PHONY: test check bench gates unit manifest faults flow start measure noise baseline signoff eco bars full clean-tile

# ---------------------------------------------------------------------------
#  Test command of CI
# ---------------------------------------------------------------------------
test: check

check: bench manifest unit
	$(MAKE) VARIANT=small flow start measure noise eco bars faults

# ---------------------------------------------------------------------------
#  Pieces
# ---------------------------------------------------------------------------
bench:
	designs/compute_tile/tb/run.sh

gates: flow
	designs/compute_tile/tb/gates.sh $(if $(filter full,$(VARIANT)),compute_tile,compute_tile_small)

unit:
	tests/run.sh -j 6

manifest:
	scripts/manifest.sh check

# The full start is frozen only with no violator on a dont-touch net.
.PHONY: freeze
freeze:
	tclsh scripts/freeze.tcl designs/compute_tile/eco_full.tcl build/compute_tile/full/measure/start

faults:
	tests/faults/run.sh -j 5 -u 3 -c 2

flow:
	scripts/flow.sh $(VARIANT)

start: flow
	scripts/start.sh $(VARIANT)

measure: start
	MEASURE_DB=$(TILE_WORK)/start/start.odb MEASURE_SPEF_DIR=$(TILE_WORK)/start \
	    scripts/measure.sh $(VARIANT) start $(TILE_WORK)/start $(TILE_WORK)/measure/start

noise: start
	scripts/noise.sh $(VARIANT)
	MEASURE_DB=$(TILE_WORK)/noise/noise.odb MEASURE_SPEF_DIR=$(TILE_WORK)/noise \
	    scripts/measure.sh $(VARIANT) noise $(TILE_WORK)/noise $(TILE_WORK)/measure/noise

baseline: start
	scripts/stock_eco.sh $(VARIANT) baseline
	MEASURE_DB=$(TILE_WORK)/baseline/baseline.odb MEASURE_SPEF_DIR=$(TILE_WORK)/baseline \
	    scripts/measure.sh $(VARIANT) baseline $(TILE_WORK)/baseline $(TILE_WORK)/measure/baseline

# Sign-off fails on a routing marker, which the bar then weighs against the
# rerun's, so its exit code is left to bars.tcl.
bars:
	for db in eco/out/eco.odb noise/noise.odb; do \
	    signoff run signoff/compute_tile$(if $(filter small,$(VARIANT)),_small,).toml --only routing,placement,antenna \
	        -D final_odb=$(TILE_WORK)/$$db --out $(TILE_WORK)/signoff/$${db%%/*} || true; done
	tclsh scripts/bars.tcl $(VARIANT) $(TILE_WORK)/measure/start/measure.tsv \
	    $(TILE_WORK)/eco/measure/measure.tsv $(TILE_WORK)/eco/out/report.json \
	    $(TILE_WORK)/measure/noise/measure.tsv designs/compute_tile/eco_$(VARIANT).tcl \
	    $(TILE_WORK)/signoff/eco/report.json $(TILE_WORK)/signoff/noise/report.json

signoff: start
	signoff run signoff/compute_tile$(if $(filter small,$(VARIANT)),_small,).toml --only timing,layout,logic --out $(TILE_WORK)/signoff/start

eco: start
	scripts/eco.sh $(VARIANT)

# ---------------------------------------------------------------------------
#  Full-size runs (outside CI)
# ---------------------------------------------------------------------------
full:
	$(MAKE) VARIANT=full flow start measure noise baseline signoff eco bars

clean-tile:
	rm -rf $(TILE_WORK)
