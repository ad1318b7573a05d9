# Compute tile, full size: clock period calibration at 650 ps

Run: `scripts/flow.sh full` at commit 10ed9ad plus the uncommitted flow
files of that hour, with `TILE_ARRAY_PERIOD` 650 ps, stopped during the
repair after global routing. It decided the array period.

## Cause

The array period was first estimated from the synthesized netlist alone:
a timer run on 1_synth.odb with slow-corner RVT Liberty and ideal clocks put
the multiplier paths at 910 ps of arrival. The stock flow repairs setup with
all three Vt flavours, so the period that leaves the routed start 5 to 10%
short could not be read off the netlist.

## What the stock repair reached

The post-CTS repair (`repair_timing`, every move, TNS end 100%) and the
repair after global routing gave these figures (slow corner, func mode):

| Stage | WNS (ps) | TNS (ps) | Violating endpoints |
|---|---|---|---|
| after CTS, before repair | -302.8 | -131,311 | 1702 |
| after CTS repair (8,445 resized, 183 buffers) | -133.8 | -44,475 | 1371 |
| after global route, before repair | -226.2 | -29,651 | 623 |
| global-route repair, 2,450 iterations in | -100.9 | -18,520 | 623 |

Report lines (4_1_cts.log, 5_1_grt.log):

    final |      22 |    8445 |      183 |     16 |    87 |    +0.4% | -133.762 |   -44474.6 |  -109576.4 |   1371
    0*    |       0 |       0 |        0 |      0 |     0 |    +0.0% | -226.245 |   -29651.2 |   -60711.0 |    623
    2450* |      70 |    1767 |      233 |     12 |   248 |    +0.3% | -100.864 |   -18519.8 |   -39610.3 |    623

The stock hold repair after the tree started at -67.5 ps (an SRAM write-data
pin), inserted 182 buffers and finished at +15.1 ps, so it does not run out
of buffers with the SRAM clock pins on the register tree.

## Fix

At 650 ps the repair floor lies near 750 to 780 ps of path, so the period
was set to 710 ps for the start, aiming at a routed worst slack of about
-7% of the period. The run also showed that the floorplan's unbuffering
removed the divided-clock buffer, which the div mode's SDC names; that
buffer and the select inverter are now dont-touch in every stage but CTS.

## Not checked

The run was stopped before detailed routing, so its final routed and
extracted slack was never measured.
