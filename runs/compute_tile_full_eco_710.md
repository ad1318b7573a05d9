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

The tool's scene sessions and the start's measurement timed the array
clock at 710 ps. The flat measurement that `eco.sh` ran after the tool
read the constraints after the full tile had been frozen at 690 ps (the
SDC's default changed while the tool was running, in the same checkout),
so it timed the result 20 ps tighter than the start. The result was
measured again at 710 ps (`TILE_ARRAY_PERIOD=710 scripts/measure.sh`, the
same database and extraction), which gives these figures:

| Scene | WNS start (ps) | WNS result (ps) | TNS start (ps) | TNS result (ps) | Slew start | Slew result | Hold WNS result (ps) |
|---|---|---|---|---|---|---|---|
| func SS | -117.487 | -120.497 | -28,100 | -15,562 | 96 | 36 | 34.459 |
| func TT | 67.174 | 74.873 | 0 | 0 | 43 | 28 | 14.510 |
| func FF | 149.891 | 154.230 | 0 | 0 | 54 | 22 | 5.206 |
| div SS | 53.466 | 53.366 | 0 | 0 | 96 | 36 | 34.459 |
| div TT | 188.258 | 188.248 | 0 | 0 | 43 | 28 | 14.510 |
| div FF | 257.036 | 257.029 | 0 | 0 | 54 | 22 | 5.206 |

At func SS the setup violators fell from 830 to 514. Capacitance, hold and
fanout stayed clean, and the area grew from 7,021.888 to 7,023.142 um2
(+0.02%). Against the bars, slew (36 left) and setup (TNS cut 45%, worst
slack 3.0 ps worse) are missed. The report leaves 686 violations with
reasons: 514 NO_IMPROVING_MOVE, 102 REJECTED_IN_SCENE and 70 DONT_TOUCH.

The tool's own figures for the result equal this measurement in every
scene: func SS reads -120.499 ps and -15,562.5 ps in the report against
-120.497 and -15,561.7 measured, with 514 violators in both. Against the
690 ps measurement of the first reading, the new `agree_after` bar of
`bars.tcl` misses by 20 ps in the three func scenes, which is how a
period mismatch between the tool and the measurement shows.

## What it showed

The tool runs end to end at full size, and its view of the start and of
its result agrees with sign-off's measurement. It cut the slow-corner TNS
by 45% without setup edits of its own (the setup pass stopped at its
900 s limit in the first round), through the Vt swaps of the last round
and the electrical fixes. The worst path got 3 ps worse. It runs through
two of the tool's BUFx2 buffers in series, eco_2_7601 (second round) and
eco_1_621 (first round), placed side by side at y = 135 um. eco_2_7601 is
a load at the far end of net34287, whose driver place32869 stands at y =
65 um (76 um of half-perimeter, eight loads); its input is one of the
slew violations left with REJECTED_IN_SCENE. A buffer at the far end of a
long, slow net keeps the slow input slew, so the tool added a stage to a
critical path without curing the violation. The same happened on the
mode strap div_mode, which got four buffers in series in front of the
clock mux (two a round) while the port net itself stayed over the limit.
Each round's decisions took 45 to 62 minutes, where the requirements ask
for minutes.

An earlier reading of this record compared the 710 ps start with the
690 ps measurement of the result and took the 20 ps difference for an
optimism of the tool's edit estimates; that reading was wrong. Full-size
runs now run from a checkout of their own commit, so that the inputs
cannot change under a running tool.
