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
of its result, the bar check, and the planted faults. The reduced tile's
chain runs at normal priority on NUM_CORES threads (all cores unless
given). The testbench, the unit tests (one job a side core) and
the planted faults run beside it at nice 15 (`SIDE_NICE`) on the last
half of the cores (`SIDE_CORES`).
Full-size runs are outside CI, and so is the testbench on the reduced
tile's gate netlists:

    make full          # flow, start, measurement, sign-off and tool run of the 48,000-cell tile
    make release       # the tool's run on the built full start, replay, bars and sign-off of the result
    make gates         # testbench on the synthesized netlist and the final database

## Status

The figures below name the run and commit they come from. Runs are
recorded in runs/.

The following table gives the state of each part.

| Part | State |
|---|---|
| Tool specification, tile specification, review table | written (doc/) |
| Compute tile RTL and smoke testbench | 60 runs pass on both configurations, six tests from five start states (`designs/compute_tile/tb/run.sh` at commit 6fe6a20); on the reduced tile the synthesized netlist and the final database pass all 30 runs each (`designs/compute_tile/tb/gates.sh` at commit cdfeeb0, and again on the 560 ps reduced tile through `make VARIANT=small gates` at commit 42a4341), and so does sign-off's gatesim check (runs/compute_tile_small_gatesim.md); the hierarchical `start.v` and `eco.v` that the start script and the tool write pass all 30 runs each (`gates.sh` at commit 03f4cde, runs/compute_tile_small_netlist.md) |
| Hierarchy of the flow's databases | OpenROAD's tree builder and repair steps cut loads off their drivers in the module nets; the flow, the start script and the tool now repair or refuse this, and the measurement times flat (runs/compute_tile_hierarchy.md). Before this, every figure of the project's own measurement and of the tool was optimistic: the full 710 ps start read -15.0 ps where sign-off reads -117.5 ps |
| Reduced tile through the stock flow | one array cell on two SRAMs in a 50.5 x 48.1 um core at 560 ps (commit 9d55a82), hold repaired at the stock margin (commit 04da3ea), last-gasp setup pass back on (commit 348b1e6), more global-route room on M2 and M3 (commit 16eb74c); 13 min 35 s in CI at commit f7518f5 beside the side pieces, 10 min 57 s alone on 15 idle cores (runs/ci_time.md). Its start carries 4 setup endpoints at func SS (-35.1 ps, TNS -93.5 ps) but no hold violation at an SRAM input (+3.69 ps worst at FF) and no slew violation, both listed misses of the start check (known issue 4) |
| Full tile through the stock flow | new start frozen at 690 ps (commit 8aec426, flow mends of commit bd04246): -64.1 ps at the slow corner, 9.3% of the period, TNS -18.8 ns on 651 endpoints, slew violations 90 / 19 / 26 at SS / TT / FF and none on a dont-touch net in any scene (freeze gate), no hold violation (FF worst +0.399 ps), 63.1% utilization (runs/compute_tile_full_start2.md). The retired start (commit 5e733dc, runs/compute_tile_full_start.md) had 8 slew violations on dont-touch nets and two cells with unconnected supplies. The same flow on the word adder RTL of commit 42447dd (not on the main line) gave a start with 11 SRAM-input hold violators at FF (-7.65 ps worst), setup at 9.8% of the period and editable slew, which fails the freeze gate on one SRAM address net (-4.09 ps of slew at SS) and was not frozen (runs/compute_tile_full_sram_hold.md) |
| Tool, end to end | release 1.1 (commit 3f6db5f, one pass of `make release`, runs/compute_tile_full_release.md): 1 h 22 min, setup TNS cut 99.5% with the worst slack 44.8 ps better, hold and capacitance clean, area +0.008%, decisions of 435.9, 446.1 and 194.4 s a round, both routed rounds clean, and the change list replays to the same netlist and placement; the slew bar is missed (13 / 6 / 8 pins left, best figure 6 / 5 / 5 in the fourth run at commit 30e22dc, runs/compute_tile_full_eco3.md). The run at commit bfd50ec, after the release, met the same bars with slew 19 / 13 / 15, and the run at commit ea63d18, which repairs hold to its margin, met them with slew 16 / 10 / 11 and six hold edits next to the SRAMs (runs/compute_tile_full_margins.md). With last-resort electrical edits, buffers of every size and a clone of the driver before any buffer, the run at commit bc26027 (one pass of `make release`, 1 h 9 min) met the same 8 bars with slew 1 / 0 / 4, the best figure so far, TNS -131.0 ps (99% cut), worst slack -16.8 ps, hold +2.878 ps and area +0.05% (runs/compute_tile_full_last_resort.md). On the reduced tile at 560 ps the tool meets 7 of 8 bars and misses setup with a 42% TNS cut (runs/compute_tile_small_eco2.md, figures at commit 30e22dc, before the reduced flow's last-gasp pass was restored) |
| Noise and stock post-route baseline | on the new full start (`make VARIANT=full noise baseline` at commit 958d1af): the no-edit rerun moved fast-corner hold by 0.44 ps and slow-corner TNS by 160 ps; the stock post-route repair cut TNS by 76% (-18.8 to -4.5 ns, worst slack -64.1 to -40.9 ps), left one hold violation (-0.153 ps) and 65 / 14 / 11 slew violations, for +0.29% area (runs/compute_tile_full_start2.md). The retired start's figures are in runs/compute_tile_full_start.md. Both were run again at commit 30e22dc on a replaced machine with the same figures, and the no-edit rerun again at commit 670b97c with the same figures, and sign-off on the start (`make VARIANT=full signoff`, signoff 1.6d) passed 17 checks, routing, grid and crossings among them, with slack and electrical failing as a start must and frozen stopping on the clock tree (known issue 2) |
| Unit tests | 391 of 397 pass in the unit piece of the CI run at commit f44cee8 (`tests/run.sh -j 7`); the 6 that fail are the listed known misses (tests/known_misses.txt) |
| Planted faults | 32 drawn (tests/faults/table.tsv): of the first 8, 6 caught and 2 shown equivalent and replaced (commit e245200); F009 to F012, drawn with `draw.tcl -seed 1 -tool 4 -since 4b474d6` over the netlist writer, session code and route rule check (commit c567f71), are all 4 caught by the unit tests (`tests/faults/run.sh -j 3 -u 2 -c 1 -b build/tests/logs F009 F010 F011 F012` at commit 43af15f, against the full unit run of that commit). F012 is caught by hierarchy_cut, not by netlist_feedthrough, the test file that its row names. F013 to F017, drawn with `draw.tcl -seed 1 -tool 4 -checks 1 -since 41ecf22 -files eco/route.tcl,eco/dingwall_eco.tcl,eco/repair.tcl,scripts/bars.tcl` over the route failure handling, the pass shares of decision time and the runtime bar (commit 710eada), are all 5 caught: F013 and F017 at that commit (`tests/faults/run.sh -j 2 -u 3 -c 1 -b build/tests/logs`), and F014, F015 and F016, which the suite then missed, once the unit tests of the route failures and the decision budget were in it (`tests/faults/run.sh -j 3 -u 3 F014 F015 F016` at commit 0a4b0ac). F018 to F022, drawn with `draw.tcl -seed 1 -tool 5 -since cc64b78 -files eco/route.tcl,eco/repair.tcl,eco/estimate.tcl,eco/parasitics.tcl,eco/report.tcl` over the corner-spacing neighbours held as fixed wiring, the report's estimate errors and the electrical setup allowance (commit cc4839f), gave 4 caught by route_corner_spacing and report_estimate_errors (`tests/faults/run.sh -j 3 -u 1 -c 1 -b build/tests/logs` at that commit). F021 was missed and is shown equivalent, because the run start that it reads holds every scene before any rule reads it. F023, drawn in its place (commit ac1e7a9), is caught by route_rule_check at that commit (`tests/faults/run.sh -j 1 -u 2 F023`). F024 to F027, drawn with `draw.tcl -seed 1 -tool 4 -since 4cf543b -files eco/timing.tcl,eco/repair.tcl` over the violations threshold (commit ef5cb29), gave 3 caught by scene_threshold (`tests/faults/run.sh -j 3 -u 1 -c 1 -b build/tests/logs` at commit b04d668). F027, which doubles the violations verb's default count, was missed and is shown equivalent, because the repair always sends its own count and the start check's lists, at most one entry a pin, reach a million entries only on a block of over a million pins (more than 21 pins a cell on the full tile). F028, drawn in its place (commit 4830b3d), is caught by scene_threshold at that commit (`tests/faults/run.sh -j 1 -u 3 -c 1 F028`). F029 to F032, drawn with `draw.tcl -seed 1 -tool 4 -since 1daab68 -files eco/repair.tcl` over the last-resort electrical edits (commit 0859681), gave 3 caught by repair_last_resort at commit 00c24b8 (`tests/faults/run.sh -j 1 -u 2 -c 1 F029 F030 F031 F032`). F029, which lets a net take a fourth last-resort edit, was missed, because the one unit case with last-resort edits gave each net a single move, and is caught since the tests of commit 56bf625 bind the limit (`tests/faults/run.sh -j 1 -u 1 -c 1 F029`) |

## Release 1.1

Release 1.1 is commit 3f6db5f. Its run on the frozen full start is `make
NUM_CORES=15 release` in a fresh clone of that commit, with build/ linked
to the cache that holds the start, and it passed from start to end in one
target in 1 h 21 min 55 s (runs/compute_tile_full_release.md). The target
ran the tool, which extracts and measures its result in processes of
their own, replayed the change list on a fresh copy of the start, found
the no-edit rerun up to date, ran sign-off's routing, placement and
antenna checks on the result and the rerun, `bars.tcl`, sign-off's
equivalence, parasitics, slack, electrical and frozen checks on the
result, and the project's clock-tree comparison. The bars are given in
the following table, with the no-edit rerun and the stock post-route
repair of the same start for comparison.

| Bar | Start | No-edit rerun | Stock repair | Release 1.1 | Met |
|---|---|---|---|---|---|
| Slew violations, SS / TT / FF | 90 / 19 / 26 | 90 / 19 / 26 | 65 / 14 / 11 | 13 / 6 / 8 | no (best 6 / 5 / 5, commit 30e22dc) |
| Capacitance violations | 0 | 0 | 0 | 0 | yes |
| Hold violators (FF worst slack) | 0 (+0.399 ps) | 0 (+0.841 ps) | 1 (-0.153 ps) | 0 (+0.415 ps) | yes, with no hold work at full size |
| Setup, func SS: TNS, worst slack | -18,809.9, -64.1 ps | -18,649.6, -64.1 ps | -4,519.0, -40.9 ps | -98.3, -19.3 ps | yes (99.5% cut) |
| Area | 7,050.17 um2 | same | +0.29% | +0.008% | yes |
| Other violations | | | | no worse than the rerun in any scene; sign-off routing 0 markers, placement legal | yes |
| Agreement with the measurement, start and result | | | | within 1.0 ps, counts equal | yes |
| Decision time a round | | | | 435.9, 446.1 and 194.4 s | yes |

Both routed rounds were clean with no retry, because an attempt that
holds corner-spacing neighbours as fixed wiring now sees the whole die
(known issue 8). Sign-off on the result (signoff 1.6d): routing (4 of 4
items, no marker), placement (4 of 4), equivalence (6 of 6) and
parasitics (3 of 3) pass, antenna is not applicable on ASAP7, slack and
electrical fail with the measurement's figures (14 setup endpoints at
-19.3 ps worst, slew 13 / 6 / 8), and the frozen check passes 2 of 3
items and then stops on the clock tree's names (known issue 2), where
`scripts/clock_tree_check.sh` finds the tree unchanged (454 cells, 267
nets). These three are listed in signoff/pending, so later sign-off runs
report them as open. Sign-off's lock, design, bench, DRC, LVS, power and
function checks were not run on the result, since the tool writes no
GDS. The change list replays on a fresh copy of the start to the same
netlist and placement (189,956 lines). `bars.tcl` gives 8 of 9 bars met:

    MISS bar slew: div/FF 8, div/SS 13, div/TT 6, func/FF 8, func/SS 13, func/TT 6
    PASS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 50.4 -> 50.4 ps; func/SS TNS -18809.9 -> -98.3 ps (99% cut), WNS -64.1 -> -19.3 ps
    PASS bar other: no worse than the no-edit rerun in slack and violators of every scene; routing markers 0 -> 0; placement legal; antenna not applicable (the kit has no antenna rules)
    PASS bar runtime: round 1 435.9 s, round 2 446.1 s, round 3 194.4 s (at most 600 s a round)
    bars: 8 met, 1 missed

