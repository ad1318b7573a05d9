# Compute tile, full size: tool runs on the new start with route retries

Both runs below used the new frozen start (flow input stamp 32c3b117,
runs/compute_tile_full_start2.md), rebuilt on a replaced machine with
`make VARIANT=full NUM_CORES=15 flow start measure` at commit 41ecf22.
The measurement gave the frozen figures again: func SS worst slack
-64.061 ps, TNS -18,809.859 ps on 651 endpoints, FF hold +0.399 ps, slew
violations 90 / 19 / 26 at SS / TT / FF, area 7,050.1736 um2. Each tool
run was `make VARIANT=full NUM_CORES=15 eco` in a fresh checkout of its
commit, while the no-edit rerun and the stock baseline ran beside it at
nice 15 on 4 cores.

## Third run (commit f44d83e)

The tool now holds a round's decisions to `decision_seconds` (540 s)
by pass shares, gives a route marker that names only released
neighbours to the edits by place, gives those neighbours their wires
back, retries up to three times, and goes on after a round whose markers
remain (tool specification, sections 8.1 and 11).

Round 1 decided in 456.5 s. The electrical, setup and final setup passes
each stopped at their share:

    eco: round 1: electrical pass stopped at 15% of the round's 540 s of decisions
    eco: round 1: setup pass stopped at 40% of the round's 540 s of decisions
    eco: round 1: final_setup pass stopped at 76% of the round's 540 s of decisions
    dingwall-eco: round 1 decided in 456.539 s
    dingwall-eco: round 1 scene time by request: edits 114 x 128.9 s, slacks 37 x 79.8 s,
        setup_slack 56 x 61.3 s, violations 53 x 28.1 s, summary 3 x 25.0 s, ...

The legalizer took 2,606 changed instances, and the 23 nets to route
formed one window over the whole die. The rule check after each scratch
route found corner-spacing markers on M2 and M3, as in the second run on
this start:

| Route | Attempt 1 | Attempt 2 | Attempt 3 | Spliced design |
|---|---|---|---|---|
| first | 9 | 5 | 3 | 3 |
| retry 1, 5 edits undone (4 found by place) | 9 | 1 | 0 | 0 |

The markers of the first attempt lay between routed nets and held
neighbours, for example `u_array/eco_1_333_n` against `u_array/net33074`.
Once attempt 2 had released those neighbours, the new markers lay between
them and the next held nets (`u_array/net33074` against
`u_array/net32124`). The scratch session holds every untouched net as
special wiring, and the router keeps no corner spacing to special wiring,
so each release moves the conflict one neighbour further out instead of
clearing it. Three of the five markers of the second run recurred at the
same coordinates. That cause is not mended: holding neighbours as
ordinary fixed wiring, or keeping routed corners away from held corners,
would be the fix. The retry undoes the edits near the markers, gives the
released neighbours their old wires, and routes the rest again, which
cleared the round in one retry here.

Round 1 was extracted, and round 2 then stopped in the review of round
1's edits:

    ECO-0302: instance 'u_array/g_row\[5\].g_col\[0\].u_cell/eco_1_6054' does not exist
        (procedure "edit_nets") ... "congestion_delta $line" ... "place_note ... -undo"
        ... "undo $id" ... "review_previous"

The congestion map is built again after each routed round and keeps no
demand of earlier edits. Undoing a round-1 edit with a buffer among its
dependants read that buffer's demand only after the buffer had been
removed. Commit 30e22dc reads each victim's demand before the undo. The
rerun of the tool emptied this run's work folder, so only the log lines
quoted here remain.

## Fourth run (commit 30e22dc)

`make VARIANT=full NUM_CORES=15 eco` in a fresh checkout of commit
30e22dc ran end to end in 1 h 29 min 35 s, with a peak resident size of
9.0 GB in the master. The round times, from the report, are given in the
following table.

| Round | Mode | Decisions (s) | Route (s) | Extraction (s) |
|---|---|---|---|---|
| 1 | normal | 442.5 | 2,614.7 | 222.6 |
| 2 | normal | 433.8 | 974.8 | 121.0 |
| 3 | Vt only | 168.1 | | |

Round 1's route met markers again (5 after the first route, 1 after the
first retry) and was clean after the second retry:

    dingwall-eco: round 1 route: 5 markers, undoing 5 edits (4 found by place)
    dingwall-eco: round 1 route: 1 markers, undoing 1 edits (1 found by place)

