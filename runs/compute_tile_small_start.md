# Reduced compute tile: stock-flow start

Run: `make VARIANT=small flow start measure` at commit 07492f0 (the
reduced tile's clock at 560 ps), on this machine under load from other
jobs. The reduced tile is the CI block: a 2 x 2 array on two SRAMs.

## Flow

Synthesis gave 6,467 cells (synth_stat.txt); the flow took 28 minutes. The stock
repair after the tree started at -36.2 ps (102 endpoints) and ended at
-5.7 ps; the stock hold repair started at -54.0 ps on an SRAM write-data
pin and ended at +15.2 ps with 136 buffers.

    final |       1 |     379 |       67 |      0 |    72 |    +0.4% |   -5.661 |     -362.0 |      -15.2 |      3
    final |      85 |     136 |            0 |    +0.7% |  15.216 |   0.000 | u_tile/u_mem/g_ram[1].u_sram/we_in

## Measured start

`scripts/measure.sh` (openroad on the database, kept-coupling SPEF, reduced
models for nets that cross a module boundary, parasitic check passed on all
7,232 nets):

| Scene | WNS (ps) | TNS (ps) | Hold WNS (ps) | Hold violators | Slew | Cap | Fanout | Area (um2) |
|---|---|---|---|---|---|---|---|---|
| func SS | 0.2 | 0 | 47.3 | 0 | 2 | 0 | 0 | 957.5 |
| func TT | 146.0 | 0 | 29.0 | 0 | 0 | 0 | 0 | 957.5 |
| func FF | 209.8 | 0 | 15.2 | 0 | 0 | 0 | 0 | 957.5 |
| div SS | 56.5 | 0 | 47.3 | 0 | 2 | 0 | 0 | 957.5 |
| div TT | 155.3 | 0 | 29.0 | 0 | 0 | 0 | 0 | 957.5 |
| div FF | 209.8 | 0 | 15.2 | 0 | 0 | 0 | 0 | 957.5 |

Utilization as the tile's specification defines it: 957.5 um2 over a core
of 2,742 um2 less two SRAMs with 3 um halos (1,378 um2), 70%.

## What it showed

At 560 ps the stock flow closed setup on the reduced tile after routing,
and its 15 ps hold margin left no hold violation, so the CI start carries
only two slew violations. The tool's end-to-end run in CI therefore
exercises loading, the electrical pass, placement, routing, extraction and
writing, but not setup or hold repair. A tighter clock for the reduced
tile, or the flow's default hold margin, would give it that work; neither
was tried.

![placement](pictures/compute_tile_small_placement.png)
