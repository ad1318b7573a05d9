# Congestion estimate of a buffer on a routed path (R6)

Runs: `tests/run.sh congestion_delta` at commit 3ce62e9 and after the
mend, and a session with the same set-up as that test that printed the
demand change, the GCell indices and the track counts (the session script
is not kept; its figures are below).

## Cause

The test puts a buffer on net u_front/ra[3] of the minitile case, at the
middle of its 22 um horizontal run, after filling every GCell around it
to about 95%. The tool refused it:

    ok 0 worst {40 50 h 23085 28785} usage 1.0 delta {3609 h -0.5 3610 h -1.0 ... 3539 h 0.5 3540 h 1.0 ...}

The driver pin lies in GCell (58, 50) and the load u_ab3/A in (20, 51).
The route runs along row 50 (y = 29.043 um) and rises into row 51 at
x = 11.637 um. The demand estimate took each L route along the row of its
left end. The removed connection (20, 51) to (58, 50) was therefore taken
off row 51, where the net has no wire, while the new driver-side piece
(39, 50) to (58, 50) was added along row 50. Row 50 gained one track on
34 of 35, which gave 1.0 against the limit of 0.90.

The GCell arithmetic was checked against OpenROAD's grid and was not at
fault. The case grid is 70 x 87 GCells of 570 DBU from the origin, with the
last column 670 DBU wide and the last row 980 DBU. The tool's column and
row of every point of the route, and of GCell edges, equal
dbGCellGrid getXIdx and getYIdx, and its track count in GCell (39, 50)
equals the global router's capacity on every counted layer, as the
following table shows.

| Layer | Direction | Pitch (DBU) | Global router | Tool |
|---|---|---|---|---|
| M2 | horizontal | 36 (7 tracks a 270 DBU row) | 15 | 15 |
| M3 | vertical | 36 | 16 | 16 |
| M4 | horizontal | 48 | 12 | 12 |
| M5 | vertical | 48 | 12 | 12 |
| M6 | horizontal | 64 | 8 | 8 |
| M7 | vertical | 64 | 8 | 8 |

## Fix

Each connection now takes the L route that runs through more of the
GCells used by the routed wires of the nets that the edit changes, then
the one whose fullest GCell is emptier, on both sides of the edit. The
removed connection and the two new pieces then all run along row 50 and
cancel. The unit test congestion_delta now also checks the grid and the
track counts against OpenROAD's.

| Case | Before | After |
|---|---|---|
| Buffer on the route, GCell (39, 50) at 34 of 35 tracks | refused, 1.0 in (40, 50) | accepted, no GCell gains demand |
| Buffer five rows off the route | refused | refused, above 0.90 |

## Reduced tile

`taskset -c 12-14 scripts/eco.sh small` and `make VARIANT=small bars` at
commit ebc10e9, on the copied start of runs/compute_tile_small_start.md,
ran in 6 min 33 s with a peak of 0.9 GB and met all eight bars. The
tool made the same two edits as before. The one hold edit, a Vt swap of
u_tile/u_mem/place2225, drives an SRAM data pin and is listed in the new
report section:

    2     u_tile/u_mem/place2225                   36.666 21.870      64 38     u_tile/u_mem/g_ram\[1\].u_sram     10.15 drives        3.0/34        3.5/36        3.0/34        3.5/36 routed   u_tile/u_mem/g_ram\[1\].u_sram/wd_in[4]

A swap changes no wire, so its GCell reads the same at the start and
now. On the reduced start, building the usage map took 1.1 s before and
after the change, and 300 trial buffers on two-pin nets took 1.2 ms each
to score, against 0.45 ms before, most of it reading the changed nets'
wires.

## Not checked

The mended estimate and the report section have not run at full size,
and the reduced tile inserts no hold buffer, so no GCell next to an SRAM
has yet been seen to gain demand from a hold fix. Whether the router
keeps a buffer's wires in the freed tracks was not measured.