The same target at commit bfd50ec, after the release, also passed from
start to end (1 h 16 min 43 s) with the same bars met: setup TNS -86.0
ps and worst slack -16.2 ps, hold clean, area +0.011%, slew 19 / 13 / 15
(known issue 1). From commit ea63d18 the scenes list endpoints and pins that meet their
limit by less than the repair margin, so that the tool repairs hold to
its margin (tool specification, section 8.6). The same target at that
commit passed from start to end in 1 h 6 min 33 s and met the same 8
bars: setup TNS -86.4 ps and worst slack -16.2 ps, slew 16 / 10 / 11,
area +0.02%, and fast-corner hold +2.879 ps after six hold edits next to
the SRAMs, each a delay cell on the input of the buffer that drives an
SRAM pin net (runs/compute_tile_full_margins.md). Release 1.0 (commit
e242144) met the same 8 bars with slew 20 / 10 / 17, but its round 2 was undone whole on one routing marker
and its target was finished by hand.

Met: capacitance, hold (with no hold work in release 1.1, six hold edits
next to the SRAMs at commit ea63d18), setup, area, other
violations, agreement, decision time, the replay, a one-target run of
`make release`, and the routing, placement, equivalence and parasitics
checks of sign-off. Open: the slew bar, missed after three attempts
(known issue 1; 1 / 0 / 4 pins left at commit bc26027, after the release),
a frozen start that carries hold violations next to the SRAMs (known
issues 1 and 4), and the other items of the known issues below. CI runs
within twenty minutes (known issue 12).

