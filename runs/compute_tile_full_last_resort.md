# Compute tile, full size: last-resort electrical edits

Runs: `make NUM_CORES=15 release` in fresh clones of the commits named
below, with build/ linked to the cache that holds the frozen start
(commit 8aec426, flow stamp 32c3b117, rebuilt on this machine the same
day with the frozen figures, runs/compute_tile_full_start2.md). A flow
run of another branch ran beside the first run and part of the second at
nice 19 on up to eight cores.

## Cause and change

In the run at commit cefe480 every slow-corner slew pin left had its
buffer moves refused in func SS by the acceptance rule, which let an
electrical edit take a setup path at most 5 ps below its slack
(`electrical_setup_cost_ps`). The slew bar is absolute and the setup bar
asks for a 70% cut of the start's total negative slack, which the tool
exceeds by far (-18,809.9 to -83.8 ps in that run). From commit 2e18758
the final electrical pass tries the refused moves again as last-resort
edits once it has no ordinary move left (tool specification, sections
8.1 and 8.3). A review of the rule by working cases through it found
that a last-resort edit which lowers the worst slack then blocked every
later setup and hold batch of the round, that its floor had no room for
the estimate error of its new nets, and that the budget was given afresh
in every round and did not limit typical and fast scenes (design review
T40 to T43). The rule was mended before the run (commits ecdaeb7, c565657 and
634faee): the floor is the run start's worst slack raised by the setup
estimate error and `scene_tolerance_ps`, later batches are held to what
the last-resort edits left, the budget of 5% of the start's total
(`electrical_tns_cost_pct`) is spent over the run and never below a 75%
cut, and typical and fast scenes get no new setup violator.

## First run (commit ce05538)

The target passed from start to end in 54 min 49 s. The measurement of
the result against the two runs before it on the same start is given in
the following table.

| Figure | Start | ea63d18 | cefe480 | ce05538 |
|---|---|---|---|---|
| Slew violations SS / TT / FF | 90 / 19 / 26 | 16 / 10 / 11 | 13 / 7 / 15 | 7 / 5 / 8 |
| func SS TNS, WNS (ps) | -18,809.9, -64.1 | -86.4, -16.2 | -83.8, -15.8 | -91.0, -15.8 |
| func SS setup endpoints | 651 | 15 | | 16 |
| FF worst hold slack (ps) | +0.399 | +2.879 | +2.825 | +2.879 |
| Cell area | 7,050.17 um2 | +0.02% | +0.01% | +0.02% |
| Decisions a round (s) | | 433.6, 371.8, 46.9 | | 420.1, 250.5, 50.3 |

    eco: round 1: last-resort electrical edits kept: 6 of 18
    eco: edits of round 1 undone in round 2, worse after extraction: 51
    eco: round 2: last-resort electrical edits kept: 2 of 6
    MISS bar slew: div/FF 8, div/SS 7, div/TT 5, func/FF 8, func/SS 7, func/TT 5
    PASS bar setup: ... func/SS TNS -18809.9 -> -91.0 ps (100% cut), WNS -64.1 -> -15.8 ps
    bars: 8 met, 1 missed

The replay gave the same netlist and placement (189,970 lines), sign-off's
routing check found no marker on the result, frozen stopped on the clock
tree's names as before (README, known issue 2), and
`scripts/clock_tree_check.sh` found the tree unchanged (454 cells, 267
nets). The last-resort edits cost about 7 ps of total negative slack
against the run at commit cefe480 and left the worst slack where it was.

Five of the seven slow-corner pins left are loads in array cells (5, 3)
and (6, 3), with -19.97 to -27.85 ps of slew slack, one of them the input
of a buffer added in round 2 (`eco_2_17414/A`). The report gives every
move tried for them:

    func:SS  slew  u_array/g_row\[6\].g_col\[3\].u_cell/place32975/A  -27.850  REJECTED_IN_SCENE
        func:SS worse after extraction; tried: extracted REJECTED_IN_SCENE,
        halfway:BUFx2_ASAP7_75t_R REJECTED_IN_SCENE func:SS, split:BUFx2_ASAP7_75t_R ...,
        halfway:BUFx2_ASAP7_75t_L ..., halfway:BUFx2_ASAP7_75t_SL ..., split:BUFx2_ASAP7_75t_SL ...,
        last_resort:halfway:BUFx2_ASAP7_75t_R REJECTED_IN_SCENE func:SS,
        last_resort:split:BUFx2_ASAP7_75t_R REJECTED_IN_SCENE func:SS, and 1 more

Every buffer tried on these nets was a BUFx2, in its three flavours. The
split moves took the allowed buffers in order of area, so the three
flavours of the smallest buffer used up the limit of 6 moves a round and
no stronger buffer was tried, and the last-resort edits repeated the same
weak moves. The two other pins are `u_array/_3403_/C` (-0.74 ps, no
candidate evaluated) and `u_mem/_1726_/A2` (-0.000 ps, its Vt swap
refused).

Round 2 undid 51 of round 1's edits as worse after extraction, against
26 and 27 in the runs at commits bfd50ec and ea63d18 and 4 in release 1.1.
Which of them were last-resort edits was not read.

