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
remain (doc/spec.rst sections 8.1 and 11).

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
