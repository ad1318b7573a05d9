# Reduced compute tile: hold at the SRAM inputs, design change

Runs: `nice make NUM_CORES=4 VARIANT=small flow start start-check` on the
unchanged tree (commit c0b3b9a) and on the word adder of commit 6816e77,
then `scripts/measure.sh -j 3 small` on both starts. The machine was
running a full-size flow beside them. The change gives the start a hold
violation at one SRAM address pin after extraction, and it takes away the
start's setup violations, so the start check now fails on setup.

The change is undone on the main line in the commit after the merge of
commit 42447dd, because the reduced start then misses its setup window
and the RTL is one of the full start's frozen inputs. Its commits stay in
the history (6816e77 to 42447dd), so the run can be repeated from them.

## 1. Cause

The stock hold repair (OpenROAD `repair_timing` without
`-allow_setup_violations`) walks the worst hold path of each failing
endpoint. At every driver on it, it collects the loads that fail hold and
adds one hold buffer before them only if their best setup slack, rising
and falling, exceeds both the hold deficit and the hold buffer's delay
into the endpoint's net at the first corner (slow). A buffer that lowers
the worst setup slack while it is negative is taken back. The hold buffer
here is HB4xp67, whose slow-corner delay into an SRAM pin (5 fF) is about
130 ps rising and 150 ps falling, so a driver is closed only where its
failing loads keep less setup slack than that.

On the frozen RTL every SRAM input is driven from a register, and every
load on those paths keeps at least 154 ps of setup slack at func SS even
after the repair, so every driver is open. A violation survives the repair
only if every driver on the worst path is closed. The first load after the
launching register must then lie on a path within about 150 ps of the
period, while the short path may hold only two or three cells, since the
SRAM needs about 90 ps of data delay at the fast corner against 24 to
36 ps of clock-to-output and 9 to 15 ps a cell.

## 2. Change

A run now starts at the word in a new BASE register (address 3), and the
controller forms the word index BASE + step with an adder in the cycle in
which the SRAMs sample it. The run ends when that word equals
BASE + LEN - 1, so the adder lies on the end-of-run path, whose worst
slack at func SS is 19.4 ps at the step registers. Bus accesses use the
same adder with their own word as the base and a step of zero, so no mux
stands between the adder and the SRAM address pins. The tile
specification gives the function (sections 1, 4 and 7) and the repair's
rule (section 8.4). The smoke testbench checks BASE's reset value and
range, a run across a bank boundary, one past the last bank and one that
wraps, and passes 60 of 60 runs on both configurations
(`designs/compute_tile/tb/run.sh`).

## 3. Result

The measurement of the two starts gives the following figures. Setup is
at func SS and hold at func FF, and the div mode gives the same hold.

| Figure | Before (c0b3b9a) | After (6816e77) |
|---|---|---|
| Worst SRAM-input hold, FF | +3.685 ps | -1.275 ps |
| SRAM-input hold violators, FF | 0 | 1 (func and div) |
| Setup WNS, TNS | -35.063 ps, -93.498 ps | +7.951 ps, 0 |
| Setup endpoints, WNS share of 560 ps | 4, -6.3% | 0, +1.4% |
| Editable slew violations, SS | 0 | 0 |
| Standard-cell area | 581.4 um2 | 635.1 um2 (+9.2%) |
| Hold repair after the tree | 84 endpoints, 83 buffers, ends +5.43 ps | 71 endpoints, 72 buffers, ends +0.09 ps |
| Hold repair after global route | none found | 3 endpoints, 4 buffers, ends +0.32 ps |
| Setup repair after the tree, end | -36.9 ps, 3 endpoints | +0.19 ps, 0 endpoints |
| ORFS stage time | 482 s | 503 s |

The start check of the new start reports:

    FAIL setup violations at func SS                  0 endpoints
    PASS hold violations at SRAM inputs, fast corner  2 endpoint-scenes
    MISS slew violations on nets the tool may edit, SS 0 pin-scenes, listed: ...
    PASS slew violations on dont-touch nets           0 pin-scenes

