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
65 of 65: 13 tests from 5 start states).

![placement](pictures/compute_tile_full_placement.png)

The picture is made by scripts/picture.py from the start's GDS.
