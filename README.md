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
clock. A 1 x 1 reduced configuration of the same RTL runs in CI.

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
states (zeros, all ones and three random seeds) with the reset-domain
crossing check over the synthesized netlist, the freeze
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

    make full          # flow, start, measurement, no-edit rerun, stock repair, sign-off, tool run, replay, bars and sign-off of the 48,000-cell tile
    make release       # the tool's run on the built full start, replay, bars and sign-off of the result
    make gates         # testbench on the synthesized netlist and the final database (VARIANT=full for the full tile)

## Status

The figures below name the run and commit they come from. Runs are
recorded in runs/.

The following table gives the state of each part.

| Part | State |
|---|---|
| Tool specification, tile specification, review table | written (doc/) |
| Compute tile RTL and smoke testbench | with the word adder, the register and reset mend (starts judged on clk_cfg against STATUS.busy, a run's settings held from its start, run flags, reset-domain crossings closed, array_phase; commits 57fc695, 10d0d48 and c699680) and the array reset mend (a run's end taken only with ready_sync high, an SRAM port with no asynchronous reset, the divider stopped at a clock edge; commits a6b9131 and 788548f): `designs/compute_tile/tb/run.sh` passes 131 of 131 at commit 24e78b6, thirteen tests from five start states on both configurations and the reset-domain crossing check over the synthesized netlist, which checks every SRAM input, the clock among them, against every reset. div_mode changes only while rst_array_n is low and clk_array is stopped low after its fourth rising edge in that reset (tile specification, sections 3 and 6; design review C5); the testbench stops clk_array for its own changes and checks every change against the rule, which fails the tests div and reset_done in all their entries on the stimulus before commit 24e78b6. The test reset_done fails in all 10 entries on the RTL before the array reset mend (commit be71347), and the crossing check finds 98 unlisted SRAM-input crossings there and 14 (the SRAM clock from the divider) on commit a6b9131. The six tests of the first mend fail on the RTL before it, and the crossing check finds 264 unlisted crossings there (commit bdcf6ef). Gate level (`gates.sh`, 13 tests from 5 start states a netlist): on the reduced tile of the CI run of commit e26361b at 475 ps the synthesized netlist, the final database and the start's and the tool's `start.v` and `eco.v` pass 260 of 260; on the full tile of the array reset mend the synthesized netlist passes 65 of 65, and the final database and the start's `start.v` pass the 12 older tests (120 of 120) while reset_done ran into the 120 s time-out of an RTL test at nice 19 beside the tool run (since commit 1e7d871 a gate netlist's test has 600 s); run again with `BENCH_TESTS=reset_done` and that time-out, reset_done passes on both (10 of 10, 128 to 137 s each), and the tool's `eco.v` passes 65 of 65. With the testbench of commit 24e78b6 (`gates.sh` with the netlists given): the reduced tile's synthesized netlist, final database, `start.v` and `eco.v` of the scratch build at 475 ps pass 260 of 260, and the full tile's `eco.v` and `start.v` of the array reset mend pass 130 of 130. Earlier gate-level figures are in runs/compute_tile_small_gatesim.md, runs/compute_tile_small_netlist.md and the run records of the earlier starts |
| Hierarchy of the flow's databases | OpenROAD's tree builder and repair steps cut loads off their drivers in the module nets; the flow, the start script and the tool now repair or refuse this, and the measurement times flat (runs/compute_tile_hierarchy.md). Before this, every figure of the project's own measurement and of the tool was optimistic: the full 710 ps start read -15.0 ps where sign-off reads -117.5 ps |
| Reduced tile through the stock flow | one array cell on two SRAMs in a 50.5 x 48.1 um core at 475 ps (tile specification, section 8.4), with the nets on its ports repaired before detailed routing as the full tile's are (since commit 3bb3242, and by a step of its own since commit e91e67e). On the RTL of the array reset mend its start at 515 ps had no setup and no hold work (CI run of commit 5448739), so the period was derived again. At 475 ps (scratch build, and the CI run of commit e26361b, which gave the same start) it has 5 setup endpoints at func SS (-20.547 ps, TNS -82.6 ps) and 2 SRAM-input hold endpoints at FF (-4.728 ps), and no editable slew violation (known issue 4). runs/compute_tile_small_start5.md; earlier starts: runs/compute_tile_small_start4.md, runs/compute_tile_small_start3.md and runs/compute_tile_small_start.md |
| Full tile through the stock flow | the RTL of the array reset mend at 700 ps laid out by `make NUM_CORES=15 full` in a fresh clone of commit 788548f with an empty build folder (flow input stamp eb9a7f75, the same at commits e26361b and 96defb2; runs/compute_tile_full_start5.md) is the frozen start: freeze gate passed, no violator on a dont-touch net in any scene; -60.918 ps at func SS, 8.7% of the period, inside the 5 to 10% window, TNS -17.6 ns on 644 endpoints, 4 SRAM-input hold violators at FF (-8.761 ps worst), slew violations 40 / 13 / 22 at SS / TT / FF, 7,107.4 um2 of standard cells. Sign-off on it passed 17 checks (crossings 12 of 12, equivalence, IR drop 1.387% on VDD and 0.769% on VSS against the 2% limit) with slack, electrical and frozen open as signoff/pending allows. The start of the register and reset mend at 690 ps (commit 3bb3242, runs/compute_tile_full_start4.md) read -71.983 ps, 10.4% of the period and past the window, and was retired with that RTL; the two starts before it failed sign-off's port_buffers check (commit 57fc695) and the freeze gate (commit 10d0d48). Before that mend: word adder start frozen at 690 ps (commit 6511a7b, runs/compute_tile_full_start3.md): -63.2 ps, 9.2% of the period. The start of commit 8aec426 (runs/compute_tile_full_start2.md) was retired because it carries no hold violation; every tool figure before commit fec64cb comes from it. The start of commit 5e733dc (runs/compute_tile_full_start.md) was retired for 8 slew violations on dont-touch nets and two cells with unconnected supplies |
| Tool, end to end | on the frozen start of the array reset mend the tool at commit e26361b met 8 of 9 bars: hold clean (+10.594 ps at FF), capacitance 0, func SS TNS cut 99.8% (-17,648.8 to -33.5 ps) with the worst slack raised from -60.918 to -10.145 ps, the div mode's worst slack unchanged (56.476 ps), area +0.05%, other violations no worse than the rerun, agreement before and after, and rounds of 454.1, 429.8 and 178.2 s; it missed slew (2 / 2 / 2 left, 40 / 13 / 22 at the start); the change list replays to the same netlist and placement, and `make full` passed at commit 96defb2 (known issue 37, section "Tool run on the start of the array reset mend"). On the start of commit 3bb3242 the tool at commit a12a014 met 7 of 9 bars, missing slew (23 / 22 / 23) and the div mode's worst slack by 0.074 ps (runs/compute_tile_full_start4.md). On the word adder start, the first run (commit fec64cb, `make VARIANT=full eco` then `make release`, runs/compute_tile_full_start3.md) met all 9 bars: slew 0 / 0 / 0, capacitance 0, hold clean (+2.189 ps at FF after 8 hold edits next to the SRAMs), setup TNS -19,592.0 to -117.2 ps (99% cut) and worst slack -63.2 to -16.9 ps, area +0.04%, decisions of 379.1, 146.3 and 43.2 s a round, routing 0 markers, the change list replays to the same netlist and placement, and the clock tree is unchanged. On the start of commit 8aec426: release 1.1 (commit 3f6db5f, runs/compute_tile_full_release.md) met 8 of 9 bars with slew 13 / 6 / 8, and the best of the later runs, at commit bc26027, met the same 8 with slew 1 / 0 / 4 (runs/compute_tile_full_last_resort.md; the runs between them in known issue 1). On the reduced tile of the array reset mend at 475 ps the tool met 8 of 9 bars, with setup cut 19% (known issue 35; runs/compute_tile_small_start5.md), after a fix of the change list for edits that a failed route undoes (commit 925ea67). On the reduced tile of the register and reset mend it met all 9 bars on three starts (setup cut 73% and 80%) and 8 of 9 on the starts of commits c699680 and 3bb3242 (setup cut 67% and 64%; runs/compute_tile_small_start4.md); on the reduced word adder start before the mend it cut 0%, and at 560 ps before the word adder 42% (runs/compute_tile_small_eco2.md) |
| Noise and stock post-route baseline | on the frozen start of the array reset mend (the clean-clone run of section "Tool run on the start of the array reset mend"): the no-edit rerun moved func SS TNS by 56.4 ps and its worst slack by 0.338 ps, and FF hold by less than 0.001 ps; the stock post-route repair cut TNS by 69% (-17.6 to -5.6 ns) but left the worst slack 17.1 ps worse (-78.0 ps), cleared hold (+1.136 ps) and left 29 / 14 / 13 slew violations, for +0.24% area. On the start of commit 3bb3242 the stock repair cut TNS by 70% with the worst slack at -57.1 ps, and on the word adder start by 71% with the worst slack 5.0 ps worse (runs/compute_tile_full_start4.md, runs/compute_tile_full_start3.md). The figures of the earlier starts are in their run records |
| Unit tests | 453 of 459 pass in the unit piece of the fresh-clone CI run at commit 01e8040 (`tests/run.sh`, one file a side core, beside gate-level runs of both tiles), as at commit e26361b; the 6 that fail are the listed known misses (tests/known_misses.txt). route_failure_replay, new at commit 925ea67, fails on the code before it with ECO-0301. decision_budget bounds its round by the larger of the budget and the round's preparation since commit dcc3357 (known issue 12) |
| Planted faults | 32 drawn (tests/faults/table.tsv): of the first 8, 6 caught and 2 shown equivalent and replaced (commit e245200); F009 to F012, drawn with `draw.tcl -seed 1 -tool 4 -since 4b474d6` over the netlist writer, session code and route rule check (commit c567f71), are all 4 caught by the unit tests (`tests/faults/run.sh -j 3 -u 2 -c 1 -b build/tests/logs F009 F010 F011 F012` at commit 43af15f, against the full unit run of that commit). F012 is caught by hierarchy_cut, not by netlist_feedthrough, the test file that its row names. F013 to F017, drawn with `draw.tcl -seed 1 -tool 4 -checks 1 -since 41ecf22 -files eco/route.tcl,eco/dingwall_eco.tcl,eco/repair.tcl,scripts/bars.tcl` over the route failure handling, the pass shares of decision time and the runtime bar (commit 710eada), are all 5 caught: F013 and F017 at that commit (`tests/faults/run.sh -j 2 -u 3 -c 1 -b build/tests/logs`), and F014, F015 and F016, which the suite then missed, once the unit tests of the route failures and the decision budget were in it (`tests/faults/run.sh -j 3 -u 3 F014 F015 F016` at commit 0a4b0ac). F018 to F022, drawn with `draw.tcl -seed 1 -tool 5 -since cc64b78 -files eco/route.tcl,eco/repair.tcl,eco/estimate.tcl,eco/parasitics.tcl,eco/report.tcl` over the corner-spacing neighbours held as fixed wiring, the report's estimate errors and the electrical setup allowance (commit cc4839f), gave 4 caught by route_corner_spacing and report_estimate_errors (`tests/faults/run.sh -j 3 -u 1 -c 1 -b build/tests/logs` at that commit). F021 was missed and is shown equivalent, because the run start that it reads holds every scene before any rule reads it. F023, drawn in its place (commit ac1e7a9), is caught by route_rule_check at that commit (`tests/faults/run.sh -j 1 -u 2 F023`). F024 to F027, drawn with `draw.tcl -seed 1 -tool 4 -since 4cf543b -files eco/timing.tcl,eco/repair.tcl` over the violations threshold (commit ef5cb29), gave 3 caught by scene_threshold (`tests/faults/run.sh -j 3 -u 1 -c 1 -b build/tests/logs` at commit b04d668). F027, which doubles the violations verb's default count, was missed and is shown equivalent, because the repair always sends its own count and the start check's lists, at most one entry a pin, reach a million entries only on a block of over a million pins (more than 21 pins a cell on the full tile). F028, drawn in its place (commit 4830b3d), is caught by scene_threshold at that commit (`tests/faults/run.sh -j 1 -u 3 -c 1 F028`). F029 to F032, drawn with `draw.tcl -seed 1 -tool 4 -since 1daab68 -files eco/repair.tcl` over the last-resort electrical edits (commit 0859681), gave 3 caught by repair_last_resort at commit 00c24b8 (`tests/faults/run.sh -j 1 -u 2 -c 1 F029 F030 F031 F032`). F029, which lets a net take a fourth last-resort edit, was missed, because the one unit case with last-resort edits gave each net a single move, and is caught since the tests of commit 56bf625 bind the limit (`tests/faults/run.sh -j 1 -u 1 -c 1 F029`) |

