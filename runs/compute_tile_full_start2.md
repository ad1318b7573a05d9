# Compute tile, full size: the start of commit 8aec426 at 690 ps

This start was retired at commit 6511a7b, because it carries no hold
violation next to the SRAMs; the word adder start replaced it
(runs/compute_tile_full_start3.md). Its figures below stand for the runs
made on it.

Run: `scripts/flow.sh full` with the flow content of commit bd04246 (input
stamp 32c3b117), from a checkout of that commit, then `make VARIANT=full
start measure` and `make freeze` at commit 8aec426. Synthesis, floorplan
and placement were taken from the retired start's run
(runs/compute_tile_full_start.md), whose inputs to those stages are the
same content; the flow ran from the tree step on, on 10 cores beside
other work: the tree step and its repair 2,632 s, global routing and its
repair 3,148 s, detailed routing 4,245 s, ending with no violation.

## Mends against the retired start

The flow now connects the supplies of the two dont-touch clock-control
cells before the tree (global_connect had skipped them, ODB-0383), puts a
BUFx12f beside each clock port and beside div_mode after the tree, moves
the select inverter beside the clock mux, and drives the mux's
divided-clock input through a BUFx12f beside the divided-clock buffer
(compute tile specification, section 8.2). On the retired start's tree database
the placement estimate of these nets went from nine slew violations, up
to 186 ps, to none.

## Flow

The stock repairs reached these figures at the slow corner in func mode.

| Stage | WNS (ps) | TNS (ps) | Violating endpoints |
|---|---|---|---|
| after the repair after the tree (9,492 resized, 291 buffers) | -61.0 | -12,420 | 922 |
| after the global-route repair (4,610 resized, 186 buffers) | -71.5 | -11,480 | 751 |

The hold repair after the tree inserted 131 buffers and the global-route
repair one more, at an SRAM write-data pin. The hierarchy repair joined
198 split clock nets and moved 12 loads after the tree.

## Measured start

`make VARIANT=full measure` (flat, parasitic check passed on 60,973 nets
in every scene):

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew | Cap | Fanout | On dont-touch nets |
|---|---|---|---|---|---|---|---|---|---|
| func SS | -64.061 | -18,809.9 | 651 | 35.271 | 0 | 90 | 0 | 0 | 0 |
| func TT | 84.637 | 0 | 0 | 18.474 | 0 | 19 | 0 | 0 | 0 |
| func FF | 164.355 | 0 | 0 | 0.399 | 0 | 26 | 0 | 0 | 0 |
| div SS | 50.419 | 0 | 0 | 35.271 | 0 | 90 | 0 | 0 | 0 |
| div TT | 181.858 | 0 | 0 | 18.474 | 0 | 19 | 0 | 0 | 0 |
| div FF | 255.558 | 0 | 0 | 0.399 | 0 | 26 | 0 | 0 | 0 |

The worst slow-corner slack is 9.3% of the period below zero, inside the
5 to 10% window, so the period stays at 690 ps. Standard-cell area is
7,050.2 um2, 63.1% utilization as the tile's specification defines it
(target 65%).

    FREEZE PASS: no slew, capacitance or fanout violator on a dont-touch net in 6 scenes

The start carries setup and slew violations on nets that the tool may
edit, but no hold violation: the worst fast-corner hold slack is +0.399
ps. The retired start had two at an SRAM's inputs (-5.8 ps). The flow's
hold margin is already 0 ps and its repairs may not be weakened, so this
start gives the tool no hold work at full size; that is a miss of the
start's requirements, listed in the README.

## Rebuilt from the committed files

