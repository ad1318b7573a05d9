# Compute tile, full size: release runs

Each release run is `make NUM_CORES=15 release` in a fresh clone of the
commit it names, with build/ linked to the cache that holds the frozen
full start (flow input stamp 32c3b117, runs/compute_tile_full_start2.md).
The target runs the tool (`scripts/eco.sh`, which extracts and measures
the result afresh in processes of their own), the replay of the change
list on a fresh copy of the start, the measurement of the start and the
no-edit rerun, sign-off's routing, placement and antenna checks on the
result and the rerun, `bars.tcl`, and sign-off's equivalence, parasitics,
slack, electrical and frozen checks on the result with the project's
clock-tree comparison.

## Run at commit bfd50ec, after release 1.1

The same target ran in a fresh clone of commit bfd50ec, which adds to
release 1.1 (commit 3f6db5f) the held neighbour that no later marker
releases, the hold and setup estimate errors kept apart with only the
hold errors setting the hold margin, the undo that reads each edit's
congestion demand just before its own inverse, and the hold proof held
to the round's decision time. It passed from start to end in 1 h 16 min
43 s with exit status 0, the tool taking 55 min 2 s with a peak resident
size of 8.6 GB. The machine was shared with reduced-tile runs of up to
five cores.

| Round | Mode | Decisions (s) | Route (s) | Extraction (s) | Outcome |
|---|---|---|---|---|---|
| 1 | normal | 424.4 | 513.4 | 127.9 | routed clean, kept |
| 2 | normal | 376.1 | 1,283.2 | 93.3 | routed clean, kept; 26 edits of round 1 undone as worse after extraction |
| 3 | Vt only | 84.4 | - | - | kept; 23 edits of round 2 undone, 4 kept that would need a reroute |

Both routed rounds were clean with no retry. Round 2's three windows
needed three, two and one attempts, the first holding eight neighbours
on the whole die at its last attempt. The change list (4,325 resizes, 9
buffers, 9 pin swaps and 4,303 place records) replays to the same
netlist and placement (189,952 lines).

| Figure | Release 1.1 (3f6db5f) | bfd50ec |
|---|---|---|
| func SS worst setup slack (ps) | -19.330 | -16.201 |
| func SS TNS (ps) | -98.3 | -86.0 |
| func SS setup endpoints | 14 | 15 |
| FF worst hold slack (ps) | +0.415 | +0.417 |
| Slew violations, SS / TT / FF | 13 / 6 / 8 | 19 / 13 / 15 |
| Standard-cell area (um2) | 7,050.7714 | 7,050.9463 |

`bars.tcl` gives the same 8 of 9 bars, with slew missed. The slew pins
left at the slow corner are the loads of `u_array/net34368` and two other
pins refused in func SS as before, and 13 pins refused for want of a
legal site, against 7 in release 1.1; six of them also violate at TT,
and one is the input of a buffer added in round 2. Round 2 undid 26 of
round 1's edits as worse after extraction, where release 1.1 undid none
of them. Which edits those were, whether they had fixed the pins now left,
and whether the difference comes from this commit's changes or from the
wall-clock budget's dependence on the machine's load (review finding
T24) was not established. The report's estimate errors, now
kept apart, are given below.

| Round | Hold: count, median, p95 (ps) | Setup: count, median, p95 (ps) | Slew: count, median, p95 (% of limit) |
|---|---|---|---|
| 1 | 141,042, 0.007, 0.175 | 141,060, 0.037, 1.176 | 51,054, 0.0, 0.012 |
| 2 | 33,882, 0.003, 0.157 | 33,882, 0.006, 1.093 | 10,626, 0.0, 0.013 |

The Vt-only round's hold margin was 0.157 ps, against 0.609 ps from the
pooled figures at commit 3f6db5f. Sign-off on the result: routing (247
s), placement, equivalence and parasitics pass; slack (15 endpoints,
-16.2 ps worst), electrical (slew 19 / 13 / 15) and frozen (the same
KeyError) are open under the pending list; the clock tree is unchanged
(454 cells, 267 nets).

## Run at commit 3f6db5f (release 1.1)

