# dingwall-eco

dingwall-eco is a Tcl tool that runs in the openroad shell after detailed
routing and extraction. It takes a routed, extracted, hierarchical block to
zero maximum slew, capacitance and fanout violations and clean hold in every
mode and corner, apart from a few endpoints proved unfixable, and recovers
setup slack within a cell-area budget of 3%. OpenROAD's timer, database,
legalizer, router and extractor are its engines; every decision is its own.
It writes a change list that replays on a fresh copy of the routed database,
the edited database and hierarchical netlist, and a report with a reason for
every violation left.

The first test block is a compute tile on ASAP7: a 12 x 4 int8
multiply-accumulate array fed from twelve SRAMs, with an array, a bus and a
configuration clock and a second mode that runs the array from a divided
clock. A 2 x 2 reduced configuration of the same RTL runs in CI.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | the tool: commands, configuration, scene protocol, change list, repair rules, unfixable-hold proof, placement, routing, report, bars |
| doc/compute_tile.rst | the compute tile: units, ports, registers, clocks and modes, resets, crossings, floorplan and its derivation |
| doc/design_review.rst | review findings, their fixes and the tests or runs that cover them |
| runs/ | records of the runs that decided something, with report excerpts and placement pictures |

## Layout

| Path | Contents |
|---|---|
| eco/ | the tool (`source eco/dingwall_eco.tcl` in openroad) |
| designs/compute_tile/ | RTL, SRAM model, testbench, SDC, ORFS settings, tool configurations, freeze manifest |
| signoff/ | sign-off configurations of the tile |
| scripts/ | flow wrapper, start extraction, measurement, baseline and noise runs, manifest check |
| tests/ | unit-test runner, unit tests, test cases the project writes (tests/cases), planted faults (tests/faults) |

## Build and test

The machine needs openroad, sta, yosys, verilator, signoff and ORFS
(`$FLOW_HOME`) with the ASAP7 platform. build/ holds every result; it may be
a link to a cache folder.

The test command, which CI runs through `.ci/run`, is:

    make test

