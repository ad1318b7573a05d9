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

It runs the tile's smoke testbench on both configurations from five start
states (zeros, all ones and three random seeds), the freeze
manifest check, the unit tests, the reduced tile through the stock flow
(redone only when its inputs' content changes), the measurement of its
start, a rerun with no edits, the tool end to end with a fresh measurement
of its result, the bar check, and the planted faults. Full-size runs are
outside CI, and so is the testbench on the reduced tile's gate netlists:

    make full          # flow, start, measurement, sign-off and tool run of the 48,000-cell tile
    make gates         # testbench on the synthesized netlist and the final database

## Status

The figures below name the run and commit they come from. Runs are
recorded in runs/.

The following table gives the state of each part.

| Part | State |
|---|---|
| Tool specification, tile specification, review table | written (doc/) |
| Compute tile RTL and smoke testbench | 60 runs pass on both configurations, six tests from five start states (`designs/compute_tile/tb/run.sh` at commit 6fe6a20); on the reduced tile the synthesized netlist and the final database pass all 30 runs each (`designs/compute_tile/tb/gates.sh` at commit cdfeeb0), and so does sign-off's gatesim check (runs/compute_tile_small_gatesim.md); the hierarchical `start.v` and `eco.v` that the start script and the tool write pass all 30 runs each (`gates.sh` at commit 03f4cde, runs/compute_tile_small_netlist.md) |
| Hierarchy of the flow's databases | OpenROAD's tree builder and repair steps cut loads off their drivers in the module nets; the flow, the start script and the tool now repair or refuse this, and the measurement times flat (runs/compute_tile_hierarchy.md). Before this, every figure of the project's own measurement and of the tool was optimistic: the full 710 ps start read -15.0 ps where sign-off reads -117.5 ps |
| Reduced tile through the stock flow | builds in CI; rebuilt with the hierarchy repair and its own SRAM clock buffers: one hold violation at the fast corner and two slew violations at the slow one (runs/compute_tile_small_start.md) |
| Full tile through the stock flow | frozen at 690 ps (commit 5e733dc): the routed start reads -65.9 ps at the slow corner, 9.6% of the period, TNS -16.0 ns on 558 endpoints, two hold violations at an SRAM's inputs (-5.8 ps), 80 slew violations, 63.1% utilization (runs/compute_tile_full_start.md) |
| Tool, end to end | on the reduced tile it clears the hold and both slew violations and meets all eight bars, the two agreement bars included (`make VARIANT=small eco bars` at commit e245200); on the frozen full start it ran end to end in 3 h 04 min (commit de5c12f): slew violations 80 to 26 at the slow corner, hold cleared, capacitance and fanout clean, area +0.02%, TNS cut 62% but worst slack 22.8 ps worse, so the slew and setup bars are missed (runs/compute_tile_full_eco.md, known issue 3) |
| Noise and stock post-route baseline | measured on the reduced tile; on the frozen full start the no-edit rerun moved hold by up to 0.67 ps and setup TNS by 72 ps (runs/compute_tile_full_start.md), and the stock post-route repair cut TNS by 71% (-16.0 to -4.6 ns, worst slack -65.9 to -49.8 ps), cleared hold and left 72 slew violations at the slow corner, for +0.28% area (runs/compute_tile_full_start.md) |
| Unit tests | 29 files, 152 results at commit e245200: 147 pass, and the 5 that fail are listed known misses (tests/known_misses.txt) |
| Planted faults | 8 drawn (tests/faults/table.tsv): 6 caught and 2 shown equivalent and replaced, at commit e245200; F008 had been caught only by the clone test, which became a known miss, and is now caught by the review test |

The bars on the frozen full start, from the tool run at commit de5c12f
and `bars.tcl` at commit 57dc0d9 (runs/compute_tile_full_eco.md), are
given in the following table, with the no-edit rerun and the stock
post-route repair for comparison.

| Bar | Start | No-edit rerun | Stock repair | Tool | Met |
|---|---|---|---|---|---|
| Slew violations, SS / TT / FF | 80 / 42 / 44 | 80 / 42 / 44 | 72 / 20 / 17 | 26 / 22 / 21 | no |
| Capacitance violations | 0 | 0 | 0 | 0 | yes |
| Hold violators (FF worst slack) | 2 (-5.829 ps) | 2 (-5.179 ps) | 0 (1.190 ps) | 0 (1.541 ps) | yes |
| Setup, func SS: TNS, worst slack | -16,040, -65.9 ps | -15,968, -65.9 ps | -4,644, -49.8 ps | -6,148, -88.7 ps | no (62% cut) |
| Area | 7,050.58 um2 | same | +0.28% | +0.02% | yes |
| Other violations | | | | no worse than the rerun | yes |
| Agreement with the measurement, start and result | | | | within 1.0 ps, counts equal | yes |
| Decision time a round | | | | 3,805, 2,767 and 3,483 s | no |

Routing took 378 and 230 s, and the master's peak resident size was
10.6 GB. Sign-off on the result: placement, equivalence and parasitics
pass, antenna is not applicable on ASAP7, slack and slew equal the
measurement's misses, routing fails on 11 corner-spacing violations next
to edited nets (known issue 8), and the frozen check passes its ports and
logic items and then stops on the clock tree's names (known issue 2); the
project's own clock-tree comparison finds the tree unchanged. The tool at that commit still used the estimates and the
far-end split that put two buffers in series on the worst path; the
mended tool has not run at full size.

## Known issues

Each entry says what is missed or not built and why. Failing unit tests
stay in the suite and are listed in tests/known_misses.txt.

1. **The frozen full start took five attempts** (runs/compute_tile_full_start.md).
   It lies at 9.6% of its period, near the top of the 5 to 10% window.
   It has flaws that the next start must mend, because the tool may not
   touch them: 8 of its 80 slow-corner slew violations are on clock nets
   and the mode strap (the clock port's net to the root buffer at 130 ps,
   the clock mux inputs u_clk/u_mux/A2 and B2 at 163 ps, and div_mode into
   the dont-touch u_sel_inv at 152 ps, against 80 ps), so the slew bar
   cannot be met on it; and sign-off's grid check finds the supply pins of
   the two kit cells u_div_buf and u_sel_inv on no net. Those are the
   flow's only dont-touch cells; whether that is why global_connect left
   them was not checked.
2. **Sign-off's frozen check stops on the clock tree's names.** On the
   full tile's result it passed its ports and logic items (no change) and
   then failed itself on `u_clk.clkbuf_2_3_0_clk_core` (a KeyError in its
   clock_tree item); on the reduced tile's earlier result it had stopped
   the same way. `scripts/clock_tree_check.sh` stands in: it traces the
   tree from the clock ports in both databases and compares every tree
   cell's master, place and orientation and every tree net's pins. It
   finds the full tile's tree unchanged (451 cells, 264 nets) and was seen
   to fail on a copy with one tree cell moved by a site.
3. **Full-tile bars: slew and setup missed.** On the frozen start the
   tool left 26 slew violations at the slow corner (8 of them the start's
   own, on dont-touch clock nets and the mode strap) and cut TNS by 62%
   with the worst slack 22.8 ps worse (runs/compute_tile_full_eco.md).
   The worst path runs through two buffers that the slew fixes placed in
   series at the far end of a long net, judged on a star estimate that
   made the far loads look fast. The estimates and the split were mended
   after that run (runs/compute_tile_estimates.md) and pass the unit tests
   and the reduced tile, but have not run at full size. On the 710 ps
   rehearsal start the same fault gave a 45% TNS cut with the worst slack
   3.0 ps worse (runs/compute_tile_full_eco_710.md). Two attempts have
   missed these bars so far.
4. **The reduced tile carries little work.** Its start (560 ps, hierarchy
   repaired) closes setup and carries one hold violation at the fast corner
   and two slew violations at the slow one.
5. **OpenROAD loses whole nets on read_spef in a hierarchical database.**
   In the OpenROAD build in use, every net that crosses a module boundary
   gets no parasitics at all from read_spef, with or without
   -keep_capacitive_coupling (0.0 fF on the reference case, where the
   known read_spef defect on hierarchical coupling gives 2.0 fF). The tool's
   scenes give each such net a reduced pi-Elmore model from its own SPEF
   record, and the parasitic check then passes. Three unit tests that
   expect the reference report's figures fail (known misses). The
   measurement avoids this by timing flat.
6. **OpenROAD's hierarchical databases cut loads off their drivers.** The
   tree builder splits clock leaf nets into several module nets, and the
   repair steps leave buffered loads on the old net's module net, so the
   hierarchical timer drops their paths (runs/compute_tile_hierarchy.md).
   The flow, the start script and the tool's load repair or refuse this,
   but the repair can only make input ports: OpenROAD's Tcl interface
   cannot set a module port's direction, so a load that would need an
   output port, other than a single-pin cell, stays cut and stops the
   load. None occurred on either tile. The netlist of a repaired database
   has not been compared with the flat netlist by an equivalence check.
7. **R6 congestion delta not met.** A buffer on the split net's route at a
   95% GCell is refused: removed demand is counted in the route's GCell row
   and the new segments one row below (unit test congestion_delta, known
   miss).
8. **Route-and-splice adds DRC violations that the router does not
   report.** Sign-off's routing check on the full tile's result finds 11
   corner-spacing violations (4 on M2, 7 on M3), each between a net that
   the tool split or created and a held neighbour, where the routed start
   passes; the tool's rounds had routed clean by the router's own count.
   On a 40-buffer scratch route, KLayout had found four such markers
   before. The tool's scratch route holds every untouched net as special
   wiring, which may be why the router does not see these corners; that
   was not verified. A check of the spliced result with the router's own
   checker (drt::check_drc, as sign-off runs it) would catch them, but in
   the tool's session it also reports spacing faults between untouched
   nets unless the database is first prepared as sign-off prepares it, so
   it would have to run in a scratch session. Not built.
9. **No output ports are made by edits.** A buffer or clone whose loads
   would need an output port of a module is refused, for the reason given
   in item 6.
10. **The unfixable-hold proof rests on the timer's linear response.** It
   uses the worst hold path per fast scene and measured delay deltas, and
   runs the first test only where the worst setup path passes every point.
11. **Decision time at full size, and a weak setup pass.** A pass stops
   after 40 batches of 200 candidates or 900 s; violations not reached then
   are left with a reason saying so. On the 710 ps full start the three
   rounds' decisions took 2,680, 3,492 and 3,699 s, the first round's setup
   pass stopping at 900 s, where the requirements ask for minutes; no setup
   edit of the setup pass was kept. In one scene session of the frozen
   start (func SS), a summary took 2.3 s, a list of the setup, slew,
   capacitance or fanout violations 0.2 to 0.6 s, a worst path 45 ms, the
   slacks of 200 pins after an edit 0.85 s and the electrical figures of 20
   nets 13 s. Each round now logs its scene time by request. A second
   full-size run, with the mended estimates and the half-way split (commit
   72e8dd9), was stopped after its first round because it could not end
   within the session: that round's decisions took 5,372 s, of which the
   electrical figures of watched nets took 3,285 s in 21 requests (about
   0.65 s a net, each read from the timer's check reports one net at a
   time), edits 714 s, summaries 664 s and slacks 340 s. The electrical
   and setup passes both stopped at their 900 s limit. Almost all of the
   electrical time was a design-wide lookup of the fanout limit made before
   every check; it is now made once a session (commit e245200), and the
   figures of 20 nets took 0.3 s instead of 13.1 s in one scene session of
   the frozen start. No full-size round has run with it yet.
12. **CI time.** The test command takes over an hour on this machine, most
    of it the reduced tile's stock flow, against an aim of twenty minutes.
13. **DMA block (IHP SG13G2) and the netlist drop: not built.** So the
    antenna diode edit (R11) and the extra routed rounds on a kit without
    Vt twins (S1) are untested; ASAP7 has no antenna cell.
14. **Sign-off only in part.** On the reduced tile's earlier start and
    result only slack, electrical, parasitics, placement, routing and
    frozen were run; equivalence, structure, crossings, DRC and the
    function group were not. On the full tile's result placement, routing,
    antenna, equivalence, frozen, slack, electrical and parasitics ran
    (runs/compute_tile_full_eco.md); DRC, LVS, power, structure, crossings
    and the function group did not, since the tool writes no GDS.
15. **Testbench coverage, mutants and four-state runs not measured.**
16. **The measurement's clock check cannot fire on a flat design** unless a
    clock pin is left unconnected. It was seen to fail on the reduced
    tile's unrepaired start read hierarchically (`measure.sh -p`, 249 clock
    pins without a clock).
