# Compute tile, full size: the word adder start

Run: `nice -n 19 make NUM_CORES=8 VARIANT=full flow start measure` in a
checkout of commit 42447dd (the word adder of the reduced-tile attempt,
run record "Reduced compute tile: hold at the SRAM inputs, design change",
undone on the main line), with its own build folder, beside two runs of
the tool at normal priority, then `scripts/start_check.sh full` on the
start. Flow input stamp 7e4ff3b0, ORFS stages 3,933 s. This is the first
full-size attempt at a start with hold violations next to the SRAMs. The
flow and its repairs are those of the frozen start, and only the RTL
differs (a BASE register and the SRAM address formed as BASE + step in
the cycle it is used).

## Result

The measurement of the start (flat, every scene) against the frozen start
is given in the following table.

| Figure | Frozen start (8aec426) | Word adder start (42447dd) |
|---|---|---|
| func SS WNS, TNS (ps) | -64.1, -18,809.9 | -67.7, -19,655.1 |
| func SS setup endpoints | 651 | 732 |
| WNS share of 690 ps | 9.3% | 9.8% |
| FF worst hold slack (ps), violators | +0.399, 0 | -7.654, 11 |
| Slew violations SS / TT / FF | 90 / 19 / 26 | 71 / 35 / 30 |
| Standard-cell area (um2) | 7,050.17 | 7,081.33 |

    PASS setup violations at func SS                  732 endpoints
    PASS hold violations at SRAM inputs, fast corner  22 endpoint-scenes
    PASS slew violations on nets the tool may edit, SS 140 pin-scenes
    FAIL slew violations on dont-touch nets           4 pin-scenes
    func/SS  slew  u_mem/place25289/A  u_mem/net26551  -4.0900  macro_pin

The eleven hold violators in each mode are SRAM inputs at the fast
corner: ten write-data pins of SRAMs 8, 5, 10 and 11 (-0.50 to -7.65 ps)
and `addr_in[7]` of SRAM 8 (-1.80 ps). The adder is on the address pins,
so the write-data violations come from the changed placement, not from
the adder's structure. The stock hold repair after global routing found
9 endpoints and left them at +0.107 ps on its estimates:

    [INFO RSZ-0046] Found 9 endpoints with hold violations.
        final |       3 |       8 |            0 |    +0.0% |   0.107 |   0.000 | u_mem/g_ram[11].u_sram/wd_in[4]
    [INFO RSZ-0032] Inserted 8 hold buffers.

Since the repair left no endpoint below +0.107 ps, detailed routing and
extraction took at least 7.8 ps off the worst of them. The same shift on the frozen start was not measured.

The start fails the freeze gate on one net. `u_mem/net26551` drives
`addr_in[6]` of SRAM 7 and three buffers of the stock repair's address
tree from a BUFx24. It is dont-touch because it reaches a macro pin, and
its slew at the input of `place25289` (BUFx10) is 4.09 ps over the limit
at SS and 0.20 ps at TT.

## What was not done

The start was not frozen. The net on the macro pin needs a flow mend
before a freeze, as the clock and strap nets did (tile specification,
section 8.2), and the reduced tile with the same RTL lost its setup
violations, so its period needs deriving again. The utilization as the
tile specification defines it, the Vt mix, the no-edit rerun, the stock
post-route repair, sign-off and the tool were not run on this start.