Round 2 routed clean at the first try, and its review of round 1's edits
ran at full size without fault. The change list holds 12,660 lines: 4,199
resizes, of which 4,198 are Vt swaps, 8 buffers, and 8,453 place records
of the legalizer.

The result was extracted afresh and measured in a process of its own
(`scripts/eco.sh`), and sign-off ran on it with `signoff run
signoff/compute_tile.toml --only equiv,parasitics,slack,electrical,frozen
-D final_odb=build/compute_tile/full/eco/out/eco.odb`. Sign-off's setup,
hold and slew figures equal the measurement's to every digit it prints. The figures against the start, the
no-edit rerun and the stock post-route repair, both run again in this
session with `make VARIANT=full noise baseline` and equal to their
earlier figures (runs/compute_tile_full_start2.md), are given in the following table.

| Figure | Start | No-edit rerun | Stock repair | Tool |
|---|---|---|---|---|
| func SS worst setup slack (ps) | -64.061 | -64.094 | -40.886 | -19.326 |
| func SS TNS (ps) | -18,809.9 | -18,649.6 | -4,519 | -134.7 |
| func SS setup endpoints | 651 | 650 | 302 | 16 |
| FF worst hold slack (ps) | +0.399 | +0.841 | -0.153 (1 endpoint) | +0.404 |
| Slew violations, SS / TT / FF | 90 / 19 / 26 | 90 / 19 / 26 | 65 / 14 / 11 | 6 / 5 / 5 |
| Capacitance violations | 0 | 0 | 0 | 0 |
| Standard-cell area (um2) | 7,050.1736 | 7,050.1736 | 7,070.2940 (+0.29%) | 7,050.7714 (+0.008%) |

The TNS is cut by 99.3% and the worst slack improves by 44.7 ps, so the
setup bar is met, and the tool beats the stock repair on every row. No
hold violation is left, as none was there. The slew bar is missed: six
pins on four nets in array cells (6, 3) and (5, 3), among them the input
of the tool's own buffer `eco_1_454`, stay over the 80 ps limit by up to
21 ps, each with the reason REJECTED_IN_SCENE (every candidate was
refused by the acceptance rule in func SS):

    fail slew/func/SS: 6 pins over; worst u_array/g_row[6].g_col[3].u_cell/place32975/A 0.09516 ns (at most 0.08), ...
    fail setup/func/SS: -0.019326 ns (at least 0), u_array/wgt_q[3][4]$_DFFE_PP_/Q to
        u_array/g_row[2].g_col[3].u_cell/product[15]$_DFF_P_/D; 16 of 3545 endpoints miss, by 0.1347 ns in all

Sign-off's equivalence (6 of 6 items) and parasitics (3 of 3) pass.
Its frozen check passed its port and logic items and then failed itself
on the clock tree's names (KeyError on `u_clk.clkbuf_4_12__f_clk_core`),
as on the start, so `scripts/clock_tree_check.sh` stood in: the tree
traced from the three clock ports is unchanged (454 cells, 267 nets).
The edited instances are drawn in red below (`scripts/edit_picture.py`).

![edited instances](pictures/compute_tile_full_edits.png)

The change list replays on a fresh copy of the start (`make VARIANT=full
replay`, `scripts/replay_check.sh`): 12,660 edits applied in about six
minutes, and the 189,950 instance and net lines of the replayed design
equal the result's.

`make VARIANT=full bars` then ran sign-off's routing, placement and
antenna checks on the result and on the no-edit rerun, and `bars.tcl`:

    MISS bar slew: div/FF 5, div/SS 6, div/TT 5, func/FF 5, func/SS 6, func/TT 5
    PASS bar cap / hold (listed unfixable 0) / area (+0.01%)
    PASS bar setup: func/SS TNS -18809.9 -> -134.7 ps (99% cut), WNS -64.1 -> -19.3 ps
    MISS bar other: routing markers 0 -> 15; routing shorts 0 -> 2
    PASS bar agree / agree_after (within 1.0 ps in every scene)
    PASS bar runtime: round 1 442.5 s, round 2 433.8 s, round 3 168.1 s (at most 600 s a round)
    bars: 7 met, 2 missed