## Tool run on the start of the array reset mend

The start is the full tile of the array reset mend at 700 ps, laid out
by `make NUM_CORES=15 full` in a fresh clone of commit 788548f with an
empty build folder (flow 1 h 30 min, runs/compute_tile_full_start5.md).
The clone was checked out at commit e26361b while the flow ran, whose
flow inputs are the same (input stamp eb9a7f75) and which adds the
tool's route failure fix (commit 925ea67). That target ran the start,
its measurement and the no-edit rerun, and was stopped as the stock
repair began, so that the tool could run beside it:
`make NUM_CORES=15 VARIANT=full eco replay` and `make NUM_CORES=15
VARIANT=full baseline` ran at the same time in the same clone (tool 1 h
14 min). The freeze gate passed on the start (`make freeze`). With the
setup bar's listing removed and the slew bar's rewritten (commit
96defb2), `make NUM_CORES=15 full` in the same clone, checked out at
commit 96defb2, found the flow, the start, the rerun, the stock repair
and the tool run up to date and ran the measurements, sign-off of the
start, the replay, the bars and sign-off of the result, with exit status 0 in 31 min.
The bars are given in the following table.

| Bar | Start | No-edit rerun | Stock repair | Tool | Met |
|---|---|---|---|---|---|
| Slew violations, SS / TT / FF | 40 / 13 / 22 | 40 / 13 / 22 | 29 / 14 / 13 | 2 / 2 / 2 | no |
| Capacitance violations | 0 | 0 | 0 | 0 | yes |
| Hold violators (FF worst slack) | 4 (-8.761 ps) | 4 (-8.761 ps) | 0 (+1.136 ps) | 0 (+10.594 ps) | yes |
| Setup, func SS: TNS, worst slack | -17,648.8, -60.918 ps | -17,705.2, -60.580 ps | -5,558.9, -78.032 ps | -33.5, -10.145 ps | yes (99.8% cut) |
| Setup, div SS worst slack | 56.476 ps | 56.399 ps | 56.428 ps | 56.476 ps | yes |
| Area | 7,107.41 um2 | same | +0.24% | +0.05% | yes |
| Other violations | | | | no worse than the rerun in any scene | yes |
| Agreement with the measurement, start and result | | | | within 1.0 ps, counts equal | yes |
| Decision time a round | | | | 454.1, 429.8 and 178.2 s | yes |

    MISS bar slew: div/FF 2, div/SS 2, div/TT 2, func/FF 2, func/SS 2, func/TT 2 (known miss: ...)
    PASS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 56.476 -> 56.476 ps; func/SS TNS -17648.8 -> -33.5 ps (100% cut), WNS -60.918 -> -10.145 ps
    PASS bar runtime: round 1 454.1 s, round 2 429.8 s, round 3 178.2 s (at most 600 s a round)
    bars: 8 met, 1 missed

