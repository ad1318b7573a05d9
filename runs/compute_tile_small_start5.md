# Reduced compute tile: start of the array reset mend

The array reset mend (commits a6b9131 and 788548f) changed the registers
that drive the SRAM pins, the divider and the STATUS logic. The reduced
tile was laid out on it three times: by `.ci/run` in a fresh clone of
commit 5448739 at 515 ps, in the scratch build of /work/main at 475 ps
(`make -k VARIANT=small NUM_CORES=6 flow start start-check measure noise
eco replay bars`, then `eco replay bars` again with the tool fix), and by
`.ci/run` in a fresh clone of commit e26361b at 475 ps. Both CI runs ran
at nice 19 beside the full tile's flow or tool run.

## Starts

| Start | func SS WNS, TNS (ps) | Setup endpoints | FF hold WNS (ps) | Hold endpoints | Slew, SS | On dont-touch nets |
|---|---|---|---|---|---|---|
| CI, commit 5448739, 515 ps | +5.071, 0 | 0 | +0.875 | 0 | 34 | 0 |
| scratch, 475 ps | -20.547, -82.6 | 5 | -4.728 | 2 | 0 | 0 |
| CI, commit e26361b, 475 ps | -20.547, -82.6 | 5 | -4.728 | 2 | 0 | 0 |

At 515 ps the start gave the tool no setup and no hold work, and the
start check failed on both:

    FAIL setup violations at func SS                  0 endpoints
    FAIL hold violations at SRAM inputs, fast corner  0 endpoint-scenes
    PASS slew violations on nets the tool may edit, SS 68 pin-scenes (listed as a known miss: remove it)

Its longest path took about 510 ps, and the period was derived again as
510 / 1.07, about 477 ps, and set to 475 ps (tile specification, reduced
tile). The start at 475 ps passed the start check on setup and hold, with
no editable slew violation (the listed miss). The scratch build and the
CI run gave the same start.

## Tool runs

The first run at 475 ps, with the tool of commit 5448739, met 8 of 9
bars, but its change list did not replay:

    Error: replay_check.tcl, 15 ECO-0301: .../changes.tcl the replayed design's checksum 70dbc6c3... is not the result's ea7b5cba...

Replayed without the checksum line, the listing differed in one line:
`u_cell/_0913_` (XNOR2x2_ASAP7_75t_SL) stood at x = 13284 in the result
and at 13338 after the replay. Round 2 had resized it to XNOR2x1, the
legalizer had moved it one site left, the route failed at that edit, and
the undo gave the cell back its old master at the legalizer's spot,
because a place edit's inverse was taken after legalization. Both edits
then left the change list. Commit 925ea67 sets the cell back before its
place edit is logged and legalizes the cells of undone edits again with
the rest; the unit test route_failure_replay fails on the code before it.

| Run | func SS TNS, WNS (ps) | Cut | FF hold WNS (ps) | Area | Rounds (s) | Replay |
|---|---|---|---|---|---|---|
| tool of 5448739, scratch | -67.0, -18.472 | 19% | +5.912 | +0.03% | 82.6, 64.5, 11.1 | ECO-0301 |
| retry part of 925ea67, scratch | -67.0, -18.472 | 19% | +5.912 | +0.03% | 70.1, 74.0, 13.9 | pass, 16,135 lines |
| CI, commit e26361b | -66.8, -18.266 | 19% | | +0.03% | 107.5, 73.2, 9.8 | pass, 16,135 lines |

Slew, capacitance, hold, area, other violations, agreement and runtime
were met in every run. The setup bar, a 70% cut of func SS TNS, was
missed with 19% (tests/known_misses.txt, README known issue 35). Four of
the five endpoints, bits of the MAC cell's product register, ended with
NO_IMPROVING_MOVE, and the fifth lost its edit to the route failure:

    func:SS  setup  u_tile/u_array/g_row\[0\].g_col\[0\].u_cell/product\[12\]$_DFF_P_/D  -16.323  NO_IMPROVING_MOVE
    func:SS  setup  u_tile/u_array/g_row\[0\].g_col\[0\].u_cell/product\[15\]$_DFF_P_/D  -18.474  ROUTE_FAILED

The CI run of commit e26361b passed 15 of 15 pieces in 34 min 39 s (unit
tests 453 passed with the 6 listed misses, testbench 131 of 131). Why the
setup pass finds no move on this start was not analysed.

![placement](pictures/compute_tile_small_placement.png)

The picture is made by scripts/picture.py from the scratch build's GDS at
475 ps.