It runs the tile's smoke testbench on both configurations, the freeze
manifest check, the unit tests, the reduced tile through the stock flow
(redone only when its inputs' content changes), the measurement of its
start, a rerun with no edits, the tool end to end with a fresh measurement
of its result, the bar check, and the planted faults. Full-size runs are
outside CI:

    make full          # flow, start, measurement, sign-off and tool run of the 48,000-cell tile

## Status

The figures below name the run and commit they come from. Runs are
recorded in runs/.

The following table gives the state of each part.

| Part | State |
|---|---|
| Tool specification, tile specification, review table | written (doc/) |
| Compute tile RTL and smoke testbench | 12 runs pass on both configurations (`designs/compute_tile/tb/run.sh` at commit 830a822) |
| Reduced tile through the stock flow | builds in CI; start measured (runs/compute_tile_small_start.md) |
| Full tile through the stock flow | first start measured (runs/compute_tile_full_start.md): WNS -15.0 ps at 710 ps, 2.1% of the period, outside the required 5 to 10%; no hold violation; 89 slew violations at the slow corner |
| Tool, end to end | runs on the minitile test case and on the reduced tile: load, two routed rounds, a Vt-only round, write; on the reduced tile it cleared both slew violations with one resize and met every bar as the project measures them (`make VARIANT=small eco bars`, commit 6645d8b); sign-off passes its routing and placement and fails slack and slew as on the start (runs/compute_tile_small_eco.md, known issue 1) |
| Tool on the full tile | started after the start was measured (commit 6645d8b): the six scene sessions loaded and passed the parasitic check (3,650 nets a scene on reduced models) about 40 minutes after the start; the first round had not decided when this was written |
| Noise and stock post-route baseline | measured on the reduced tile (the no-edit rerun moved hold by at most 5 fs; the stock repair resized one cell); on the full tile the noise run was started, the baseline not |
| Unit tests | 24 files, 114 results at commit dc7724b: 110 pass, and the 4 that fail are listed known misses (tests/known_misses.txt) |
| Planted faults | 8 drawn (tests/faults/table.tsv): 6 caught, 2 shown equivalent and replaced |

The reduced tile's bars, from `make VARIANT=small bars` at commit 6645d8b:

| Bar | Figure |
|---|---|
| Slew | 2 violations at the slow corner before, 0 in every scene after |
| Capacitance | 0 before and after |
| Hold | 0 violating endpoints before and after, none listed unfixable |
| Setup | no negative slack before or after |
| Area | 957.512 to 957.527 um2 (+0.002%) |
| Other violations | no worse than the no-edit rerun |

None of the tool's bars has been judged on the full tile, so none is
claimed as met there.

## Known issues

Each entry says what is missed or not built and why. Failing unit tests
stay in the suite and are listed in tests/known_misses.txt.

1. **The project's extraction is optimistic against sign-off.** Sign-off
   gives ASAP7's cut layers the resistance of the platform's setRC.tcl
   before extraction; scripts/start.tcl and eco/extract.tcl leave them at
   the technology LEF's zero. On the reduced tile, sign-off times the start
   and the tool's result 30 ps short at the slow corner and finds slew on
   two SRAM clock pins, where the project's measurement, and so the bars
   above, see neither (runs/compute_tile_small_eco.md). Every figure here
   that comes from the project's own extraction shares this error.
2. **Sign-off's frozen check stops on the clock tree's names** (a KeyError
   on `u_tile.u_clk.clkbuf_leaf_7_u_tile.clk_core`) after failing its logic
   item on 281 outputs of the reduced tile's result; neither was analysed.
3. **Full-tile tool run and bars: not run.** The tool has run end to end
   on the minitile test case and on the reduced tile, not yet on the
   48,000-cell tile, so no bar of the requirements is judged at full size.
4. **The reduced tile carries almost no work.** At 560 ps the stock flow
   closed setup and hold on it after routing; its start has two slew
   violations and nothing else (runs/compute_tile_small_start.md). CI's tool
   run therefore exercises loading, the electrical pass, placement,
   routing, extraction and writing, but not setup or hold repair.
5. **OpenROAD loses whole nets on read_spef in a hierarchical database.**
   In the OpenROAD build in use, every net that crosses a module boundary
   gets no parasitics at all from read_spef, with or without
   -keep_capacitive_coupling (0.0 fF on the reference case, where the
   known read_spef defect on hierarchical coupling gives 2.0 fF). The tool
   gives each such net a reduced pi-Elmore model from its own SPEF record,
   and the parasitic check then passes. Three unit tests that expect the
   reference report's figures fail (known misses).
6. **The measurement reads the database in openroad, not the netlist in
   sta.** OpenROAD's hierarchical clock-tree synthesis names its cells and
   nets one way in the database and SPEF and another in the hierarchical
   netlist, and standalone sta's kept-coupling read_spef crashes on the
   tree's root net of the reduced tile even after the names are mapped. The
   measurement therefore runs in a fresh openroad process on the database,
   with the same reduced-model workaround as the tool, so it is not
   independent of that workaround.
7. **R6 congestion delta not met.** A buffer on the split net's route at a
   95% GCell is refused: removed demand is counted in the route's GCell row
   and the new segments one row below (unit test congestion_delta, known
   miss).
8. **Route-and-splice can add DRC markers that the router does not
   report.** On a 40-buffer scratch route, KLayout found four new spacing
   markers (M2 and M3 corner spacing, one V1) between new and held wires.
   Sign-off's routing check passed on the reduced tile's result, whose one
   edit needed only a small route; DRC was not run.
9. **No output ports are made by edits.** A buffer or clone whose loads
   would need an output port of a module is refused.
10. **The unfixable-hold proof rests on the timer's linear response.** It
   uses the worst hold path per fast scene and measured delay deltas, and
   runs the first test only where the worst setup path passes every point.
11. **Pass limits at size.** A pass stops after 40 batches of 200 candidates
   or 900 s; violations not reached then are left with a reason saying so.
12. **CI time.** The test command takes about an hour on this machine, most
    of it the reduced tile's stock flow, against an aim of twenty minutes.
13. **DMA block (IHP SG13G2) and the netlist drop: not built.** So the
    antenna diode edit (R11) and the extra routed rounds on a kit without
    Vt twins (S1) are untested; ASAP7 has no antenna cell.
14. **Sign-off only in part.** On the reduced tile's start and result only
    slack, electrical, parasitics, placement, routing and frozen were run
    (runs/compute_tile_small_eco.md); equivalence, structure, crossings,
    DRC and the function group were not. On the full tile only the early
    constraint check's configuration exists; no sign-off run has judged it.
    The early check passes on the reduced tile's placed database
    (placement, constrained, exceptions and sdc, both modes).
15. **Testbench coverage, mutants and four-state runs not measured.**
16. **Load time at full size.** The measurement of the full start's six
    scenes took about 35 minutes, and the tool's six scene sessions took
    about 40 minutes to load and pass the parasitic check. Most of it is Tcl work on the
    SPEF: the check for unmatched nets before read_spef, and the reduced
    models for the 3,650 nets that the hierarchical read loses.
17. **The full start misses its slack window and carries no hold
    violation** (runs/compute_tile_full_start.md): -15.0 ps at 710 ps is
    2.1% of the period, where 5 to 10% is required. One attempt so far (the
    650 ps run was a calibration stopped before routing); the next start
    needs about 675 ps, a larger core and the flow's default hold margin.
    The block is therefore not frozen for the tool's tuning yet; its
    manifest records the sources of this start.
