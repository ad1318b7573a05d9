# Reduced compute tile: stock-flow start and the tool on it

Runs: the stock flow with the hierarchy repair and the SRAM clock buffers
(flow content of commit 791893a: the synthesis and placement of the run before it, whose inputs to those stages are the same, then the tree, routing and finish; its stamp written for that content), then
`make VARIANT=small start measure noise eco bars` at commit b5f2cfe, on
this machine under load from two full-size flows. The reduced tile is the
CI block: a 2 x 2 array on two SRAMs. The figures are from the flat
measurement, which gives sign-off's slack (runs/compute_tile_hierarchy.md).

## Flow

Synthesis gave 6,465 cells; the flow took 29 minutes. The repair after the
tree started at -36.2 ps (101 endpoints) and ended at -2.9 ps; the hold
repair after the tree started at -38.9 ps on an SRAM address pin and
inserted 87 buffers. The repair after global routing ended at -6.1 ps,
with two more hold buffers. The hierarchy repair joined 44 split clock
nets and moved 30 loads after the tree, and found nothing to repair
before detailed routing.

    final |       0 |     394 |       31 |      0 |    19 |    +0.2% |   -2.882 |     -352.0 |       -4.1 |      3
    final |      48 |      87 |            0 |    +0.4% |   0.203 |   0.000 | u_tile/u_mem/g_ram[1].u_sram/wd_in[0]

## Start, noise and the tool's result

The measured start, the rerun with no edits (route and extraction only)
and the tool's result are listed below.

| Scene | WNS start (ps) | Hold WNS start (ps) | Hold violators | Slew | Hold WNS no-edit rerun (ps) | Hold WNS result (ps) | Slew result |
|---|---|---|---|---|---|---|---|
| func SS | 4.647 | 45.657 | 0 | 2 | 45.657 | 45.657 | 0 |
| func TT | 132.244 | 20.585 | 0 | 0 | 20.584 | 26.087 | 0 |
| func FF | 176.406 | -2.346 | 1 | 0 | -2.347 | 0.939 | 0 |
| div SS | 56.477 | 45.657 | 0 | 2 | 45.657 | 45.657 | 0 |
| div TT | 155.411 | 20.585 | 0 | 0 | 20.584 | 26.087 | 0 |
| div FF | 209.903 | -2.346 | 1 | 0 | -2.347 | 0.939 | 0 |

No scene has negative setup slack, capacitance or fanout violations before
or after. The rerun with no edits moved setup by at most 10 fs and hold
by 1 fs. Standard-cell area is 954.159 um2 at the start and 954.174 um2
after the tool (+0.0015%). Utilization as the tile's specification defines
it is 954.2 um2 over 2,742 um2 of core less 1,378 um2 of SRAMs with halos,
70%.

The tool made two edits in its first routed round: the output buffer
output429 from HB1xp67 to BUFx2 (slew), and the LVT buffer place2225 on
an SRAM write-data path swapped to its RVT twin (hold, +3.3 ps at the fast
corner). Its decisions took 21, 14 and 12 s in its three rounds, and its
report leaves no violation. `bars.tcl` passes all six bars.

## What it showed

The reduced start now carries one hold violation next to an SRAM and two
slew violations, so CI runs the tool's hold repair as well as its
electrical pass, but still no setup repair. Sign-off on the start gives
the same slack and slew as the measurement; its gate-level simulation
fails on both netlists (README, known issues).

![placement](pictures/compute_tile_small_placement_560.png)

The picture is made by scripts/picture.py from the flow's GDS.
