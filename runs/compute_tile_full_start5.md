# Compute tile, full size: start of the array reset mend

The array reset mend changes cfg_regs (a run's end taken only with
ready_sync high), array_ctrl (an SRAM port with no asynchronous reset) and
clock_ctrl (the divider stopped at a clock edge), and the array clock goes
from 690 to 700 ps, because the start of commit 3bb3242 read -72.0 ps at
690 ps, 10.4% of the period and past the 5 to 10% window. The full tile was
laid out once, from an empty build folder in a fresh clone of commit
788548f, by `make NUM_CORES=15 full`. The clone was checked out at commit
e26361b while the flow ran; the flow's inputs are the same at both commits
(the same input stamp, eb9a7f75), and e26361b adds the tool's route
failure fix of commit 925ea67, the testbench test, the reduced tile's
period and documents.

## Flow and start

The ORFS stages took 1 h 30 min (5,416 s, detailed route 1,787 s), beside
the reduced tile's CI run at nice 19 for most of it. The start script,
the measurement and the no-edit rerun followed in the same target.

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew |
|---|---|---|---|---|---|---|
| func SS | -60.918 | -17,648.8 | 644 | 22.492 | 0 | 40 |
| func TT | 95.302 | 0 | 0 | 14.826 | 0 | 13 |
| func FF | 172.907 | 0 | 0 | -8.761 | 4 | 22 |
| div SS | 56.476 | 0 | 0 | 22.492 | 0 | 40 |
| div TT | 188.325 | 0 | 0 | 14.826 | 0 | 13 |
| div FF | 258.753 | 0 | 0 | -8.761 | 4 | 22 |

The worst slack at func SS is 8.7% of the 700 ps period, inside the
window. The worst path now runs from `u_ctrl/result_index[8]` through the
accumulator read select to `u_ctrl/result_q[17]` (-60.92 ps); the next,
-60.43 ps, from `u_array/wgt_q[3][1]` to a product register of array cell
(9, 3). Standard cells take 7,107.4 um2, and the flow's final report gives
59% utilization. The freeze gate passed:

    FREEZE PASS: no slew, capacitance or fanout violator on a dont-touch net in 6 scenes

The testbench passes on the synthesized netlist (`gates.sh compute_tile`,
65 of 65: 13 tests from 5 start states). On the final database and the
start's `start.v` the 12 older tests pass (120 of 120), and reset_done,
which ran into the 120 s time-out of an RTL test at nice 19 beside the
tool run, passes on both when run alone with a 600 s time-out (10 of 10,
128 to 137 s each); the tool's `eco.v` passes 65 of 65.

![placement](pictures/compute_tile_full_placement.png)

The picture is made by scripts/picture.py from the start's GDS.

## Tool run

The flow target was stopped as the stock repair began, and
`make NUM_CORES=15 VARIANT=full eco replay` and `make NUM_CORES=15
VARIANT=full baseline` then ran beside each other in the clone, so that
both routed at the same time only briefly. The tool took 1 h 14 min 28 s
(routing 1,046 s and 1,562 s in rounds 1 and 2). With the setup listing
removed (commit 96defb2), `make NUM_CORES=15 full` in the same clone
found every stage up to date and ran the measurements, sign-off of the
start, the replay, the bars and sign-off of the result in 31 min, exit
status 0.

| Figure | Start | Result |
|---|---|---|
| func SS setup WNS, TNS (ps) | -60.918, -17,648.8 | -10.145, -33.5 |
| div SS setup WNS (ps) | 56.476 | 56.476 |
| FF hold WNS (ps), violators | -8.761, 4 | +10.594, 0 |
| Slew violations, SS / TT / FF | 40 / 13 / 22 | 2 / 2 / 2 |

    round 1 decided in 454.059 s, 52.949 s of it in preparation
    round 2 decided in 429.817 s, 46.195 s of it in preparation
    round 3 decided in 178.157 s, 36.676 s of it in preparation
    edits of round 1 undone in round 2, worse after extraction: 1
    round 2: last-resort electrical edits kept: 4 of 5

The round's setup pass stopped at 40% of its 540 s in rounds 1 and 2, as
its share allows. Estimate errors at the loads of edited nets, 95th
percentile: hold 11.2 and 6.2 ps, setup 15.8 and 6.8 ps, slew 13.1% and
9.1% of the limit in rounds 1 and 2. The change list holds 8,563 edits
(4,629 resizes, 48 buffers, 2 clones, 3,884 places) and replays to the
same netlist and placement (191,350 lines). Area went from 7,107.41 to
7,110.89 um2 (+0.05%).

The two slew pins left, the inputs of `u_array/place33135` and of round
2's `eco_2_14322` in array cell (10, 2), read 83.95 and 83.73 ps at SS
against 80 ps. Both read worse after round 2's extraction, and every
split and halfway buffer for them was refused at func SS:

    div:SS  slew  u_array/place33135/A  -3.940  REJECTED_IN_SCENE  div:SS extraction worse after extraction; tried: extracted REJECTED_IN_SCENE, halfway:BUFx3_ASAP7_75t_SL REJECTED_IN_SCENE func:SS new_electrical, split:BUFx3_ASAP7_75t_SL REJECTED_IN_SCENE func:SS new_electrical, ...

The stock post-route repair on the same start cut TNS to -5,558.9 ps but
left the worst slack at -78.032 ps, cleared hold (+1.136 ps) and left
29 / 14 / 13 slew violations, for +0.24% area. The no-edit rerun moved
func SS TNS by 56.4 ps.

Sign-off on the result: equivalence 6 of 6, parasitics 3 of 3; slack
open on 5 func SS endpoints (-10.1 ps, `u_array/wgt_q[2][0]` to a
product register of array cell (4, 2)) and electrical on the 2 slew pins,
both listed in signoff/pending; frozen stopped with KeyError on
`u_mem.sram_clkbuf_11`, as on the start, and `scripts/clock_tree_check.sh`
found the tree unchanged (455 cells, 267 nets). Sign-off on the start
passed 17 checks, among them crossings (12 of 12), equivalence and IR drop
(1.387% on VDD, 0.769% on VSS).