The slew violations left are the inputs of the flow's buffer
`u_array/place33135` and of round 2's buffer `eco_2_14322` in array
cell (10, 2), -3.94 ps worst at SS and -4.45 ps at FF. Both read worse
after round 2's extraction, the Vt-only round 3 tries no buffer, and
every split and halfway buffer for them was refused at func SS for new
electrical violations (known issue 37). The tool made 8,563 edits (4,629
resizes, 48 buffers, 2 clones and 3,884 places), and the change list
replays on a fresh copy of the start to the same netlist and placement
(191,350 lines). The stock repair cut TNS by 69% but left the worst
slack 17.1 ps worse than the start.

Sign-off on the result (signoff 1.6d): equivalence (6 of 6) and
parasitics (3 of 3) pass; electrical is open on slew alone (2 pins in
each scene, the worst `u_array/place33135/A` at 84.5 ps at FF against
80 ps), slack is open with 5 func SS setup endpoints at -10.1 ps worst,
both as signoff/pending lists them, and the frozen check stops on the
clock tree's names (KeyError on `u_mem.sram_clkbuf_11`, known issue 2),
where `scripts/clock_tree_check.sh` finds the tree unchanged (455 cells,
267 nets). Sign-off on the start passed 17 checks (crossings 12 of 12,
equivalence, IR drop 1.387% on VDD and 0.769% on VSS against the 2%
limit), with slack, electrical and frozen open as signoff/pending
allows. The testbench passes on the tool's `eco.v` (`gates.sh
compute_tile`, 65 of 65).

The run on the previous start, of commit 3bb3242 at 690 ps, with the
tool at commit a12a014, met 7 of 9 bars there (slew 23 / 22 / 23 and
the div mode's worst slack missed; runs/compute_tile_full_start4.md).

## First run on the word adder start

The full start frozen at commit 6511a7b carried setup, slew and hold
work, the hold violations at SRAM inputs. Its RTL predates the register
and reset mend, and the start of commit 3bb3242 has replaced it. The
tool at commit fec64cb met
every bar on it in its first run (`make NUM_CORES=15 VARIANT=full eco`,
34 min, then `make NUM_CORES=15 release`, which found the tool run and
the rerun up to date and stopped once on the slew bar's listed miss, then
passed in 12 min 34 s with that entry removed;
runs/compute_tile_full_start3.md). The bars are given in the following
table, with the no-edit rerun and the stock post-route repair of the same
start.

| Bar | Start | No-edit rerun | Stock repair | Tool | Met |
|---|---|---|---|---|---|
| Slew violations, SS / TT / FF | 81 / 41 / 47 | 81 / 41 / 47 | 48 / 10 / 9 | 0 / 0 / 0 | yes |
| Capacitance violations | 0 | 0 | 0 | 0 | yes |
| Hold violators (FF worst slack) | 11 (-7.703 ps) | 11 (-7.712 ps) | 0 (+3.224 ps) | 0 (+2.189 ps) | yes |
| Setup, func SS: TNS, worst slack | -19,592.0, -63.2 ps | -19,611.9, -63.2 ps | -5,642.0, -68.2 ps | -117.2, -16.9 ps | yes (99% cut) |
| Area | 7,083.62 um2 | same | +0.28% | +0.04% | yes |
| Other violations | | | | no worse than the rerun; routing 0 markers, placement legal | yes |
| Agreement with the measurement, start and result | | | | within 1.0 ps, counts equal | yes |
| Decision time a round | | | | 379.1, 146.3 and 43.2 s | yes |

Sign-off on the result: equivalence, parasitics, routing, placement and
electrical pass; slack is open with 16 endpoints at -16.9 ps (the bar
asks a 70% cut, not zero); frozen stops on the clock tree's names (known
issue 2), where `scripts/clock_tree_check.sh` finds the tree unchanged
(442 cells, 259 nets). The eight hold edits next to the SRAMs lie 2.2 to
12.0 um from them in GCells at most 24% used, so hold fixes in congested
regions next to the SRAMs are not shown (known issue 1). This is one
run, and a second pass of `make NUM_CORES=15 release` at commit 601ca05,
with the filler refill of commit 16a1562, met all 9 bars again in one
target in 48 min 50 s (TNS -116.5 ps, worst slack -17.2 ps, area +0.04%,
decisions of 420.8, 178.5 and 31.0 s). The slew bar that these runs met
was missed on the earlier start (known issue 1).

![placement of the word adder start](runs/pictures/compute_tile_full_placement_6511a7b.png)

## Release 1.1

Release 1.1 is commit 3f6db5f, run on the full start of commit 8aec426,
which has since been retired. Its run on that start is `make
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

