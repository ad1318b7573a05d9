# Reduced compute tile: the word adder start at 515 ps

Run: `make NUM_CORES=6 VARIANT=small flow start start-check measure`, then
`make VARIANT=small gates` and `signoff run signoff/compute_tile_small.toml
--only gatesim -j 3`, in a checkout of commit 1a0c7bc with the period of
commit 0966002 (flow input stamp dcdda505), beside the full tile's flow.
The RTL is the word adder (tile specification, section 1), the flow
repairs the nets on SRAM signal pins once more before detailed routing
(section 8.2), and the array period was derived again (section 8.4).

## Period

With the word adder the reduced start met setup at 560 ps (+7.95 ps at
func SS, run record "Reduced compute tile: hold at the SRAM inputs,
design change"), a longest path of about 552 ps. The period was set to
515 ps for a worst slack of about 7% below zero on that path. The flow's
repairs closed part of the gap, so the start misses by 2.5% of the period.

## Result

The measurement of the start (flat, every scene) is given in the
following table. The div mode gives the same hold and slew figures.

| Figure | 560 ps, word adder | 515 ps, word adder and SRAM net repair |
|---|---|---|
| func SS WNS, TNS (ps) | +7.951, 0 | -12.645, -34.923 |
| func SS setup endpoints | 0 | 3 |
| FF worst hold slack (ps) | -1.275 (one SRAM address pin) | +1.024 |
| Slew violations, SS | 0 | 0 |
| Standard-cell area (um2) | 635.1 | 640.3 |
| ORFS stage time (s) | 503 | 490 |

    PASS setup violations at func SS                  3 endpoints
    MISS hold violations at SRAM inputs, fast corner  0 endpoint-scenes, listed: ...
    MISS slew violations on nets the tool may edit, SS 0 pin-scenes, listed: ...
    PASS slew violations on dont-touch nets           0 pin-scenes

The repair of SRAM pin nets found 145 nets and added 2 cells. The hold
repair after the tree inserted 78 buffers, and the repair after global
routing found no hold violation. The start has setup work for the tool
again, and still no hold violation at an SRAM input or editable slew
violation, both listed misses of the start check.

## Gate-level simulation

`make VARIANT=small gates` passed 60 of 60 runs (six tests from five start
states on the synthesized netlist and on the final database), and
sign-off's gatesim check passed 12 of 12 items in 45 s. The smoke
testbench on the RTL passed 60 of 60 runs on both configurations
(`designs/compute_tile/tb/run.sh`).
The hierarchical `start.v` of this start and the tool's `eco.v`, both
from the CI run at commit 5a40a54 (fresh clone), passed 60 of 60 runs
(`designs/compute_tile/tb/gates.sh compute_tile_small start.v eco.v`).

![placement](pictures/compute_tile_small_placement_0966002.png)

The picture is made by scripts/picture.py from the flow's GDS. The
reduced start of 560 ps is drawn in pictures/compute_tile_small_placement_560.png.