The target ran from start to end in 1 h 21 min 55 s with exit status 0.
The no-edit rerun had been started at commit 670b97c just before, since
its inputs had changed since commit 30e22dc; it gave the same figures,
and the target found it up to date. The tool ran for 56 min 43 s with a peak
resident size of 6.4 GB in the master; the largest process of the whole
target reached 7.8 GB. The machine was shared: the no-edit rerun on six
threads ran during the tool's first round, and unit tests and
reduced-tile runs of up to eleven cores in all ran throughout.

The round times, from the report, are given in the following table.

| Round | Mode | Decisions (s) | Route (s) | Extraction (s) | Outcome |
|---|---|---|---|---|---|
| 1 | normal | 435.9 | 780.7 | 160.1 | routed clean, kept |
| 2 | normal | 446.1 | 829.6 | 122.4 | routed clean, kept |
| 3 | Vt only | 194.4 | - | - | kept, 19 edits of round 2 undone as worse after extraction |

This commit routes every attempt that holds corner-spacing neighbours as
fixed wiring on the whole die. In round 1 the first window's first
attempt left the same two corner-spacing markers as in the run at commit
e242144 (`u_array/_0454_` against `u_array/net29790`,
`u_array/eco_1_354_n` against `u_array/net33074`), and the second
attempt, on the whole die with those two neighbours fixed, was clean in
4 min 14 s. In round 2 the first window needed three attempts: two
neighbours fixed after the first, and `u_array/net35223` as well after
the second, which had left the marker against `u_array/net34662` that
undid round 2 at commit e242144. The third attempt and the check of the
spliced design were clean, so neither round needed a retry.

The change list holds 4,287 resizes (Vt swaps among them), 8 buffers and
3,791 place records of the legalizer, with 83,952 filler lines. It
replays on a fresh copy of the start:

    replay_check.sh: PASS, 189956 instance and net lines agree

The measured figures against the start, the no-edit rerun and the stock
post-route repair are given in the following table.

| Figure | Start | No-edit rerun | Stock repair | Tool |
|---|---|---|---|---|
| func SS worst setup slack (ps) | -64.061 | -64.094 | -40.886 | -19.330 |
| func SS TNS (ps) | -18,809.9 | -18,649.6 | -4,519.0 | -98.3 |
| func SS setup endpoints | 651 | 650 | 302 | 14 |
| FF worst hold slack (ps) | +0.399 | +0.841 | -0.153 (1 endpoint) | +0.415 |
| Slew violations, SS / TT / FF | 90 / 19 / 26 | 90 / 19 / 26 | 65 / 14 / 11 | 13 / 6 / 8 |
| Capacitance violations | 0 | 0 | 0 | 0 |
| Standard-cell area (um2) | 7,050.1736 | 7,050.1736 | 7,070.2940 (+0.29%) | 7,050.7714 (+0.008%) |

The slew pins left at the slow corner are 7 refused for want of a legal
site (NO_SITE, 0.7 to 4.6 ps over the limit, upsizing being the first
move tried), the loads of `u_array/net34368` in array cells (6, 3) and
(5, 3) and `u_array/place32974/A`, refused in func SS (15.4 to 25.3 ps
over), and two pins within 0.8 ps of the limit. The worst pin is the same
as at commit e242144 and is not improved. The report's estimate errors
(load-pin hold and setup slack pooled, since this commit predates their
split) are a median of 0.004 ps and a 95th percentile of 0.235 ps over
173,646 figures in round 1, and 0.021 and 0.609 ps over 153,444 in round
2; the slew errors are 0.0% of the limit at both. The Vt-only round took
its hold margin, 0.609 ps, from round 2.

![edited instances of release 1.1](pictures/compute_tile_full_edits.png)

The 4,290 edited instances are drawn in red (`scripts/edit_picture.py`).

`bars.tcl` gives 8 of 9 bars met:

    MISS bar slew: div/FF 8, div/SS 13, div/TT 6, func/FF 8, func/SS 13, func/TT 6
    PASS bar hold: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0; listed unfixable 0
    PASS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 50.4 -> 50.4 ps; func/SS TNS -18809.9 -> -98.3 ps (99% cut), WNS -64.1 -> -19.3 ps
    PASS bar area: 7050.174 -> 7050.771 um2 (+0.01%)
    PASS bar other: no worse than the no-edit rerun in slack and violators of every scene; routing markers 0 -> 0; placement legal; antenna not applicable (the kit has no antenna rules)
    PASS bar runtime: round 1 435.9 s, round 2 446.1 s, round 3 194.4 s (at most 600 s a round)
    bars: 8 met, 1 missed