Met on the word adder start at commit fec64cb: every bar, the replay,
and the routing, placement, equivalence, parasitics and electrical checks
of sign-off. Met in release 1.1 on the start of commit 8aec426:
capacitance, hold (with no hold work there), setup, area, other
violations, agreement, decision time, the replay and a one-target run of
`make release`; its slew bar was missed after three attempts (known issue
1; 1 / 0 / 4 pins left at commit bc26027). Met on the frozen start of
the array reset mend at commit e26361b: every bar but slew, the replay,
equivalence and parasitics, and `make full` at commit 96defb2. Open: the
slew bar there (2 / 2 / 2 pins, known issue 37), hold fixes in congested
GCells next to the SRAMs, slew work on the reduced tile (known issue 4),
the reduced setup bar (known issue 35), and the other items of the known
issues below. CI ran within twenty minutes before the register and reset
mend (known issue 12).

![edited instances of the full tile in release 1.1](runs/pictures/compute_tile_full_edits.png)

## Known issues

Each entry says what is missed or not built and why. Failing unit tests
stay in the suite and are listed in tests/known_misses.txt.

1. **The slew bar was missed on the earlier full start, and hold fixes in
   congested regions are not shown.** On the word adder start the first
   run (commit fec64cb) met the slew bar with 0 / 0 / 0, and the release
   target at commit 601ca05 again (runs/compute_tile_full_start3.md), but
   these are two runs on one start, and whether
   this start's slew nets are easier than the earlier start's was not
   compared. On the start of commit 8aec426 the bar was missed after
   three attempts. The run at commit bc26027 left 1 / 0 / 4 slew
   violations at SS / TT / FF, the best figure there
   (runs/compute_tile_full_last_resort.md): one slow-corner pin at -0.75
   ps that no candidate reached, on a single-load net whose driver had no
   larger size or faster twin (commit a13c294 since gives such a net a
   repeater, and is part of commit fec64cb), and four fast-corner pins of
   one net in array cell (5, 0), made worse after extraction by round 2's
   edits and left to the Vt-only round 3, which tries no buffer. It came
   from three changes after the run at commit cefe480: last-resort
   electrical edits that may spend setup slack down to the run start's
   worst slack (7 / 5 / 8 at commit ce05538), splits that try one buffer
   of each size (7 / 6 / 8 at commit a9343d7), and a clone of the driver
   before any buffer (commit bc26027). Earlier, release 1.0 (commit
   e242144) left 20 / 10 / 17, its round 2 undone whole on one routing
   marker (item 8), release 1.1 (commit 3f6db5f) 13 / 6 / 8, the fourth
   run (commit 30e22dc) 6 / 5 / 5, and the runs at commits bfd50ec and
   ea63d18 19 / 13 / 15 and 16 / 10 / 11. In every run there the worst
   pins were the loads of `u_array/net34368` in array cells (6, 3) and
   (5, 3), a BUFx24 SLVT net on the worst setup paths whose buffer splits
   were refused in func SS by the batch rule on the worst slack.
   The requirements ask for hold fixes in congested regions next to the
   SRAMs. The word adder start's SRAM-input hold violations were fixed by
   eight edits 2.2 to 12.0 um from SRAMs 8 and 4, in GCells at most 24%
   used, and the six hold edits of the run at commit ea63d18 on the
   earlier start lay in GCells 3% to 26% used. Neither start has a hold
   violation in a congested GCell next to an SRAM.
