# Compute tile, full size: the frozen start at 690 ps

This start is retired. Eight of its slow-corner slew violations lie on
dont-touch nets (the clock port, the clock roots, the mode strap and the
clock mux's select input), which the tool may never edit, so the slew bar
cannot be met on it, and sign-off's grid check finds two cells' supply
pins on no net. The flow was mended and a new start built at the same
period (runs/compute_tile_full_start2.md). The figures below, and the tool
runs of runs/compute_tile_full_eco.md and runs/compute_tile_estimates.md,
are of this retired start.

Run: the stock flow with TILE_ARRAY_PERIOD 690 (flow content of commit
791893a, the synthesis and placement those stages gave the 690 ps run
before it, which have the same inputs), then `make VARIANT=full start
measure` at commit 5e733dc, which made 690 ps the default and froze the
block. The flow took 10,703 s on this machine while other flows ran.
Figures are from the flat measurement, which gives sign-off's slack
(runs/compute_tile_hierarchy.md).

## Attempts

Four starts were built before this one. The table below lists them.

| Period | Flow | Slow-corner WNS | Outcome |
|---|---|---|---|
| 710 ps | before the hierarchy repair | -15.0 ps in the old hierarchical measurement, -117.5 ps (16.5%) in sign-off and the flat measurement | the flow's repairs after the tree saw half of the endpoints |
| 670 ps | hierarchy repaired | -135.7 ps after the repair after the tree | stopped: one SRAM on the bus clock's tree |
| 690 ps | hierarchy repaired | -48.5 ps after the global-route repair | stopped: the same SRAM clock fault, and SRAM clock pins up to 127 ps of slew |
| 680 ps | hierarchy repaired, SRAM clock buffers | -80.2 ps after the global-route repair | killed by the kernel for memory during detailed routing |
| 690 ps | hierarchy repaired, SRAM clock buffers | -65.9 ps routed and extracted | frozen |

## Flow

Synthesis gave 46,709 cells (5,731 um2 of standard cells, RVT). The stock
repairs reached these figures at the slow corner in func mode:

| Stage | WNS (ps) | TNS (ps) | Violating endpoints |
|---|---|---|---|
| after the tree, before repair | -253.2 | -87,861 | 1,578 |
| after the repair after the tree (9,492 resized, 291 buffers) | -61.0 | -12,415 | 922 |
| after global routing, before repair | -118.2 | -21,690 | 1,050 |
| after the global-route repair (4,474 resized, 203 buffers) | -71.5 | -9,181 | 643 |

    final |      24 |    9492 |      291 |     30 |   233 |    +0.6% |  -60.960 |   -12414.8 |   -33327.4 |    922
    final |      28 |    4474 |      203 |      2 |   305 |    +0.3% |  -71.516 |    -9180.5 |   -25112.6 |    643

The hold repair after the tree started at -48.9 ps on an SRAM write-data
pin, found 145 endpoints and inserted 131 buffers, and did not run out of
buffers (R8); the global-route repair added one more. The hierarchy repair
joined 198 split clock nets and moved 12 loads after the tree, and moved 5
loads before detailed routing. Detailed routing ended with no violation.

## Measured start

`make VARIANT=full measure` (flat, parasitic check passed on 60,980 nets in
every scene, 3.5 minutes for the six scenes):

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew | Cap | Fanout |
|---|---|---|---|---|---|---|---|---|
| func SS | -65.938 | -16,040.2 | 558 | 37.649 | 0 | 80 | 0 | 0 |
| func TT | 90.185 | 0 | 0 | 17.338 | 0 | 42 | 0 | 0 |
| func FF | 168.748 | 0 | 0 | -5.829 | 2 | 44 | 0 | 0 |
| div SS | 51.595 | 0 | 0 | 37.649 | 0 | 80 | 0 | 0 |
| div TT | 183.381 | 0 | 0 | 17.338 | 0 | 42 | 0 | 0 |
| div FF | 257.004 | 0 | 0 | -5.829 | 2 | 44 | 0 | 0 |

The worst slow-corner slack is 9.6% of the period below zero, inside the
required 5 to 10%. Both hold violations are on inputs of the SRAM
g_ram[9] (-5.83 and -2.42 ps). Standard-cell area is 7,050.6 um2, 23.0%
above synthesis. Utilization as the tile's specification defines it is
7,050.6 over 19,444 um2 of core less 8,270 um2 of SRAMs with halos, 63.1%
(target 65%). Sign-off's placement check reports 58.5% by its own
definition, which was not read (R9).

The start's hold demand is two endpoints, 8.2 ps in all, against an area
budget of 3% of 7,050.6 um2, 211.5 um2 (R7).

## Sign-off

`signoff run signoff/compute_tile.toml --only
timing,placement,macros,grid,routing,antenna,frozen,equiv,structure` on
the start at commit 5e733dc, then `--only sdc,structure` after the
configuration was given the frozen period and its two allowances (commit
d3ecb34). The results are listed below.

| Check | Result |
|---|---|
| slack | fail, as measured: setup func SS -65.938 ps, 558 of 3,545 endpoints, 16.04 ns in all; hold func and div FF -5.829 ps, 2 endpoints at g_ram[9] |
| electrical | fail, as measured: 80, 42 and 44 slew violations at SS, TT and FF; worst u_clk/u_mux/B2 at 163 ps |
| placement, macros, routing, parasitics, corners, clocks, constrained, exceptions, equiv | pass |
| structure | pass once the read-back zeros and address bit 14 were listed with reasons |
| sdc | pass once the design's clock plan gave 690 ps (first run: fail, 0.65 ns target) |
| grid | fail: supply pins of u_clk/u_div_buf and u_clk/u_sel_inv on no net |
| frozen | cannot run on the start itself (the start is the final layout) |
| antenna | not applicable (ASAP7 has no antenna rules) |

Sign-off's slack and slew figures equal the flat measurement's in every
scene.

## Rerun with no edits (noise)

`make VARIANT=full noise` at commit 5e733dc: the start read with its SPEF,
fillers removed, global routing opened and closed with no change, detailed
routing (3,127 s; the router reopened the whole design and cleared 47
violations of its own), antennas, fill and extraction, then the flat
measurement.

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew |
|---|---|---|---|---|---|---|
| func SS | -65.940 | -15,968.0 | 557 | 37.650 | 0 | 80 |
| func TT | 89.541 | 0 | 0 | 18.008 | 0 | 42 |
| func FF | 168.172 | 0 | 0 | -5.179 | 2 | 44 |
| div SS | 51.554 | 0 | 0 | 37.650 | 0 | 80 |
| div TT | 183.335 | 0 | 0 | 18.008 | 0 | 42 |
| div FF | 256.958 | 0 | 0 | -5.179 | 2 | 44 |

Against the start, the rerun moved worst setup slack by 2 fs at the slow
corner and by up to 0.64 ps elsewhere, setup TNS by 72 ps, and hold slack
by up to 0.67 ps (TT) and 0.65 ps (FF). The hold margin of R12 must
therefore be at least 0.67 ps on this block. Counts of slew, capacitance
and fanout violations did not change.

## Stock post-route repair (baseline)

`make VARIANT=full baseline` at commit 5e733dc: the start read with its
SPEF (3,701 nets on reduced models, as in the tool's scenes), fillers
removed, repair_design, repair_timing for setup and then hold, detailed
placement, the 4,811 changed nets' wires destroyed, global and detailed
routing (3,852 s), antennas, fill and extraction, then the flat
measurement. The repair resized 1,534 cells and added 38.

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew |
|---|---|---|---|---|---|---|
| func SS | -49.797 | -4,643.5 | 312 | 38.187 | 0 | 72 |
| func TT | 109.510 | 0 | 0 | 20.094 | 0 | 20 |
| func FF | 177.544 | 0 | 0 | 1.190 | 0 | 17 |
| div SS | 51.462 | 0 | 0 | 38.187 | 0 | 72 |
| div TT | 183.279 | 0 | 0 | 20.094 | 0 | 20 |
| div FF | 256.927 | 0 | 0 | 1.190 | 0 | 17 |

Standard-cell area grew from 7,050.6 to 7,070.4 um2 (+0.28%). Against the
bars, the stock repair cut slow-corner TNS by 71% with worst slack 16 ps
better and cleared both hold violations, but left 72, 20 and 17 slew
violations. Its own view after the setup repair read -0.34 ps; routed and
extracted, the same edits read -49.8 ps, the gap that the tool is built to
close.

![placement](pictures/compute_tile_full_placement_retired.png)

The picture is made by scripts/picture.py from the flow's GDS.