Sign-off (signoff 1.6d) on the result, each check in a process of its
own:

    PASS  routing      4 of 4 items passed, 311 s
    PASS  placement    4 of 4 items passed, 32 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 179 s
    FAIL  slack        47 of 48 items passed: setup/func/SS -0.01933 ns; 14 of 3545 endpoints miss, by 0.09826 ns in all
    FAIL  electrical   7 of 13 items passed: slew 13 / 6 / 8 pins over at SS / TT / FF in each mode
    ERROR frozen       2 of 3 items passed: signoff itself failed (KeyError('u_clk.clkbuf_4_12__f_clk_core'))
    clock_tree_check.sh: clock tree unchanged (454 cells, 267 nets)

Sign-off's lock, design, bench, DRC, LVS, power and function checks were
not run on the result, since the tool writes no GDS.

## Run at commit e242144 (release 1.0)

At commit e242144 the target ran the tool and the replay, and then
began the no-edit rerun again, because eco/parasitics.tcl, one of its inputs, had
changed (in a procedure that the rerun does not call with the changed
option). The rerun's detailed route ran on four threads and had not
ended its second iteration after 45 minutes, so the target was stopped
there to land within the session, and its remaining steps were run by
hand with the same commands: sign-off's routing, placement and antenna
checks on the result, `bars.tcl` against the no-edit rerun of commit
30e22dc (whose figures equalled the one before it, runs/compute_tile_full_start2.md),
sign-off's other checks on the result, and the clock-tree comparison.

### Tool run

The run ended in 1 h 27 min 40 s with a peak resident size of 6.4 GB in
the master. The round times, from the report, are given in the following
table.

| Round | Mode | Decisions (s) | Route (s) | Extraction (s) | Outcome |
|---|---|---|---|---|---|
| 1 | normal | 425.8 | 745.5 | 139.3 | routed clean, kept |
| 2 | normal | 419.3 | 2,573 with three retries | - | one marker left, undone whole |
| 3 | Vt only | 373.5 | - | - | kept |

Round 1's ten changed nets formed three windows. In the first, the rule
check after the first attempt found two corner-spacing markers
(`u_array/_0454_` against `u_array/net29790`, `u_array/eco_1_354_n`
against `u_array/net33074`). The second attempt held those two
neighbours as fixed ordinary wiring, but both run past the window's edge,
where the scratch session can hold a net only as special wiring, so the
same two markers came back. The third attempt, on the whole die with the
two neighbours fixed, was clean, and so were the other two windows and
the spliced design. Round 1 routed in 12 min 25 s, against 43 min 35 s
with two retries in the fourth run.

Round 2 failed the same way in its window, and its whole-die attempt then
left one marker between `u_array/net34662`, the net of an edit undone in
its first retry and routed again in each later one, and the held net
`u_array/net35223`, at the place where the fifth run's checks had found
it. Three retries each undid one more edit near it without clearing it,
so round 2 was undone whole and its electrical repairs were lost:

    dingwall-eco: round 2 failed (ECO-0402: 1 markers remain after routing round 2); restoring the checkpoint
    dingwall-eco: round 2 undone: ECO-0402: 1 markers remain after routing round 2

Commit 8610410, after the release, routed every attempt that holds fixed
neighbours on the whole die. A run of `scripts/eco.sh full` at that
commit, started beside the release run's later steps, routed round 1's
first window clean at its second attempt (two markers, then none, with
the two neighbours fixed on the whole die), and was then stopped by hand
to free the machine; no other figure of it was taken. The commit was
reverted (defb35b) because the unit test route_rule_check then gave its
planted spacing fault to two edits instead of one.

The change list holds 6,905 edits: 4,282 resizes (Vt swaps among them), 4
buffers and 2,619 place records of the legalizer, with 77,416 filler
lines. It replays on a fresh copy of the start:

    replay_check.sh: PASS, 189948 instance and net lines agree

### Figures