2. **Sign-off's frozen check stops on the clock tree's names.** Signoff
   1.6d stops this way on the start of commit 8aec426 and on the fourth and release
   runs' results (KeyError on `u_clk.clkbuf_4_12__f_clk_core`), after
   passing 2 of its 3 items, and again when run once more on release 1.1's
   result and in the run at commit ea63d18, and on the word adder start's
   first result (KeyError on `u_clk.clkbuf_leaf_170_clk_core`). Its traceback shows the lookup of
   that name in the placements that the check reads from the database
   failing; on the retired start's result it stopped on
   `u_clk.clkbuf_2_3_0_clk_core`, and on the reduced tile's earlier result
   the same way. `scripts/clock_tree_check.sh` stands in: it traces the
   tree from the clock ports in both databases and compares every tree
   cell's master, place and orientation and every tree net's pins. It
   finds the tree unchanged in the release run on the start of commit
   8aec426 (454 cells, 267 nets; 451 and 264 on the start of commit
   5e733dc), in the first run on the word adder start (442 cells, 259
   nets) and in the run on the start of the array reset mend (455 cells,
   267 nets), where the frozen check stopped on `u_mem.sram_clkbuf_11`
   on the start and on the result, and was seen to fail on a copy with
   one tree cell moved by a site.
3. **The first retired start's slew and setup misses.** On the start of
   commit 5e733dc the tool left 26 slew violations and cut TNS by 62% with the worst
   slack 22.8 ps worse (runs/compute_tile_full_eco.md), through two buffers
   in series at the far end of a long net. On the later starts, with the
   mended estimates and the new setup pass, the setup bar is met (known
   issue 1 gives the slew figures).
