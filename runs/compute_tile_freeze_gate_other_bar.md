# Compute tile: freeze gate and other-violations bar on the retired full run

Runs: `scripts/measure.sh -j 4 full start` on the retired full start
(commit 5e7f7f0, from a clean export of that commit), `scripts/freeze.tcl`,
sign-off's routing, placement and antenna checks on the retired result
(eco.odb of commit de5c12f) and on the retired no-edit rerun (noise.odb),
and `bars.tcl` at commit 8e8b430. The reduced tile was measured, signed off
and judged the same way.

## Dont-touch violators of the full start

The retired start was measured again with the dont-touch listing. Its
figures equal the first measurement in every scene (func SS: -65.938 ps,
558 setup violators, 80 slew violators). The measurement took 3 min 22 s
with four scenes at a time, at most 1.5 GB each.

Of the 80 slew violators at SS, 8 lie on dont-touch nets, the same 8 in
both modes. TT has the same 8 and FF has 2.

    Scene    Kind  Pin                      Value  Limit  Dont-touch because
    func/SS  slew  u_clk/u_mux/B2          162.77  80.00  dont-touch instance u_clk/u_mux, dont-touch instance u_clk/u_sel_inv
    func/SS  slew  u_clk/u_mux/A2          162.13  80.00  dont-touch instance u_clk/u_mux, dont-touch instance u_clk/u_sel_inv
    func/SS  slew  u_clk/u_sel_inv/Y       152.50  80.00  dont-touch instance u_clk/u_mux, dont-touch instance u_clk/u_sel_inv
    func/SS  slew  u_clk/u_sel_inv/A       152.36  80.00  dont-touch instance u_clk/u_mux, dont-touch instance u_clk/u_sel_inv
    func/SS  slew  div_mode                151.95  80.00  dont-touch instance u_clk/u_mux, dont-touch instance u_clk/u_sel_inv
    func/SS  slew  clkbuf_0_clk_array/A    136.56  80.00  clock net (func div)
    func/SS  slew  delaybuf_0_clk_array/A  129.90  80.00  clock net (func div)
    func/SS  slew  clk_array               129.54  80.00  clock net (func div)
    FREEZE FAIL: 36 slew, capacitance or fanout violators lie on dont-touch nets, which the tool never edits

`make freeze` on the retired measurement folder itself also fails, since
that measurement has no lists. The reduced start, measured the same way,
passes: its two slew violators lie on the output port net bus_rsp_rdata[6],
which is not dont-touch, and the tool cleared both.

## Other-violations bar on the retired result

The earlier bar read "met" for this result. With sign-off and every
scene's slack in it, the bar is missed on two counts.

    MISS bar other: func/SS wns_ps -65.940 -> -88.697 (rerun noise 0.002); routing markers 0 -> 11

The following table gives the figures behind it.

| Figure | Start | No-edit rerun | Result |
|---|---|---|---|
| func SS worst setup slack (ps) | -65.938 | -65.940 | -88.697 |
| Router markers | not run | 0 | 11 (Corner_Spacing, 4 on M2, 7 on M3) |
| Opens, shorts, wires outside the die | not run | 0, 0, 0 | 0, 0, 0 |
| Placement (4 items) | not run | pass | pass |
| Antenna | not run | not applicable | not applicable |

The sign-off routing check took 678 s on the result and 527 s on the rerun.
The markers are those that the earlier sign-off run found. The miss is
listed as bar/full/other in tests/known_misses.txt.

On the reduced tile the bar is met with 0 markers on both databases, legal
placement and no worse slack or count in any scene, and all 8 bars pass.

## Not done

The retired start was not frozen, and the new start was not measured. The
router's own checker was not run as a stand-in, because sign-off served
both databases. The tool's mended version has not run at full size.