![edited instances of the full tile in release 1.1](runs/pictures/compute_tile_full_edits.png)

## Known issues

Each entry says what is missed or not built and why. Failing unit tests
stay in the suite and are listed in tests/known_misses.txt.

1. **The slew bar is missed at full size after three attempts, and the
   full start carries no hold violation.** The run at commit bc26027 left
   1 / 0 / 4 slew violations at SS / TT / FF, the best figure so far
   (runs/compute_tile_full_last_resort.md): one slow-corner pin at -0.75
   ps that no candidate reached in any round, on a single-load net whose
   driver had no larger size or faster twin (commit a13c294 gives such a
   net a repeater, not run at full size), and four fast-corner pins
   of one net in array cell (5, 0), at -0.52 to -3.76 ps, made worse
   after extraction by round 2's edits and left to the Vt-only round 3,
   which tries no buffer. It came from three changes after the run at
   commit cefe480: last-resort electrical edits that may spend setup
   slack down to the run start's worst slack (7 / 5 / 8 at commit
   ce05538), splits that try one buffer of each size (7 / 6 / 8 at commit
   a9343d7), and a clone of the driver before any buffer (commit
   bc26027). The history of the bar follows. The fourth run (commit
   30e22dc) left 6 / 5 / 5.
   Release 1.0 (commit e242144) left 20 / 10 / 17, because its round 2 was
   undone whole on one routing marker (item 8). Release 1.1 (commit
   3f6db5f), whose routed rounds were both clean, left 13 / 6 / 8, the run
   at commit bfd50ec 19 / 13 / 15 and the run at commit ea63d18 16 / 10 /
   11. In the last two, 13 and 20 of the slow corner's pin-scenes were
   refused for want of a legal site (NO_SITE) against 7, and round 2 undid
   26 and 27 of round 1's edits as worse after extraction against 4. Why
   these runs differ from release 1.1 was not established. In every run
   the worst pins are the loads of `u_array/net34368` in array cells (6,
   3) and (5, 3): its driver is already the largest buffer (BUFx24, SLVT),
   its loads lie on the worst setup paths of the block, and every buffer
   split of it was refused in func SS by the batch rule, which lets no
   edit take the worst slack below the round's start by more than the
   electrical setup allowance (5 ps). Since commit cefe480 the report lists
   every move tried, and in the run at that commit (slew 13 / 7 / 15,
   runs/compute_tile_full_margins.md) every slow-corner pin left had its
   buffer moves refused in func SS, its upsizes alone finding no site, so
   the slew left is held by the setup allowance near the worst slack,
   which led to the changes above.
   The start's requirements also ask that it carry hold violations
   next to the SRAMs after extraction. The frozen start's worst
   fast-corner hold slack is +0.401 ps, at an SRAM write-data pin, because
   the stock hold repair brings every SRAM input to zero on its estimates
   and the detailed route and extraction then added a little delay to
   each. The first full-size attempt, the word adder RTL of commit
   42447dd through the same flow (runs/compute_tile_full_sram_hold.md),
   gave a start with 11 SRAM-input hold violators at FF (-7.65 ps worst,
   mostly write-data pins that extraction took at least 7.8 ps off), setup
   at 9.8% of the period and editable slew, but one SRAM address net,
   dont-touch since it reaches a macro pin, is 4.09 ps over its slew
   limit at SS, so the start fails the freeze gate and was not frozen.
   It needs a flow mend for that net, and the reduced tile with the same
   RTL a new period, before a freeze. Since commit ea63d18 the tool repairs hold to its margin,
   and its run on the frozen start made six hold edits next to the SRAMs,
   2.6 to 8.6 um from them in GCells 3% to 26% used, so the requirement's
   hold fixes in congested regions next to the SRAMs are shown next to
   the SRAMs but not in congestion.
