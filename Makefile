# ===========================================================================
#  Makefile                 dingwall-eco build, test and full-size runs
# ===========================================================================
SHELL      := bash
VARIANT    ?= small
NUM_CORES  ?= $(shell nproc)
export NUM_CORES

TILE_WORK   = build/compute_tile/$(VARIANT)
SIGNOFF_CONFIG = signoff/compute_tile$(if $(filter small,$(VARIANT)),_small,).toml
CI_WORK     = build/ci
FAULT_WORK  = build/faults

# The test command times every piece it runs.
STEP        = $(if $(CI_STEPS),scripts/ci_step.sh run $(CI_WORK) $@)

# ORFS's own make must not inherit this one's job server and -k, under
# which it ran stages out of order.
ALONE       = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL

.PHONY: test bench gates unit manifest faults faults-unit faults-early faults-eco \
        flow start start-check measure noise baseline signoff eco replay bars full release \
        signoff-result clean-tile

# ---------------------------------------------------------------------------
#  Test command of CI
# ---------------------------------------------------------------------------
# Pieces run side by side as soon as their inputs exist. The reduced tile's
# flow, start, rerun, tool run and bars are the longest chain and run at
# normal priority on every core. The testbench, the unit tests and the
# planted faults run beside it at a lower priority on the last SIDE_CORES
# cores, since at one priority they had slowed the chain from 15 to over
# 35 minutes, and at nice 15 on every core the flow from 11 to 16.
SIDE_NICE   ?= 15
SIDE_CORES  ?= $(shell echo $$(( $(NUM_CORES) / 2 > 1 ? $(NUM_CORES) / 2 : 1 )))
SIDE         = env SIDE_NICE=$(SIDE_NICE) SIDE_CORES=$(SIDE_CORES) scripts/side.sh
# One unit test file a side core, since ten on seven cores held
# decision_budget's round 3.8 s against its 3 s bound.
UNIT_JOBS   ?= $(SIDE_CORES)
FAULT_RUNS  ?= $(shell echo $$(( $(SIDE_CORES) / 3 > 1 ? $(SIDE_CORES) / 3 : 1 )))

CI_PIECES = bench manifest unit flow start start-check measure noise eco replay bars \
            faults-unit faults-early faults-eco faults

test:
	rm -rf $(CI_WORK)
	mkdir -p $(CI_WORK)
	$(MAKE) -k -j 12 --output-sync=target VARIANT=small CI_STEPS=1 $(CI_PIECES); \
	    status=$$?; \
	    scripts/ci_step.sh report $(CI_WORK) $(CI_PIECES); \
	    report=$$?; \
	    grep -hE '^FAIL|listed as a known miss' build/tests/logs/results.txt 2>/dev/null \
	        | grep -v '(known miss:' | sed 's/^/unit test not as listed: /' | head -20; \
	    [ $$status -eq 0 ] && [ $$report -eq 0 ]

# ---------------------------------------------------------------------------
#  Checks without the tile
# ---------------------------------------------------------------------------
# In CI the testbench waits for the unit tests to end, passed or failed.
# Its builds and the crossing check's synthesis beside them held
# decision_budget's round at 3.2 s against its 3 s bound. As a make
# prerequisite the wait kept the testbench from running at all whenever a
# unit test failed.
bench:
	$(if $(CI_STEPS),scripts/ci_step.sh wait $(CI_WORK) unit &&) $(STEP) $(SIDE) designs/compute_tile/tb/run.sh

gates: flow
	$(STEP) designs/compute_tile/tb/gates.sh $(if $(filter full,$(VARIANT)),compute_tile,compute_tile_small)

unit:
	$(STEP) $(SIDE) tests/run.sh -j $(UNIT_JOBS)

manifest:
	$(STEP) scripts/manifest.sh check

# The full start is frozen only with no violator on a dont-touch net.
.PHONY: freeze
freeze:
	tclsh scripts/freeze.tcl designs/compute_tile/eco_full.tcl build/compute_tile/full/measure/start

# ---------------------------------------------------------------------------
#  Reduced or full tile
# ---------------------------------------------------------------------------
flow:
	$(STEP) $(ALONE) scripts/flow.sh $(VARIANT)

start: flow
	$(STEP) scripts/start.sh $(VARIANT)

start-check: start
	$(STEP) scripts/start_check.sh $(VARIANT) $(TILE_WORK)/start $(TILE_WORK)/start_check

measure: start
	MEASURE_DB=$(TILE_WORK)/start/start.odb MEASURE_SPEF_DIR=$(TILE_WORK)/start \
	    $(STEP) scripts/measure.sh $(VARIANT) start $(TILE_WORK)/start $(TILE_WORK)/measure/start