The violation is at `g_ram[1].u_sram/addr_in[1]`, on the propagate branch
of the adder's bit 1:

              10.25    0.71  121.08 ^ u_tile/u_ctrl/word_base[1]$_DFFE_PN0P_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
       0.63   11.51   24.16  145.24 v u_tile/u_ctrl/word_base[1]$_DFFE_PN0P_/QN (DFFASRHQNx1_ASAP7_75t_SL)
       2.53   10.48    9.02  166.87 ^ u_tile/u_ctrl/_573_/Y (XNOR2x1_ASAP7_75t_SL)
       0.90    5.51   10.90  178.10 ^ u_tile/u_ctrl/place1356/Y (BUFx2_ASAP7_75t_L)
       0.69    5.15   14.82  192.99 ^ u_tile/u_ctrl/_574_/Y (XNOR2x2_ASAP7_75t_R)
       7.90   18.57   13.55  206.61 ^ u_tile/u_mem/place1308/Y (BUFx3_ASAP7_75t_L)
              15.33    2.95  209.56 ^ u_tile/u_mem/g_ram[1].u_sram/addr_in[1] (fakeram7_256x32)
              16.48    3.35  168.59 ^ u_tile/u_mem/g_ram[1].u_sram/clk (fakeram7_256x32)
                      10.00  178.59   clock uncertainty
                     -17.75  160.84   clock reconvergence pessimism
                      50.00  210.84   library hold time
                              -1.28   slack (VIOLATED)

The repair after global routing began at -5.637 ps on this pin and padded
the adder's carry branch into the same sum gate (hold1689). That left the
propagate branch at +0.315 ps on its estimates, and extraction took 1.6 ps
off it:

            0 |       0 |       0 |            0 |    +0.0% |  -5.637 | -11.963 | u_tile/u_mem/g_ram[1].u_sram/addr_in[1]
        final |       0 |       4 |            0 |    +0.0% |   0.315 |   0.000 | u_tile/u_mem/g_ram[1].u_sram/addr_in[1]

The change closed part of each address path, but no whole one. On the 16
address paths of the start, the launching register's output and the
adder's first gate have 19 to 82 ps of setup slack at func SS, and on bits
5 to 7 so do the last loads before the SRAM (76 to 134 ps). Every path
keeps an open load where the propagate term enters the sum gate, 150 to
278 ps, because that term arrives early and no long path runs through the
sum gate's input. The following table gives the loads of the violating
path with their setup slack at func SS after extraction, rising and
falling.

| Load | Setup slack (ps) | Driver closed |
|---|---|---|
| place1417/A (after word_base[1]) | 41.1, 27.7 | yes |
| _573_/B (propagate gate) | 54.5, 43.4 | yes |
| place1356/A | 262.9, 272.7 | no |
| _574_/B (sum gate) | 262.9, 272.7 | no |
| place1308/A | 143.6, 147.6 | yes (falling) |
| addr_in[1] | 183.8, 186.3 | no |

The violation is therefore a remainder of 0.3 ps left on the estimates,
of the same kind as in the earlier attempts, whose closest SRAM input
ended at +0.23 ps, and not a path that the repair was unable to pad. Its
size depends on extraction.

The setup violations were on the multiplier-to-product paths, which the
change does not touch. The setup repair after the tree ended at +0.19 ps
on them, against -36.9 ps before, after a placement of 4,259 cells against
3,745. This is the same kind of shift that moved the earlier bank attempts
out of the 5 to 10% window.

## 4. What was not run

No further change was made, because the start carries a hold violation.
The reduced tile's period was not derived again and its core was not
resized for the larger area, since neither the constraints nor the flow
settings were to change. The full tile was not run, and
designs/compute_tile/MANIFEST was not changed, so `scripts/manifest.sh
check` reports the three changed RTL files (array_ctrl.sv, cfg_regs.sv,
compute_tile.sv). The unit tests, the planted faults, the tool, the no-edit
rerun, sign-off and the testbench on the gate netlists (`make gates`) were
not run on the new start. CI's start check would fail on its setup item.
