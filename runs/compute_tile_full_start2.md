# Compute tile, full size: the new start at 690 ps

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
(doc/compute_tile.rst section 8.2). On the retired start's tree database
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

## Not yet run on this start

When this record was written, the no-edit rerun, the stock post-route
repair and sign-off (timing, layout and logic groups) had been started but
not finished, and the tool had not run on it. Their figures are added
here once they have run.

![placement](pictures/compute_tile_full_placement.png)