The result was measured in a process of its own after a fresh extraction.
The figures against the start, the no-edit rerun and the stock post-route
repair (runs/compute_tile_full_start2.md) are given in the following
table.

| Figure | Start | No-edit rerun | Stock repair | Tool |
|---|---|---|---|---|
| func SS worst setup slack (ps) | -64.061 | -64.094 | -40.886 | -18.559 |
| func SS TNS (ps) | -18,809.9 | -18,649.6 | -4,519.0 | -105.0 |
| func SS setup endpoints | 651 | 650 | 302 | 14 |
| FF worst hold slack (ps) | +0.399 | +0.841 | -0.153 (1 endpoint) | +0.414 |
| Slew violations, SS / TT / FF | 90 / 19 / 26 | 90 / 19 / 26 | 65 / 14 / 11 | 20 / 10 / 17 |
| Capacitance violations | 0 | 0 | 0 | 0 |
| Standard-cell area (um2) | 7,050.1736 | 7,050.1736 | 7,070.2940 (+0.29%) | 7,050.4798 (+0.004%) |

The TNS is cut by 99.4% and the worst slack improves by 45.5 ps. The
slew bar is missed with 20 pins at the slow corner: 7 refused for want of
a legal site (NO_SITE), 7 whose fixes were lost with round 2
(ROUTE_FAILED), and 6 refused in func SS (REJECTED_IN_SCENE): the 5 loads
of `u_array/net34368` in and around array cells (6, 3) and (5, 3), whose
driver is already the largest buffer, and `u_array/_3403_/C`. The
worst of these, 25.3 ps over the limit, was not improved at all. In the
fourth run (commit 30e22dc), whose round 2 was kept, 6 / 5 / 5 pins were
left; that is the best figure of the slew bar so far.

The report's estimate errors of round 1, over 222,162 load-pin figures of
hold and setup slack and 38,688 of slew, have a median of 0.005 ps and a
95th percentile of 0.225 ps, and 0.0% and 0.0% of the slew limit. The row
it gives for round 2 compares that undone round's estimates with the
checkpoint's extraction (median 6.9 ps, 95th percentile 41.7 ps) and is
wrong. Those figures also set the Vt-only round's hold margin to 41.7 ps.
Commit 1b21082, after the release, drops an undone round's estimates.

The picture of this run's edited instances was replaced by release 1.1's.

### Sign-off and bars

Sign-off (signoff 1.6d) on the result, in processes of their own:

    PASS  routing      4 of 4 items passed, 333 s
    PASS  placement    4 of 4 items passed, 44 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  parasitics   3 of 3 items passed, 203 s
    FAIL  slack        47 of 48 items passed: setup/func/SS -0.018559 ns; 14 of 3545 endpoints miss, by 0.105 ns in all
    FAIL  electrical   7 of 13 items passed: slew 20 / 10 / 17 pins over at SS / TT / FF in each mode
    ERROR frozen       2 of 3 items passed: signoff itself failed (KeyError('u_clk.clkbuf_4_12__f_clk_core'))

Sign-off's slack and electrical figures equal the measurement's. Where
the frozen check stops on the clock tree's names, as on the start,
`scripts/clock_tree_check.sh` stands in and finds the tree unchanged (454
cells, 267 nets). The routing check finds no marker, where the fourth
run's result had 15. `bars.tcl`:

    MISS bar slew: div/FF 17, div/SS 20, div/TT 10, func/FF 17, func/SS 20, func/TT 10
    PASS bar cap: 0 in every scene
    PASS bar hold: 0 in every scene; listed unfixable 0
    PASS bar setup: func/SS TNS -18809.9 -> -105.0 ps (99% cut), WNS -64.1 -> -18.6 ps
    PASS bar area: 7050.174 -> 7050.480 um2 (+0.00%)
    PASS bar other: no worse than the no-edit rerun in slack and violators of every scene; routing markers 0 -> 0; placement legal
    PASS bar agree / agree_after: within 1.0 ps in every scene
    PASS bar runtime: round 1 425.8 s, round 2 419.3 s, round 3 373.5 s (at most 600 s a round)
    bars: 8 met, 1 missed

Not run on the result: sign-off's lock, design, bench, DRC, LVS, power,
IR and the function group (the tool writes no GDS), and the gate-level
testbench on the result's netlist.