2. **Sign-off's frozen check stops on the clock tree's names.** Signoff
   1.6d stops this way on the new start and on the fourth and release
   runs' results (KeyError on `u_clk.clkbuf_4_12__f_clk_core`), after
   passing 2 of its 3 items, and again when run once more on release 1.1's
   result and in the run at commit ea63d18. Its traceback shows the lookup of
   that name in the placements that the check reads from the database
   failing; on the retired start's result it stopped on
   `u_clk.clkbuf_2_3_0_clk_core`, and on the reduced tile's earlier result
   the same way. `scripts/clock_tree_check.sh` stands in: it traces the
   tree from the clock ports in both databases and compares every tree
   cell's master, place and orientation and every tree net's pins. It
   finds the new start's tree unchanged in the release run (454 cells, 267
   nets; 451 and 264 on the retired start) and was seen to fail on a copy
   with one tree cell moved by a site.
3. **The retired start's slew and setup misses.** On the retired start
   the tool left 26 slew violations and cut TNS by 62% with the worst
   slack 22.8 ps worse (runs/compute_tile_full_eco.md), through two buffers
   in series at the far end of a long net. On the new start, with the
   mended estimates and the new setup pass, the setup bar is met (known
   issue 1 gives the slew figures).
4. **The reduced tile carries no hold work at an SRAM input, and this
   target is not met.** Its flow repairs hold with the stock margin
   (0 ps) and, since commit 348b1e6, runs the stock last-gasp setup pass
   as well. Three attempts to find a legitimate cause missed, each one
   flow run (run record "Reduced compute tile: hold at the SRAM inputs"):
   the last-gasp pass back on (+3.09 ps worst at FF), two banks in a
   79.9 um core (+0.23 ps, the best figure, with setup at only 2.7% of
   the period) and three banks in a 109.1 um core (+1.48 ps, with no
   setup violation left at 560 ps). Both bank changes were undone. With
   the global-route room of commit 16eb74c the worst is +3.69 ps. Every
   SRAM input is driven straight from a register, the stock hold repair
   leaves the closest one about 5 ps above zero on its estimates, and
   extraction moves these slacks by a few ps either way.
   `scripts/start_check.sh` reports the check as a listed miss
   (tests/known_misses.txt). A fourth attempt fed the SRAM address from
   an adder (a run's base word plus its step) in the cycle in which the
   SRAMs sample it, commits 6816e77 to 42447dd (run record "Reduced
   compute tile: hold at the SRAM inputs, design change"). The stock hold
   repair adds a buffer at a driver only where the failing loads keep
   more setup slack than the buffer's slow-corner delay (about 150 ps),
   and every address path kept one such driver, so the start got one
   address pin at -1.28 ps at FF, a 0.3 ps repair remainder that
   extraction took off, and lost its setup violations (+7.95 ps at 560
   ps). The change was undone (commit 7c2ee1f), since the start misses its
   setup window and the RTL is a frozen input of the full start.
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
7. **R6 shown on a test case only.** A buffer on the split net's route at
   a 95% GCell is accepted and one five rows off the route is refused (unit
   test congestion_delta). The refusal that this test used to show came
   from the demand estimate, whose L routes put the removed connection in
   the row of the load's GCell and the new one in the route's row
   (runs/compute_tile_congestion.md). The report now lists every hold
   edit next to a macro with its GCell's usage at the start and after
   routing, but the reduced tile's only such edit is a Vt swap, and no
   full-size run has used the mended estimate or written that section.
8. **Route-and-splice: corner spacing mended, at the cost of whole-die
   attempts.** The scratch session holds untouched nets as special
   wiring, to which the router keeps no corner spacing, so releasing a
   neighbour named by a corner-spacing marker only moved the conflict one
   net further out. Since commit 969e303 such a neighbour is held as
   ordinary wiring marked FIXED in the next attempt (tool specification,
   section 11), and since commit 0995262 that attempt sees the whole die,
   because in a window a held neighbour that crosses the edge could only
   stay special wiring. The unit test route_rule_check had failed with the
   whole-die attempt (commit 8610410, then reverted) because its planted
   fault landed beside a routed net of another edit, so that the marker
   rightly failed both edits; the test now plants beside a held net
   (commit 3f6db5f). In the release run at commit 3f6db5f both routed
   rounds were clean with no retry, round 2 at the third attempt of its
   first window, where the run at commit e242144 had been undone whole on
   one marker. Each whole-die attempt took 3 to 4 minutes at full size,
   and holding every net this way would cost minutes of pin access.
9. **No output ports are made by edits.** A buffer or clone whose loads
   would need an output port of a module is refused, for the reason given
   in item 6.
10. **The unfixable-hold proof rests on the timer's linear response.** It
   uses the worst hold path per fast scene and measured delay deltas, and
   runs the first test only where the worst setup path passes every point.
11. **Decision time is held by a budget, not by faster decisions.** Each
   round's passes stop at their shares of `decision_seconds` (540 s), so
   release 1.1's rounds decided in 435.9, 446.1 and 194.4 s, against
   2,680 to 3,805 s on the retired start (runs/compute_tile_full_eco3.md).
   The electrical, setup and final setup passes stopped at their shares,
   so violations that they did not reach are left for the next round. The
   scene requests themselves are as slow as before: in release 1.1's
   first round, 60 edit requests took 142 s and 45 slack reads 109 s. The
   hold proof was outside the budget until commit 3ca9206 (review finding
   T21). It now proves one endpoint at a time and stops, like the hold
   pass after it, once the round has spent the whole of
   `decision_seconds`, so the endpoints that it did not reach are not
   listed as unfixable. On the test case with a 2 s budget the round now
   decides in 2.9 s, against 6.1 to 9.7 s before (unit test
   decision_budget). At full size the start has no hold violation, so the
   runs at commits bfd50ec and ea63d18, which have this change, ran no
   proof, and whether
   what the passes leave of the budget (at least 5%) is enough for the
   proof is not known. Stopping on
   wall-clock time makes the decisions depend on the machine's load (T24).
12. **CI meets twenty minutes, with little to spare on a slower
    machine.** A fresh-clone run of `.ci/run` at commit f7518f5
    (NUM_CORES=15, empty HOME, idle machine) on the machine before the
    current one passed all 15 pieces in 19 min 18 s, the reduced flow taking
    13 min 35 s and the tool run and bars 5 min 32 s after it
    (runs/ci_time.md). CI's own run of commit 4cf543b took 1,096 s, and a
    fresh-clone run of that commit here 23 min 22 s. The side pieces now
    run on half of the cores, one unit test file a core, and each fault
    row runs the test file that caught it first. The margin is 45 s in
    one run, and the chain of flow, tool run and bars alone is about 17
    minutes on an idle machine, so a loaded or slower machine will miss
    the aim. On the machine that replaced it, the same command at commit
    1daab68 passed in 11 min 25 s with every piece shorter in about the
    same ratio (flow 7 min 53 s), so the gain is the machine's, and at
    commit 9a07dae, with 68 more unit tests, in 11 min 0 s, and at commit
    f44cee8 in 10 min 44 s. The unit
    test decision_budget bounds a round's wall time, so
    it fails when its cores are overloaded, as it did with ten test files
    on seven cores (run at commit 25335ff). The reduced setup bar (item
    21, 36% cut) is a listed miss.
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
    gate-level runs of the final database still take its flat netlist. The
    new full start's start.v was written the new way (`make VARIANT=full
    start`), but no full-size netlist has been simulated.
18. **Estimates of slow new nets read fast.** A new net is estimated as a
   trunk to its loads' centre; on the frozen start's sampled nets with a
   slow-corner slew of 60 ps or more, its load slews were a median 0.74 of
   the extracted ones (runs/compute_tile_estimates.md). Since the cut-back
   estimate, the clone in the fanout test case is no longer kept (known
   miss); whether that clone would gain once routed was not measured.
19. **Two test runs of one file clash.** The unit runner gives each test
   file one work folder under build/tests/run and empties it at the start,
   so two runs of the same file at once garble each other.
20. **The review of edits after extraction at full size.** In the sixth
    run it stopped round 2 while undoing a round-1 buffer, because the
    extraction's record of the net that the buffer had split still named
    the buffer's input (ECO-0201); commit 9487c8d treats such a record as
    no longer matching the net (unit test undo_after_extraction, which
    fails on the commit before). In the release run the review undid 4
    edits of round 1 without fault. Which edits it undid was not read.
21. **The setup bar is missed on the reduced tile.** The setup pass now
    works worst path first, Vt swaps before sizing, pin swaps, buffering
    and cloning, and every round reviews the last round's edits after
    extraction (merge 5e053d3). On the reduced tile at 560 ps it cuts TNS
    by 42% (-104.1 to -60.0 ps) and improves the worst slack by 15.7 ps,
    where the earlier pass cut 2% and lost 1.4 ps, but 3 endpoints still
    fail and the bar asks for 70% (runs/compute_tile_small_eco2.md). Its
    decisions take three times as long there, and it has not run at full
    size.
22. **Open findings of the reviews of the repair passes and the routing**
    (design review, section 4, T1 to T38): among them, the route
    check ignores markers that name no routed net, so a resized cell under
    a held wire could leave a short that only sign-off would see (T8), the
    rule check's fixed 0.5 um margin is below the top-metal spacing of IHP
    SG13G2 (T9), a marker on a long released neighbour can be given to an
    unrelated edit within 5 um of it (T12), an edit undone after routing
    leaves a setup edit charged to its pin in place (T15) and gets no other
    fix (T16), a round undone whole is not reported (T11, T23), and
    stopping passes on wall-clock time makes the change list depend on the
    machine's load (T24). The runtime bar now has its number (T3). T11,
    T21 and T22 are mended in part, T21 by holding the hold proof to the
    round's decision time (commit 3ca9206, item 11). The
    electrical setup allowance has no margin against extraction (T29) and
    no total in a round (T28), and the hold margin pools the loads of
    every edited net, so buffers with many loads can hide the error of
    delay cells (T36). T26 is mended in part and T33 in the specification.
    The tests that the table marks as planned are not built.
23. **The user guide's bar check was not followed.** The second
    walkthrough (runs/user_guide_walkthrough.md, commit 50e14f8) wrote a
    configuration from the guide, ran the tool, read the report, measured
    the result, replayed the change list on a fresh start and tried 34
    bad inputs and commands, and the guide was mended where it was wrong
    or silent. The bar check and sign-off of its section 5.4, the memory
    figure of section 8.1, and the route, legalization, netlist-writer,
    cut-load and scene errors were not followed.
24. **The back-out restore fix has no test that fails without it.** The
    unit test backout_restore_record keeps a resize, saves the same nets
    again, and backs out a second edit on them. It passes on the restore
    code both before and after commit 42a4341, because on the test case
    the timer keeps each net's wire network after a resize. The zero wire
    total was seen only on the reduced compute tile, after two kept pin
    swaps of one cell in two batches (runs/compute_tile_small_eco2.md),
    and only the reduced tile's tool run, which now ends its rounds,
    speaks for the fix.
25. **Findings of the second user guide walkthrough, not mended in the
    tool.** A `cells -buffer` or `-delay` master that is not in the
    database passes `eco_load` and stops the first `eco_repair` with
    ECO-0302, and empty lists stop it with the uncoded error "repair: the
    configuration allows no buffer or delay cell". Both leave the design
    untouched, but neither is the configuration error (ECO-0101) at load
    that bad input should give. A round undone after a failed route or
    extraction leaves no note in the report, which keeps the round's
    decision time and the reasons of its undone attempts. The reduced
    tile's run kept three pin swaps of the same two pins of one cell in
    round 2, which cancel to one.
26. **An undo after the maps were rebuilt: mended, shown on the test
    case.** From commit 30e22dc the undo of an earlier round's edit read
    the congestion demand of every victim before any of them was undone,
    so a victim whose output net a later victim split again was read with
    that split in place. On the test case, undoing a buffer with a second
    buffer on its output net left two GCells 1.0 and 0.5 tracks below the
    rebuilt usage. Since commit 407652e each victim's demand is read just
    before its own inverse is applied, after its dependants are undone
    (tool specification, section 10), and unit test
    undo_after_map_rebuilt passes. The run at commit bfd50ec used it, but
    its congestion maps were not compared with a rebuilt map.
27. **The report's estimate errors: mended, and run at full size once.**
    Until commit 652f429 they put the setup and the hold slack error of
    every load pin in one list, which also fed the auto hold margin, and
    left out the loads of a buffer's new net. Since that commit the hold
    and setup errors are kept apart, only the hold errors set the margin,
    and the new net of a buffer or clone counts among the edited nets
    (tool specification, sections 8.6 and 13; unit test
    report_estimate_errors). In the run at commit bfd50ec round 1's hold
    errors have a median of 0.007 ps and a 95th percentile of 0.175 ps
    over 141,042 figures, its setup errors 0.037 and 1.176 ps, and its
    slew errors 0.0% and 0.012% of the limit; the Vt-only round's hold
    margin was 0.157 ps. Release 1.1's report, made before the change,
    pools hold and setup (0.004 and 0.235 ps in round 1), and release
    1.0's gave its undone round 2 a row that set a hold margin of 41.7 ps,
    which commit 1b21082 mended.
28. **Commits after release 1.1.** Commits 652f429 (estimate errors),
    407652e (undo demand), 3ca9206 (the hold proof held to the decision
    time) and 2164297 (a neighbour held as fixed wiring is never released
    by a later marker of another kind, as the routing section of the tool
    specification requires) change eco/ after release 1.1 (commit
    3f6db5f). The release target ran at commit bfd50ec, which holds all
    four, with the figures of item 1 and the same bars met. Commit ea63d18
    (repair to the margins) changes the scenes' violation lists, and the
    release target ran at that commit with the same bars met (item 1).
    Commit 728dba5 after it refuses a nan or infinite threshold and was
    not run at full size. The release target then ran at commits cefe480,
    ce05538, a9343d7 and bc26027 (items 1 and 32). After bc26027, commit
    a13c294 gives a single-load net a repeater, for the one slow-corner
    pin that no candidate reached, and was not run at full size, and
    commit 7aadfc1 puts three copies of one loop of the repair into a
    helper with the same unit results; the other commits after it change
    documents, tests and the known-miss text only.
29. **Margins reach hold and slew, not capacitance.** The electrical pass
    asks for capacitance violations with no threshold, although the
    option table gives `slew_margin_pct` as the slew and capacitance
    margin (known miss of unit test scene_threshold). The slew threshold
    is the margin of the smallest slew limit among the pins that violate
    when the round starts, so a start with no slew violation gets no slew
    margin, and pins with larger limits get less than the margin asks.
    Neither start has a capacitance violation.
30. **No reason code for a mix of NO_SITE and CONGESTION.** Where a
    violation's moves met only NO_SITE and CONGESTION, the report gives
    the first move's code, although the rule after the reason table of the
    tool specification (section 13, Report) lets either stand only where
    every move met it, and the table has no code for that mix (known miss
    of unit test report_moves_tried).
31. **Threshold lists longer than 2,000 pins are not tested.** A slew or
    capacitance list with a threshold asks the check report for 2,000
    rows and doubles the count while every row returned lies below the
    threshold. No unit test case has that many pins (minitile has about
    1,200 pin connections), so no unit test runs the doubling.
    Planted fault F028 would repeat rows there, and the unit tests catch
    it only where a list is empty. The fault pools hold no shell script, so
    scripts/side.sh, which keeps the side pieces of CI on their cores, has
    no planted fault.
32. **Open points of the electrical repair at full size.** The report
    gives REJECTED_IN_SCENE with the scene for a refused edit but not
    which part of the acceptance rule refused it, its setup cost or a new
    violation on its own net, so the refusals of the last slew nets were
    read from the moves tried. The review of the last round's edits
    undoes an edit whose target is worse after extraction than before it,
    whatever made it worse, and round 2 undid 39 to 51 of round 1's edits
    in the runs at commits ce05538 and bc26027 against 10 at commit
    a9343d7; which of them other edits of the round had made worse was
    not read. The Vt-only round tries no buffer or clone, so a net made
    worse by round 2's edits keeps its violation (four fast-corner pins
    at commit bc26027). The hold cost of a last-resort edit is neither
    limited nor charged to the hold reserve (design review T44, open),
    and the module move still comes after every buffer size under the
    limit of 6 candidates a net (T45).