4. **The reduced tile's start has no editable slew violation.** Its nets
   are short, and the stock repair_design meets the 80 ps limit on nearly
   every one. The start of the CI run at commit 261f5fb had 14 editable
   pin-scenes at SS, but the start of commit 10d0d48, whose only RTL
   change is the phase flop, has none, and neither has the start with
   the port-net repair of commit e91e67e (scratch build of the reduced
   tile), so the tool's electrical pass gets no work in CI. The start of
   the array reset mend had 34 in each mode at 515 ps (CI run of commit
   5448739), but at 475 ps, the period that gives it setup work, it has
   none (runs/compute_tile_small_start5.md).
   `scripts/start_check.sh` reports it as a listed miss
   (tests/known_misses.txt). Earlier attempts to give the reduced start
   SRAM-input hold work are in the run record "Reduced compute tile: hold
   at the SRAM inputs" and its design-change sequel. Since the register
   and reset mend (commit 57fc695) the reduced start has that work: 2
   SRAM-input hold endpoints at FF, -1.747 ps at commit 261f5fb and
   -0.651 ps at commit e91e67e, and 2 at -4.728 ps on the start of the
   array reset mend at 475 ps, which the tool clears.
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
   listed as unfixable. Each round's preparation before its first pass
   (scene figures, the review, the cell and Vt flavour trials) cannot be
   stopped; it counts against the budget and is reported, and since
   commit a12a014 the passes share out what it leaves. In the full run of
   that commit it took 44.5, 54.7 and 44.8 s of rounds of 465.9, 443.9
   and 434.7 s, and the electrical passes of rounds 1 and 2 still stopped
   at their share. On a loaded machine the test case's preparation alone
   took 3.3 s of its 2 s budget (unit test decision_budget, known issue
   12). No full run has listed an unfixable endpoint, so whether what
   the passes leave of the budget (at least 5%) is enough for the proof
   is not known. Stopping on wall-clock time makes the decisions depend
   on the machine's load (T24).