17. **The flow's hierarchical final netlist loses a feedthrough.** In
    6_final.v the module `bus_if` leaves its output `bus_rsp_rdata`
    undriven, since timing-driven placement removed the 32 buffers that
    had joined it to `rsp_data`, and OpenROAD's writer gives an input port
    no statement when its module net carries an output's name. The
    netlists that the project writes keep the feedthrough. The start
    script and `eco_write` write through the tool's own netlist writer,
    which adds the missing assigns and checks the file against the
    database, and `eco_load` refuses a netlist with the gap. The reduced
    tile's `start.v` and `eco.v` pass all 30 gate-level runs each as
    hierarchical netlists (`gates.sh` at commit 03f4cde,
    runs/compute_tile_small_netlist.md). 6_final.v comes from the frozen
    flow and is still refused (34 nets read with no driver), so the
    gate-level runs of the final database still take its flat netlist. No
    full-size netlist has been written the new way.
18. **Estimates of slow new nets read fast.** A new net is estimated as a
   trunk to its loads' centre; on the frozen start's sampled nets with a
   slow-corner slew of 60 ps or more, its load slews were a median 0.74 of
   the extracted ones (runs/compute_tile_estimates.md). Since the cut-back
   estimate, the clone in the fanout test case is no longer kept (known
   miss); whether that clone would gain once routed was not measured.
19. **Two test runs of one file clash.** The unit runner gives each test
   file one work folder under build/tests/run and empties it at the start,
   so two runs of the same file at once garble each other.
20. **Edits that extraction shows worse are undone only in extra rounds.**
   The review of the previous round's edits after extraction runs only in
   the extra rounds of a kit without Vt twins. On ASAP7 the second routed
   round therefore builds on the first round's edits as they are: on the
   frozen start four nets got a second far-end buffer in front of the
   first round's, whose input was still over the slew limit
   (runs/compute_tile_full_eco.md).
