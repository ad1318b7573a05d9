# Compute tile, full size: first stock-flow start at 710 ps

> The measured figures below come from the hierarchical measurement, which
> the flow's cut module nets made blind to 830 endpoints. Sign-off and the
> flat measurement give this start -117.5 ps, 16.5% of the period
> (runs/compute_tile_hierarchy.md).

Run: `scripts/flow.sh full` started at commit f43301f (array clock
710 ps), 10,214 s of flow on this machine while other jobs ran, then
`make VARIANT=full start measure` at commit 6645d8b. Between the flow's
start and the measurement, tile.sdc gained the reduced tile's own period
and macros.tcl a check that applies to single-SRAM columns only; neither
changes the full tile, and its stamp was written for the current content.

## Flow

Synthesis gave 46,709 cells (5,731 um2 of standard cells, RVT). The stock
repairs reached these figures (slow corner, func mode):

| Stage | WNS (ps) | TNS (ps) | Violating endpoints |
|---|---|---|---|
| after CTS, before repair | -232.1 | -71,693 | 1516 |
| after CTS repair (8,863 resized, 247 buffers) | -58.2 | -10,466 | 974 |
| after global route, before repair | -128.7 | -6,050 | 395 |
| after global-route repair (2,474 resized, 262 buffers) | -26.3 | -460 | 6 |

    final |      38 |    8863 |      247 |     24 |   186 |    +0.5% |  -58.157 |   -10466.0 |   -28680.2 |    974
    final |      60 |    2474 |      262 |      6 |   323 |    +0.3% |  -26.262 |     -460.4 |      -67.8 |      6

The stock hold repair after the tree started at -56.8 ps on an SRAM
write-data pin and ended at +15.5 ps with 152 buffers; it did not run out
of buffers (R8). Detailed routing ended with no violation (5_route_drc.rpt).

## Measured start

`scripts/measure.sh` (openroad on the database, kept-coupling SPEF, 3,650
nets given reduced models, parasitic check passed on 60,845 nets in every
scene; about 35 minutes for the six scenes):

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew | Cap | Fanout |
|---|---|---|---|---|---|---|---|---|
| func SS | -15.0 | -28.5 | 3 | 43.6 | 0 | 89 | 0 | 0 |
| func TT | 164.5 | 0 | 0 | 33.8 | 0 | 38 | 0 | 0 |
| func FF | 258.3 | 0 | 0 | 19.6 | 0 | 49 | 0 | 0 |
| div SS | 54.1 | 0 | 0 | 43.6 | 0 | 89 | 0 | 0 |
| div TT | 189.3 | 0 | 0 | 33.8 | 0 | 38 | 0 | 0 |
| div FF | 258.3 | 0 | 0 | 19.6 | 0 | 49 | 0 | 0 |

Standard-cell area is 7,021.9 um2 (60,552 cells with buffers and the tree),
22.5% above synthesis. Utilization as the tile's specification defines it
is 7,021.9 over 18,333 um2 of core less 8,270 um2 of SRAMs with halos, 70%;
the floorplan assumed 15% growth and 65%.

## What it showed

The start misses its window. Its worst slow-corner slack is -15.0 ps, 2.1%
of the period, where 5 to 10% below zero is required, and it carries no
hold violation in any scene, where hold violations next to the SRAMs are
required. The stock repair after global routing recovered far more than
the calibration run suggested, and the 15 ps hold margin left every
endpoint clean after extraction. The slew violations (89 at the slow
corner) are real work for the tool.

## Next

A second start needs a shorter period, about 675 ps from this run's
-15 ps and the repair's behaviour, the core grown for the 22% area growth,
and the flow's default hold margin, so that extraction leaves real hold
misses. Each start costs about three hours here, so it was not run in this
session.

![placement](pictures/compute_tile_full_placement.png)
