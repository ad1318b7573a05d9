# Reduced compute tile: starts of the mended register and reset RTL

The reduced tile was built three times on the RTL of the register and
reset mend: twice by `.ci/run` in fresh clones (commits 261f5fb and
10d0d48), each beside the full tile's flow on the same machine, and once
in a scratch checkout of commit 10d0d48 with the port-net repair of
commit e91e67e (`make NUM_CORES=6 VARIANT=small flow start measure
start-check`, then `noise eco replay bars`). The flow settings are those
of tile specification section 8.4, at 515 ps.

## Starts

| Start | func SS WNS, TNS (ps) | Setup endpoints | FF hold WNS (ps) | Hold endpoints | Editable slew, SS | On dont-touch nets |
|---|---|---|---|---|---|---|
| CI, commit 261f5fb | -19.998, -54.9 | 5 | -1.747 | 2 | 7 | 0 |
| CI, commit 10d0d48 | -13.018, -22.8 | 2 | -0.651 | 2 | 0 | 2 (cfg_ready) |
| scratch, port-net repair | -13.018, -22.8 | 2 | -0.651 | 2 | 0 | 0 |
| scratch, commit c699680 | -12.415, -17.4 | 4 | -0.652 | 1 | 0 | 0 |
| scratch, commit 3bb3242 | -13.540, -19.5 | 4 | -1.092 | 1 | 0 | 0 |

The held bus request of the mend drives the SRAM write data and address
from one register, and the reduced start now has SRAM-input hold work,
which none of the starts before the mend had (README, known issue 4).
On the start of commit 10d0d48 the cfg_ready port net was 3.9 ps over the
slew limit at SS:

    func/SS	slew	cfg_ready	cfg_ready	-3.8800	port
    func/SS	slew	output389/Y	cfg_ready	-3.8500	port

Its output buffer, an HB1xp67 after the stock repairs, stood 12.6 um from
the pin. The port-net repair of commit e91e67e resized it and added no
cell:

    route_pre_small.tcl: 161 nets on signal ports repaired at a margin of 20%, 0 cells added

The start check then passed on setup, hold and dont-touch nets, and
reported the editable slew check as its listed miss, since neither start
of commit 10d0d48 has an editable slew violation.

## Tool runs

| Run | Slew | Hold | Setup, func SS | Area | Decision time a round (s) |
|---|---|---|---|---|---|
| CI, commit 261f5fb | 0 / 0 / 0 | clean | TNS -54.9 to -14.8 ps (73% cut), WNS -20.0 to -8.6 ps | +0.03% | 133.2, 29.0, 13.0 |
| CI, commit 10d0d48 | 0 / 0 / 0 | clean | TNS -22.8 to -4.6 ps (80% cut), WNS -13.0 to -3.9 ps | +0.03% | 83.2, 38.5, 10.9 |
| scratch, port-net repair | 0 / 0 / 0 | clean | TNS -22.8 to -4.6 ps (80% cut), WNS -13.018 to -3.924 ps | +0.03% | 38.1, 30.5, 6.5 |
| scratch, commit c699680 | 0 / 0 / 0 | clean | TNS -17.4 to -5.7 ps (67% cut, missed), WNS -12.415 to -5.700 ps | +0.05% | 35.2, 28.0, 8.8 |
| scratch, commit 3bb3242 | 0 / 0 / 0 | clean | TNS -19.5 to -7.0 ps (64% cut, missed), WNS -13.540 to -6.966 ps | +0.06% | 25.2, 18.5, 8.5 |

    PASS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 10.930 -> 10.930 ps; func/SS TNS -22.8 -> -4.6 ps (80% cut), WNS -13.018 -> -3.924 ps
    PASS bar area: 676.906 -> 677.081 um2 (+0.03%)
    bars: 9 met, 0 missed

All 9 bars were met in the first three runs, the setup bar for the first
time on the reduced tile. On the start of commit c699680, whose phase
flop no longer reads div_mode (`make NUM_CORES=10 VARIANT=small flow
start start-check measure noise eco replay bars` in a scratch clone of
commit af170a5, same flow content), the setup bar was missed with a 67%
cut, and the other 8 were met:

    MISS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 7.168 -> 7.168 ps; func/SS TNS -17.4 -> -5.7 ps (67% cut), WNS -12.415 -> -5.700 ps

The miss is listed (tests/known_misses.txt, README known issue 35).

Commit 3bb3242 moves the port-net repair into flow/macro_nets.tcl as one
step for both tiles and puts a BUFx4f before the clock mux select
(tile specification, section 8.2). Its start (`make NUM_CORES=6
VARIANT=small flow start start-check measure noise eco replay bars` in a
scratch worktree of that commit, at nice 5 beside the full tile's flow)
differs from that of commit c699680 in placement from the tree step on:

    macro_nets.tcl: 143 nets on SRAM signal pins repaired at a margin of 20%, 1 cells added
    macro_nets.tcl: 161 nets on signal ports repaired at a margin of 20%, 0 cells added
    MISS slew violations on nets the tool may edit, SS 0 pin-scenes, listed: ...
    MISS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 9.469 -> 9.469 ps; func/SS TNS -19.5 -> -7.0 ps (64% cut), WNS -13.540 -> -6.966 ps (known miss: ...)
    bars: 8 met, 1 missed

Both misses are the listed ones; the other 8 bars and the replay passed. In the CI run of commit 261f5fb bars.tcl then failed on
the listed known miss of the setup bar, which had passed, and the start
check passed the two start misses that it listed without a word; both
rows were removed and the start check fails on such a row since commit
e6e3656. The runs of commit 10d0d48 also failed the unit test
decision_budget (3.4 s against its 3 s bound) under the full tile's load
(README, known issue 12).

## Gate level

On the CI build of commit 261f5fb, `gates.sh compute_tile_small` ran the
testbench on the synthesized netlist, the final database, `start.v` and
the tool's `eco.v`: 240 of 240 runs passed. On the scratch build of
commit 3bb3242 (RTL of commit c699680) the same four netlists passed 240
of 240 (`gates.sh compute_tile_small`, then `gates.sh compute_tile_small
.../start/start.v .../eco/out/eco.v`, 120 and 120 runs).

![placement](pictures/compute_tile_small_placement_3bb3242.png)

The picture is made by scripts/picture.py from the GDS of the scratch build of commit 3bb3242.