The machine's build folder was lost, so `make VARIANT=full flow start
measure` rebuilt the start from synthesis at commit a32b125, on 15 idle
cores, in 50 minutes (14:26 to 15:16 on the run's clock). The flow's
input stamp was 32c3b117 again, and the measurement gave the same figures
as the table above in all six scenes, to the last digit printed.

The machine was replaced again, with an empty build folder, and `make
NUM_CORES=15 VARIANT=full flow start measure noise` at commit 2e18758
rebuilt the start in 52.5 minutes of ORFS stages (3,152 s, detailed route
808 s) and ran the no-edit rerun after it, 69 minutes in all (02:30 to
03:39 on the run's clock) beside test runs at nice on up to four cores.
The input stamp was 32c3b117 again. The start's measurement gave the
figures of the table above to the last digit printed (func SS -64.061 ps
and -18,809.859 ps on 651 endpoints, FF hold +0.399 ps, slew 90 / 19 /
26), and the rerun those of the table below (func SS -64.094 ps and
-18,649.576 ps, FF hold +0.841 ps), with sign-off's routing and placement
checks passing on it.

## No-edit rerun and stock post-route repair

`make VARIANT=full noise baseline` on the rebuilt start (commit 958d1af,
same scripts as the freeze). The rerun destroys no wire and routes again
in place (detailed route 1,274 s); the stock repair ran repair_design,
repair_timing for setup and for hold, detailed placement and an
incremental route (1,601 s, 6,243 router violations after the first pass,
0 at the end).

| Scene, figure | Start | No-edit rerun | Stock repair |
|---|---|---|---|
| func SS WNS (ps) | -64.061 | -64.094 | -40.886 |
| func SS TNS (ps) | -18,809.9 | -18,649.6 | -4,519.0 |
| func SS setup violators | 651 | 650 | 302 |
| FF hold WNS (ps) | 0.399 | 0.841 | -0.153 |
| FF hold violators | 0 | 0 | 1 |
| Slew violations SS / TT / FF | 90 / 19 / 26 | 90 / 19 / 26 | 65 / 14 / 11 |
| Capacitance, fanout | 0, 0 | 0, 0 | 0, 0 |
| Cell area (um2) | 7,050.17 | 7,050.17 | 7,070.29 (+0.29%) |

    [INFO RSZ-0034] Found 26 slew violations.
    [INFO RSZ-0038] Inserted 24 buffers in 26 nets.
    [INFO RSZ-0094] Found 654 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1783 instances: 428 up, 0 up match, 0 down, 1355 VT
    [INFO RSZ-0043] Swapped pins on 416 instances.
    [INFO RSZ-0049] Cloned 22 instances.
    [INFO RSZ-0033] No hold violations found.

The stock repair cut slow-corner TNS by 76% and left one hold violation
at the fast corner (-0.153 ps) that its own hold step, run on its
estimates before the route, did not see. The rerun's noise is 0.44 ps of
fast-corner hold slack and 160 ps of slow-corner TNS.

## Sign-off on the start

`signoff run signoff/compute_tile.toml --only timing,layout,logic --out
build/compute_tile/full/signoff/start` (sign-off 1.6d):

| Check | Result |
|---|---|
| placement, grid, size, structure, macros, equiv, parasitics, corners, rtl, power, ir, routing, constrained, clocks, exceptions, sdc | pass |
| antenna | not applicable (the kit has no antenna rules) |
| crossings | fail, 9 of 11: four FIFO pointer crossings unlisted (below) |
| electrical | fail: the start's slew violations, 90 / 19 / 26 pins |
| slack | fail: func SS -0.064061 ns, 651 of 3,545 endpoints |
| frozen | error in sign-off itself on the start (KeyError on u_clk.clkbuf_4_12__f_clk_core), the stop listed in the README |

    PASS  grid         7 of 7 items passed, 36 s
    fail unlisted/func: 4 crossings with no [[crossing]] entry: u_req_fifo.rd_bin[2] (clk_array)
        to u_req_fifo.g_rd_gray_sync[2].u_sync.sync_ff[0] (clk_bus), ...

A Gray pointer's top bit equals the binary pointer's, so synthesis keeps
one register for both, and the synchronizer's source carries the binary
name. The four names were added to the sign-off limits as synchroniser
crossings (commit 8a1a4e9), and `signoff run ... --only crossings --out
build/compute_tile/full/signoff/crossings` then passed 12 of 12. The
grid check passes, where it failed on the retired start. Electrical and
slack fail as a start must, since it carries the work for the tool.

## First tool run

`make VARIANT=full eco` at commit 958d1af stopped in its first round
after 11 minutes (peak 1.9 GB in the main process). A batch's back-out
failed its parasitic restore check in every scene, and the back-out of
the round then found a cell already at its old master:

    ECO-0201: scene func:SS: step 40 of 62 (restore): restored parasitics short of the SPEF:
        u_array/g_row\[1\].g_col\[2\].u_cell/_0399_ restored 0.0000 fF, SPEF 0.0820 fF
    (while backing out the round: ECO-0302: scene func:SS: step 1 of 2 (edit):
        u_array/g_row\[10\].g_col\[1\].u_cell/_0958_ is XNOR2x1_ASAP7_75t_L, not XNOR2x2_ASAP7_75t_L

The batched edits request and its back-out (commit 664528a) had run on
the reduced tile only. The tool therefore wrote no result on the new
start, and no bar was measured. The cause was not found when this was
written.

## Second tool run

After the back-out fix (commit 42a4341, runs/compute_tile_small_eco2.md),
`make VARIANT=full eco` ran again on the same start. Its first round's
decisions took 751 s, against 3,805 s for the first round on the retired
start, and the scene time split as follows:

    round 1 scene time by request: setup_slack 151 x 147.9 s, edits 214 x 144.2 s,
        slacks 103 x 128.0 s, violations 80 x 33.6 s, path 4978 x 29.2 s, summary 3 x 25.9 s,
        electrical 93 x 20.8 s, area 2 x 2.9 s

The route then stopped the run. The rule check after each scratch route
found corner-spacing markers on M2 and M3 (21, then 9, then 5 after three
attempts), and the same 5 after the splice:

    {Corner Spacing} M2 {34624 67356 34627 67374} {u_array/net32124 u_array/net33074}
    {Corner Spacing} M3 {70038 97367 70056 97370} {u_array/net34910 u_array/net37286}
    round 1 failed (ECO-0402: 5 markers remain after routing round 1); restoring the checkpoint

The markers lie between nets that the scratch routes rerouted, but no
edit of the round touched those nets, so the tool found no edit to undo
and the retry without the failed edits never ran. The round's failure
ended the run after 33 min 37 s (peak 12.0 GB in the master), with no
result written. The route step assigns a marker to an edit only through
the nets that the edit touched. A marker between two rerouted neighbours
has to be assigned by place as well, to the edits that caused that
window to be routed, and a round whose route fails must end with the
round undone and the run going on. Neither is built yet.

![placement](pictures/compute_tile_full_placement_8aec426.png)