12. **CI misses twenty minutes on the current reduced tile.** A
    fresh-clone run of `.ci/run` at commit f7518f5 (NUM_CORES=15, empty
    HOME, idle machine) on the machine before the current one passed all
    15 pieces in 19 min 18 s, and on the current machine the same command
    passed at commit 5a40a54 in 11 min 26 s (flow 8 min 30 s;
    runs/ci_time.md). Since the register and reset mend the reduced flow
    takes 18 to 25 minutes in CI (18 min 30 s in CI's run of commit
    c463186, 18 min 38 s in an idle fresh-clone run at commit 02cfcbc),
    of it 6 minutes of detailed routing, and the runs end at 27 to 30
    minutes. The design is not the main cause: on an otherwise idle
    machine here, `make VARIANT=small flow` alone took 14 min 2 s at
    commit 5a40a54, against 8 min 30 s in that commit's CI record, and
    15 min 17 s at commit 96532a1 (detailed routing 4 min 28 s and 5 min
    16 s). Every stage reads the Liberty of three Vt flavours at two
    corners and takes about 20 s however small its work. What slowed the
    same commit on this machine was not read. The unit test
    decision_budget bounds a round's wall time, and from commit 65040b5
    it failed in every fresh-clone run on a loaded machine (3.175 to 3.93
    s against its 3 s bound), with the round's preparation, which no
    pass share can stop, taking nearly all of it. CI's run of commit
    c463186 failed in its unit piece (27 min 19 s; the printed part of
    its output did not name the test). Since commit dcc3357 the tool
    reports each round's preparation, the test bounds the round by the
    larger of the budget and the preparation, and the test command prints
    every unit test whose result is not as listed. The fresh-clone run
    of commit 2908221 at nice 19, beside the full tile's tool run, passed
    all 15 pieces in 30 min 10 s (flow 21 min 42 s, unit tests 9 min 31
    s, 445 passes and the 6 listed misses); its decision_budget round
    took 3.375 s, 3.337 s of it in preparation, so every pass stopped at
    once. The fresh-clone run of commit 3e2b206, beside the full tile's
    `make release` and a gate-level run at nice 19, passed all 15 pieces
    in 29 min 29 s (flow 20 min 38 s, 450 unit test passes and the 6 listed
    misses).
    The fresh-clone run of commit e26361b at nice 19, beside the full
    tile's tool run, passed all 15 pieces in 34 min 39 s (flow 23 min 1
    s, tool run 11 min 15 s, unit tests 9 min 30 s with 453 passes and
    the 6 listed misses) on the reduced tile at 475 ps, and that of
    commit 87ee38a, beside a gate-level run of the full tile only, in 22
    min 53 s (flow 15 min 22 s), and that of commit 01e8040, beside
    gate-level runs of both tiles, in 22 min 20 s (flow 14 min 38 s).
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
    full starts' start.v was written the new way (`make VARIANT=full
    start`), but no full-size netlist has been simulated.
18. **Estimates of slow new nets read fast.** A new net is estimated as a
   trunk to its loads' centre; on the sampled nets of the start of commit 8aec426 with a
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
21. **The setup bar compares the worst slack exactly, and the tool lets a
    scene with positive slack lose some.** Since commit 261f5fb the bar
    compares the slow-corner worst slack of every mode exactly, positive
    or not, as the requirement's "worst slack no worse" reads. The tool's
    acceptance rule (tool specification, section 8.3) lets a scene whose
    worst slack is positive lose slack as long as it stays at zero or
    above. The div mode's worst slack stayed the same at full size at
    commit 601ca05 (73.1 ps) and on the reduced tile at commits 10d0d48 and
    e91e67e (10.930 ps). In the full run of commit a12a014 it fell from
    46.990 to 46.916 ps on a path that no edit touched, whose input net
    the reroute changed (5.10 to 5.12 fF), so the setup bar was missed by
    0.074 ps there. The no-edit rerun moved the same figure by 0.007 ps
    and the stock repair by 0.047 ps. A rule of the tool would not have
    kept it, since no edit was on the path. In the run on the start of
    the array reset mend it stayed at 56.476 ps.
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
    helper with the same unit results. The release target then ran on
    the word adder start at commit fec64cb, which holds both and the
    refusal rule in the report (commit e43c120), with every bar met
    (runs/compute_tile_full_start3.md). Commit 16a1562 after it fills the
    gaps around legalized edits with every filler master of the block,
    which the reduced word adder start needed (its round 1 stopped on
    DPL-0002 before it); the release target ran at commit 601ca05, which
    holds it, with every bar met. The other commits after fec64cb change
    documents, tests, sign-off limits and the known-miss text only.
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
32. **Open points of the electrical repair at full size.** Since commit
    e43c120 the report gives a refused edit's scene and the part of the
    acceptance rule that refused it (tool specification, section 13), but
    not its setup cost. The review of the last round's edits
    undoes an edit whose target is worse after extraction than before it,
    whatever made it worse, apart from Vt swaps since commit 8ae72f9, and
    round 2 undid 39 to 51 of round 1's edits in the runs at commits
    ce05538 and bc26027 against 10 at commit a9343d7 and 3 at commit
    a12a014; which of them other edits of the round had made worse was
    not read. The Vt-only round tries no buffer or clone, so a net made
    worse by round 2's edits keeps its violation (four fast-corner pins
    at commit bc26027, the slew misses of known issue 37). With the
    estimate errors measured without swap nets, round 1's 95th
    percentile setup error at full size was 32.6 ps (558 pins), which
    raises the last-resort floor by as much in round 2. The hold cost of
    a last-resort edit is neither limited nor charged to the hold reserve
    (design review T44, open),
    and the module move still comes after every buffer size under the
    limit of 6 candidates a net (T45).
33. **Reset-domain crossings that rest on one capturing flop have no
    failure-rate figure.** Three receivers in the tile specification's
    table of reset-domain crossings (section 7) take a signal that another
    domain's reset clears at any time into a single flop, whose value
    the rest of the logic follows a clock period later: the cfg write
    capture (3.3 ns to settle), the array's arm flag, the SRAM enables
    and the SRAM port's issuing, step and word_base (700 ps each). Either
    value is safe, so only a late resolution could do harm. No mean time
    between failures was computed for these flops, and the netlist check
    (designs/compute_tile/tb/rdc_check.sh) checks only that each is
    listed. The review of the mend (design review, section 5) leaves one
    case open: a write that meets rst_array_n at its edge can be taken by
    the tile and not by the master, or the other way round, since both
    sample the falling cfg_ready (C1). The netlist check weighs an SRAM
    input against every reset, but a register only against other
    domains' resets, so the table's row for the SRAM port registers,
    which sample the controller's load, last word and synchronized BASE
    across the array reset, is not checked against the netlist.
34. **The register and reset mends: what their review did not settle.**
    The review of the register and reset mend (design review, section 5)
    worked cases through the RTL and one small simulation of the clock
    control, but ran no random reset-stress simulation. C4 (STATUS.done
    set by a short array reset) was found after it, and was fixed with C3
    in the array reset mend, whose start is the frozen full start (known
    issue 37; runs/compute_tile_full_start5.md). C1 stays open (known
    issue 33). C5, a change of div_mode early in an array reset, was
    found after the array reset mend and is met by a rule on div_mode
    (tile specification, sections 3 and 6: it changes only with
    rst_array_n low and clk_array stopped low), worked through the RTL;
    the testbench keeps the rule and checks its own changes against it,
    and no simulation changes div_mode in the middle of traffic. The
    comment on the clock mux in clock_ctrl.sv gives only the reset half
    of the rule, because the RTL files are frozen with the start. The
    tool's figures before the start of commit 3bb3242 come from starts
    whose RTL predates the register and reset mend.
35. **The setup bar is missed on the reduced tile.** On the reduced
    start of the array reset mend at 475 ps (5 endpoints at func SS,
    -20.547 ps, TNS -82.6 ps) the tool cut TNS by 19% (to -66.8 ps, worst
    -18.266 ps, in the CI run of commit e26361b; -67.0 ps in the scratch
    build) against the 70% asked, meeting the other 8 bars. Four of the
    five endpoints, bits of the MAC cell's product register, ended with no
    improving move, and the fifth lost its edit to a route failure
    (runs/compute_tile_small_start5.md); why no move is found there was
    not analysed. On the starts of commits c699680 and 3bb3242 at 515 ps
    it cut 67% and 64%, on the three earlier starts of the mended RTL 73%
    and 80%, and on the word adder start before the mend 0%. The miss is
    listed in tests/known_misses.txt, so CI reports it without failing.
36. **The SRAM clock pins hang on leaves of the register tree.** Each
    SRAM clock pin has a BUFx12f of its own, driven from the nearest leaf
    of the register tree of its clock (design review, R8). On the start
    of commit 3bb3242 this put SRAM 2's clock pin 116.6 ps after the
    register's at func SS, with its stage adding 58.1 ps
    (runs/compute_tile_full_start4.md). That skew was not read on the
    frozen start of the array reset mend.
37. **The tool misses the slew bar on the frozen start.** On the start
    of the array reset mend the tool at commit e26361b left 2 / 2 / 2 slew
    violations (40 / 13 / 22 at the start), on the inputs of the flow's
    buffer `u_array/place33135` and of round 2's buffer `eco_2_14322` in
    array cell (10, 2), -3.94 ps worst at SS and -4.45 ps at FF. Both
    read worse after round 2's extraction, the Vt-only round 3 tries no
    buffer, and every split and halfway buffer for them was refused at
    func SS for new electrical violations. This is the pattern of known
    issues 1 and 18 (new nets slower than their estimates). The other 8
    bars were met. On the previous start, of commit 3bb3242, the tool at
    commit a12a014 left 23 / 22 / 23 and missed the div mode's worst
    slack by 0.074 ps (known issue 21). The slew bar is listed in
    tests/known_misses.txt, and the result's slew and setup in
    signoff/pending, so that `make full` reports them and goes on.
38. **The test reset_done reaches its failing window unevenly.** At
    clk_cfg 3300 ps the reset and the array's release span a single
    clk_cfg edge only for reset points within a few hundred ps of an
    edge: on the RTL before the mend 3 of the 16 points fail in the func
    mode and none in the div mode, which the 27,600 ps leg alone catches
    (8 of 16 in each mode). The simulation has no metastability, so the
    case where the ready and end-flag synchronizers see the reset one
    clk_cfg edge apart was worked through the RTL by hand and is not
    simulated. reset_all lowers the resets 1 ps after it is called, where
    the bus port check samples after a clk_bus edge, so reset_done calls
    it on a falling clk_bus edge, and a later test that calls it in the
    middle of a run must do the same.
39. **Route failures and undone edits: what the replay fix leaves.**
    Since commit 925ea67 a place edit's inverse returns its cell to where
    it stood before legalization, and the cells of edits that a failed
    route undid are legalized again and their places logged. The unit
    test route_failure_replay stubs the router, so the real assignment of
    markers to edits is not exercised with it. The re-legalization also
    unlocks the cells of undone pin swaps, which the legalizer never
    moved, and can put a cell back inside a refused marker window,
    because the refused sites are the tool's own map, which
    detailed_placement does not read. A re-legalization that fails
    (ECO-0401) undoes the whole round. In eco_run's extra routed rounds,
    used only on a kit without Vt twins, a round that evaluates nothing
    ends the run before placement and routing even if its review undid
    edits of the round before; that path is not exercised on ASAP7 and
    was not tested.