## Second change

From commit a9343d7 a split tries one buffer of each size first, smallest
first and in its fastest flavour, then the other flavours, and the move
that takes every far load of a module uses the three largest sizes rather
than the three flavours of the largest one (tool specification, section
8.2).

## Second run (commit a9343d7)

The target passed in 55 min 31 s with the same 8 bars met and slew 7 / 6
/ 8 (SS / TT / FF). The setup figures are worse than in the first run
(TNS -103.0 ps, a 99% cut, and worst slack -19.8 ps against -15.8 ps),
hold is +2.879 ps, area +0.02%, and the decisions took 418.6, 227.1 and
44.8 s. The replay was equal (189,970 lines), sign-off routing found no
marker and the clock tree was unchanged.

    eco: round 1: last-resort electrical edits kept: 5 of 6
    eco: edits of round 1 undone in round 2, worse after extraction: 10
    eco: round 2: last-resort electrical edits kept: 4 of 6
    MISS bar slew: div/FF 8, div/SS 7, div/TT 6, func/FF 8, func/SS 7, func/TT 6

The loads in array cells (5, 3) and (6, 3) now had BUFx2, BUFx3 and
BUFx4 tried, each half-way and as a split, and every one was refused in
func SS, the last-resort edits included. Two new pins in cell (5, 1),
at -4.0 and -3.9 ps, found no site for their driver's upsizes and had
their BUFx2 and BUFx3 splits refused in func SS. The report does not say
which part of the acceptance rule refused a buffer, its setup cost or a
new slew violation on its own net, so the cause is read from the moves
alone: these loads lie on the block's worst setup paths, and every move
tried adds a stage to them.

## Third change

From commit 54bdc04 an electrical violation tries a clone of its driver
among the moved loads before any buffer, since the loads then hang on a
copy of their driver and their paths gain no stage (tool specification,
section 8.2). A review of the move by working cases through it (design
review T45 to T48) found that the slower flavours and the module move
could never be reached under the limit of 6 candidates a net, that a
clone far from its driver hangs a long stub on the net before it, whose
side paths were not watched, and that the clone's dont-touch guard and
the rule that an edit must improve its target were not written down.
Commit bc26027 tries only the fastest flavour of each size, places a
clone half-way to far loads, watches the paths through the drivers of its
input nets, and puts the moves that failed for a net in the round before
after its other moves. A run at commit 54bdc04 was stopped after 4
minutes to take these in.

## Third run (commit bc26027)

The target passed in 1 h 8 min 59 s with the same 8 bars met and slew
1 / 0 / 4 (SS / TT / FF), the best figure so far. The figures are given
in the following table.

| Figure | Start | ce05538 | a9343d7 | bc26027 |
|---|---|---|---|---|
| Slew violations SS / TT / FF | 90 / 19 / 26 | 7 / 5 / 8 | 7 / 6 / 8 | 1 / 0 / 4 |
| func SS TNS, WNS (ps) | -18,809.9, -64.1 | -91.0, -15.8 | -103.0, -19.8 | -131.0, -16.8 |
| FF worst hold slack (ps) | +0.399 | +2.879 | +2.879 | +2.878 |
| Cell area | 7,050.17 um2 | +0.02% | +0.02% | +0.05% |
| Decisions a round (s) | | 420.1, 250.5, 50.3 | 418.6, 227.1, 44.8 | 426.7, 278.4, 50.1 |

    eco: round 1: last-resort electrical edits kept: 5 of 5
    eco: edits of round 1 undone in round 2, worse after extraction: 39
    eco: round 2: last-resort electrical edits kept: 2 of 2
    MISS bar slew: div/FF 4, div/SS 1, div/TT 0, func/FF 4, func/SS 1, func/TT 0
    PASS bar setup: ... func/SS TNS -18809.9 -> -131.0 ps (99% cut), WNS -64.1 -> -16.8 ps

The change list holds 8 clones, among them a BUFx24 copy of the driver
of the loads in array cells (5, 3) and (6, 3) that every earlier run left
violating. The replay gave the same netlist and placement (189,971
lines), sign-off's routing (no marker), placement, equivalence and
parasitics checks passed, frozen stopped on the clock tree's names as
before, and `scripts/clock_tree_check.sh` found the tree unchanged.

The pins left are one slow-corner pin, `u_array/_3403_/C` at -0.75 ps,
for which no candidate was evaluated in any round, and four fast-corner
pins of one net in array cell (5, 0), from -0.52 to -3.76 ps, made worse
after extraction by round 2's edits, whose round-3 moves stopped after a
half-way BUFx3 refused in func SS. Round 3 is the Vt-only round, which
tries no buffer or clone. The last-resort edits and clones cost 40 ps of
total negative slack against the first run, still a 99% cut.

## Not checked

Which part of the acceptance rule refused each buffer is not in the
report, so the refusals in func SS above are read from the moves alone.
Which of the 39 to 51 edits that round 2 undid were last-resort edits was
not read. Each run was made once, and the decision figures vary by some tens of seconds between
runs of the same code.
