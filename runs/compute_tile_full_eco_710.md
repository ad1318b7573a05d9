# Compute tile, full size: the tool on the 710 ps start

Run: `scripts/eco.sh full` at commit 2e61031 on the first full start (710
ps, hierarchy repaired by scripts/start.tcl), then `bars.tcl` with the
flat measurement of that start in all six scenes standing in for the
no-edit rerun, which was not run on it. This start lies 16.5% below zero,
outside the 5 to 10% window, and one of its SRAMs sits on the bus clock's
tree, so the run is a rehearsal of the tool at full size, not a judgement
of the frozen block. Two full-size flows ran beside it on the machine.

## Run

The six scene sessions loaded and passed the parasitic check on 60,845
nets in about two minutes, once the SPEF name map was read once per file
(commit 2e61031; before it, the loads had not ended after 45 minutes).
The tool's figures for the start equal the flat measurement in every
scene (`bars.tcl` agreement check).

| Round | Mode | Decisions (s) | Route (s) | Extraction (s) |
|---|---|---|---|---|
| 1 | normal | 2,680 | 1,726 | 174 |
| 2 | normal | 3,492 | 939 | 191 |
| 3 | Vt swaps only | 3,699 | none | none |

The whole run took 3 h 39 min of wall time with a peak resident size of
9.2 GB in the master session. The setup pass stopped at its 900 s limit in
the first round. The change list holds 762 edits: 460 resizes, 17
buffers and 285 placements. No setup or hold edit was kept; the electrical
edits added 1.25 um2. In the first round's route, the scratch route left
one M2 short between a new net and a held neighbour, which the second
attempt cleared.

## Result against the start

The fresh extraction and flat measurement of the written database give
these figures:

| Scene | WNS start (ps) | WNS result (ps) | TNS start (ps) | TNS result (ps) | Slew start | Slew result | Hold WNS result (ps) |
|---|---|---|---|---|---|---|---|
| func SS | -117.487 | -140.497 | -28,100 | -29,096 | 96 | 36 | 34.459 |
| func TT | 67.174 | 54.873 | 0 | 0 | 43 | 28 | 14.510 |
| func FF | 149.891 | 134.230 | 0 | 0 | 54 | 22 | 5.206 |
| div SS | 53.466 | 53.366 | 0 | 0 | 96 | 36 | 34.459 |
| div TT | 188.258 | 188.248 | 0 | 0 | 43 | 28 | 14.510 |
| div FF | 257.036 | 257.029 | 0 | 0 | 54 | 22 | 5.206 |

    MISS bar slew: div/FF 22, div/SS 36, div/TT 28, func/FF 22, func/SS 36, func/TT 28
    MISS bar setup: ... func/SS TNS -28100.4 -> -29096.0 ps (-4% cut), WNS -117.5 -> -140.5 ps
    PASS bar area: 7021.888 -> 7023.142 um2 (+0.02%)
    bars: 5 met, 2 missed

Capacitance, hold and fanout stayed clean and the agreement check passed.
The report leaves 686 violations with reasons: 514 NO_IMPROVING_MOVE, 102
REJECTED_IN_SCENE and 70 DONT_TOUCH.

## What it showed

The tool runs end to end at full size, and its view of the start agrees
with sign-off's. But it made setup worse: 23 ps of worst slack lost at
the slow corner. Its own figures for its result read -120.5 ps and a TNS
of -15,563 ps in func SS, where the fresh measurement reads -140.5 ps and
-29,096 ps, so its view of its edits is optimistic by about 20 ps; the
cause was not found in this session. The measured worst path runs
through two of the tool's BUFx2 buffers in series, eco_2_7601 (second
round) and eco_1_621 (first round), placed side by side at y = 135 um.
eco_2_7601 is a load at the far end of net34287, whose driver place32869
stands at y = 65 um (76 um of half-perimeter, eight loads); the stage
reported at its output takes 109.5 ps, and its input is one of the slew
violations left with REJECTED_IN_SCENE. The tool thus added a stage to a
critical path on a long, slow net, and judged the cost lower than the
extraction shows. Each round's decisions took 45 to 62 minutes,
where the requirements ask for minutes.