# Sign-off's layout checks of the rerun, which the bars weigh the result
# against, run here so that they overlap the tool run.
noise: start
	STOCK_THREADS=$(NUM_CORES) $(STEP) scripts/noise.sh $(VARIANT)
	MEASURE_DB=$(TILE_WORK)/noise/noise.odb MEASURE_SPEF_DIR=$(TILE_WORK)/noise \
	    $(STEP) scripts/measure.sh $(VARIANT) noise $(TILE_WORK)/noise $(TILE_WORK)/measure/noise
	$(STEP) bash -c 'signoff run $(SIGNOFF_CONFIG) --only routing,placement,antenna \
	    -D final_odb=$(TILE_WORK)/noise/noise.odb --out $(TILE_WORK)/signoff/noise; exit 0'

baseline: start
	STOCK_THREADS=$(NUM_CORES) $(STEP) scripts/stock_eco.sh $(VARIANT) baseline
	MEASURE_DB=$(TILE_WORK)/baseline/baseline.odb MEASURE_SPEF_DIR=$(TILE_WORK)/baseline \
	    $(STEP) scripts/measure.sh $(VARIANT) baseline $(TILE_WORK)/baseline $(TILE_WORK)/measure/baseline

eco: start
	$(STEP) scripts/eco.sh $(VARIANT)

# The change list, replayed on a fresh copy of the start, must give the
# result's netlist and placement.
replay: eco
	$(STEP) scripts/replay_check.sh $(TILE_WORK)/start/start.odb $(TILE_WORK)/eco/out/eco.odb \
	    $(TILE_WORK)/eco/out/changes.tcl $(TILE_WORK)/replay

# Sign-off fails on a routing marker, which the bar then weighs against the
# rerun's, so its exit code is left to bars.tcl.
bars: measure noise eco
	$(STEP) bash -c 'signoff run $(SIGNOFF_CONFIG) --only routing,placement,antenna \
	    -D final_odb=$(TILE_WORK)/eco/out/eco.odb --out $(TILE_WORK)/signoff/eco; exit 0'
	$(STEP) tclsh scripts/bars.tcl $(VARIANT) $(TILE_WORK)/measure/start/measure.tsv \
	    $(TILE_WORK)/eco/measure/measure.tsv $(TILE_WORK)/eco/out/report.json \
	    $(TILE_WORK)/measure/noise/measure.tsv designs/compute_tile/eco_$(VARIANT).tcl \
	    $(TILE_WORK)/signoff/eco/report.json $(TILE_WORK)/signoff/noise/report.json

# The start's slack and electrical misses are its design, and stand in
# signoff/pending under the stage start.
signoff: start
	$(STEP) signoff run $(SIGNOFF_CONFIG) -D stage=start \
	    --only timing,layout,logic --out $(TILE_WORK)/signoff/start

# ---------------------------------------------------------------------------
#  Planted faults
# ---------------------------------------------------------------------------
# Each row runs once its checks' inputs exist: unit-test rows after the
# unit tests, whose results stand for the clean copy's, early sign-off rows
# after the reduced tile's flow, and tool rows after its tool run, which
# the clean copy then finds up to date.
faults: faults-unit faults-early faults-eco
	$(STEP) tests/faults/run.sh -r $(FAULT_WORK)/unit,$(FAULT_WORK)/early,$(FAULT_WORK)/eco

faults-unit: unit
	$(STEP) $(SIDE) tests/faults/run.sh -k unit -o $(FAULT_WORK)/unit -b build/tests/logs -j $(FAULT_RUNS) -u 3

faults-early: flow
	@[ "$(VARIANT)" = small ] || { echo "faults run on the reduced tile (VARIANT=small)" >&2; exit 2; }
	$(STEP) $(SIDE) $(ALONE) tests/faults/run.sh -k early,flow -o $(FAULT_WORK)/early -j 2 -c 2

faults-eco: eco
	@[ "$(VARIANT)" = small ] || { echo "faults run on the reduced tile (VARIANT=small)" >&2; exit 2; }
	$(STEP) $(SIDE) tests/faults/run.sh -k eco -o $(FAULT_WORK)/eco -j 2

# ---------------------------------------------------------------------------
#  Full-size runs (outside CI)
# ---------------------------------------------------------------------------
full:
	$(MAKE) VARIANT=full flow start measure noise baseline signoff eco replay bars signoff-result

# The tool's release run on the frozen full start: the run, its replay,
# the bars, and the sign-off checks that bear on an edited design, each in
# a fresh process. The start's own stages are taken as built.
release:
	$(MAKE) VARIANT=full eco replay bars signoff-result

# What the tool is known to leave stands in signoff/pending under the
# stage result, so any other failure stops the target.
signoff-result: eco
	$(STEP) signoff run $(SIGNOFF_CONFIG) -D stage=result \
	    --only equiv,parasitics,slack,electrical,frozen -D final_odb=$(TILE_WORK)/eco/out/eco.odb \
	    --out $(TILE_WORK)/signoff/eco_rest
	$(STEP) scripts/clock_tree_check.sh $(TILE_WORK)/start/start.odb $(TILE_WORK)/eco/out/eco.odb \
	    $(TILE_WORK)/clock_tree/eco

clean-tile:
	rm -rf $(TILE_WORK)