Sign-off's routing check found 15 rule markers, among them two shorts, all
between two pairs of nets of round 1's route:

    fail shorts: 2 shorts: u_array/net34662 to u_array/net35223 on M2 at 24.345 77.535 um,
        u_array/_0454_ to u_array/net33074 on M3 at 34.965 64.261 um

The scratch route inputs show the cause. `u_array/_0454_` was routed in
the first route and in the first retry, where `u_array/net33074` was
released as its neighbour and rerouted around it. The second retry gave
the first retry's released neighbours their wires from before it, but
routed only the nets of the edits still kept and of the edit that it
undid itself. `_0454_`, whose edit the first retry had undone, kept the
wires laid around the moved neighbour, and the neighbour's old wires
now crossed them. Neither net was routed in the second retry, so its
rule check, which counts markers on routed nets only, did not see them.
Commit db45ccd routes the nets of the edits undone in every earlier
retry again.

## Fifth run (commit db45ccd)

`make VARIANT=full NUM_CORES=15 eco` in the same checkout, moved to
commit db45ccd, could not end within the session.
Round 1 decided in 454.6 s, and its route met the same markers as the
fourth run's (5 after the first route, 1 after the first retry). The
second retry now routes `u_array/_0454_` and `u_array/net34662` again,
which the fourth run's second retry had left with their old wires. Its
checks found 7, 1 and 1 corner-spacing markers over three attempts and 1
after the splice, so a third and last retry followed, undoing one more
edit. Its checks gave the same counts, and the round was undone whole:

    dingwall-eco: round 1 failed (ECO-0402: 1 markers remain after routing round 1); restoring the checkpoint
    dingwall-eco: round 1 undone: ECO-0402: 1 markers remain after routing round 1

The run then went on with round 2 from the checkpoint, as specified, and
was deciding that round when the session ended. So the route retries,
now free of the shorts' cause, can still lose a whole round of about
4,000 edits to one marker: the corner-spacing conflict with held
neighbours (known issue 8) moves with each release and is not cleared
by undoing the edits near it. No figure of this run is used elsewhere.

## Sixth run (commit 5e16f46)

The inputs of the fifth run's last retry were kept (build
folder, `eco_run5`), so the cause of its markers could be tried directly
on one scratch route: the 17 nets of its first attempt, with the seven
corner-spacing markers that the rule check had found.

| Held neighbours named by the markers | Markers in the rule check | Scratch route time |
|---|---|---|
| as special wiring, released in the next attempt (as before) | 7 | 4 min |
| every net of the die as ordinary wiring marked FIXED | not reached: pin access over every pin of a fixed net took 9 min 46 s | - |
| only the 7 neighbours as ordinary wiring marked FIXED | 1 (a new neighbour, `u_array/net29790`) | 4 min 36 s |
| routing obstructions over the markers, grown by the layer spacing | the router kept 9 violations after 6 iterations (end-of-line keep-out, shorts at the pins) | stopped |

Holding only the named neighbours as fixed ordinary wiring clears their
markers, so commit 969e303 does that in the next attempt, and the held
neighbours gather over a window's attempts (tool specification, section 11).
Commit f5ea6ad adds the electrical setup allowance and the
far-module buffer move.

`make VARIANT=full NUM_CORES=15 eco replay bars` from a checkout of
commit 5e16f46: round 1 decided in 429.8 s, and its route needed two
attempts, the second with six neighbours held as fixed wiring:

| Route of round 1 | Attempt 1 | Attempt 2 | Spliced design |
|---|---|---|---|
| markers in the rule check | 7 corner spacing | 0 | 0 |

Round 1 thus routed clean in about 13 minutes, without a retry, where the
fourth run's took 44 minutes and two retries. Round 2 then stopped in the
review of round 1's edits, while undoing a round-1 buffer:

    ECO-0201: scene func:SS: step 2 of 3 (edit): .../extract1/SS.spef: pin *189957:A of net
        u_array/net34852 is not in the netlist

The undo gave the net that the buffer had split its extracted parasitics
back, and the extraction's record of that net still named the removed
buffer's input. Commit 9487c8d treats such a record as no longer matching
the net (its wires are then cut back to the remaining pins, or estimated),
instead of stopping. The run's log stays in the build folder
(`eco_run6`); none of its figures is used elsewhere.
