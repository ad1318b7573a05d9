# Compute tile, full size: starts of the mended register and reset RTL

The register and reset mend of commit 57fc695 changes the RTL of every
unit but the MAC array and the SRAM banks (tile specification, sections 3,
4, 6 and 7), so the full tile was laid out again from an empty build
folder through the frozen flow settings. Three starts were built. The
first two could not be frozen; the third, of commit 3bb3242, passed the
freeze gate and is the frozen start.

## First start, commit 57fc695

Run: `make NUM_CORES=11 VARIANT=full flow start`, 2 h 9 min of ORFS stages
(7,738 s, detailed route 2,487 s) beside the testbench, a CI run of the
reduced tile and gate-level runs, then `make VARIANT=full measure`, `make
freeze` and `make VARIANT=full signoff`. The synthesized netlist passed
all 60 gate-level runs (12 tests from 5 start states, `gates.sh
compute_tile .../1_2_yosys.v`).

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew | On dont-touch nets |
|---|---|---|---|---|---|---|---|
| func SS | -63.586 | -22,155.6 | 685 | 23.028 | 0 | 91 | 0 |
| func FF | 169.107 | 0 | 0 | -2.459 | 4 | 70 | 0 |
| div SS | 57.677 | 0 | 0 | 23.028 | 0 | 91 | 0 |

The freeze gate passed, and sign-off passed 17 checks, crossings (12 of
12), equivalence, ir and sdc among them, with slack and the start's slew
open as the pending rows allow. Electrical failed on a new port:

    fail port_buffers: 1 ports meet logic with no buffer or pad between: array_phase

array_phase was a NAND2 of the phase flop and div_mode, which the func
mode's case analysis makes constant, and the flow's buffer_ports buffers
no constant output (46 output buffers for 47 outputs that are not tied).
Commit 10d0d48 drove the port from the flop, which took div_q | ~div_mode.

## Second start, commit 10d0d48

Run: `make NUM_CORES=15 VARIANT=full flow start` from an empty build
folder beside a CI run and a scratch build of the reduced tile, 1 h 53
min, flow input stamp 82b16f85, then `make VARIANT=full measure` and
`make freeze`.

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew | On dont-touch nets |
|---|---|---|---|---|---|---|---|
| func SS | -60.474 | -18,972.8 | 622 | 25.303 | 0 | 49 | 2 |
| func TT | 88.687 | 0 | 0 | 16.539 | 0 | 15 | 2 |
| func FF | 166.811 | 0 | 0 | -1.915 | 3 | 16 | 2 |
| div SS | 85.204 | 0 | 0 | 25.303 | 0 | 49 | 2 |

The worst slack is 8.8% of the period below zero, and the start carries
setup, hold and slew work, but the freeze gate failed:

    func/SS  slew  u_clk/u_mux/B2     89.11  80.00  dont-touch instance u_clk/u_mux, dont-touch instance u_clk/u_sel_inv
    func/SS  slew  u_clk/u_sel_inv/A  89.10  80.00  dont-touch instance u_clk/u_mux, dont-touch instance u_clk/u_sel_inv
    FREEZE FAIL: 12 slew, capacitance or fanout violators lie on dont-touch nets, which the tool never edits

The net is div_mode after its port buffer (flow/ports.tcl), a BUFx12f at
(93.7, 149.6) um beside the pin. It runs 95 um to the clock mux and the
select inverter at (70.5, 78.6) um, and the phase flop's new OR gate at
(93.2, 152.6) um, beside the pin, was a third load on it. On the starts
before the mend the net had only the mux and the inverter and passed the
gate. Commit c699680 takes div_mode off the phase flop, which now runs
in both modes, so the net has its old loads again. That RTL has not been
laid out.

The tool ran on this start (`make VARIANT=full eco`) while the cause was
read; its figures are not a result of the release, because the start is
not frozen.

## Third start, commit 3bb3242

The RTL is that of commit c699680, whose phase flop no longer reads
div_mode. The flow of commit 3bb3242 differs from the frozen settings
before it in two steps (tile specification, section 8.2): the port nets
are repaired before detailed routing as the SRAM pin nets are, and a
BUFx4f beside the clock mux takes div_mode's pins of the mux and the
select inverter, so that the wire from the pin no longer ends on
dont-touch cells.

Run: `make NUM_CORES=15 full` in a fresh clone of commit 3bb3242 with an
empty build folder, started at 06:42 UTC, beside a scratch build of the
reduced tile (6 cores, nice 5) and gate-level runs (3 jobs, nice 19).
The flow and the start extraction took 1 h 24 min (flow input stamp
80f81345; tree 18 min 31 s, global route 23 min 58 s, detailed route 19
min 24 s), then the measurement, the no-edit rerun, the stock repair and
sign-off on the start ran, and the tool run began at 09:16. The flow's
own steps printed:

    ports.tcl: buffered 4 ports (...); divided clock and mux select buffered; select inverter moved beside the mux
    macro_nets.tcl: 802 nets on SRAM signal pins repaired at a margin of 20%, 26 cells added
    macro_nets.tcl: 161 nets on signal ports repaired at a margin of 20%, 0 cells added

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew | On dont-touch nets |
|---|---|---|---|---|---|---|---|
| func SS | -71.983 | -22,088.6 | 649 | 23.572 | 0 | 66 | 0 |
| func TT | 81.543 | 0 | 0 | 15.685 | 0 | 32 | 0 |
| func FF | 163.723 | 0 | 0 | -3.259 | 5 | 46 | 0 |
| div SS | 46.990 | 0 | 0 | 23.572 | 0 | 66 | 0 |
| div TT | 179.374 | 0 | 0 | 15.685 | 0 | 32 | 0 |
| div FF | 253.193 | 0 | 0 | -3.260 | 5 | 46 | 0 |

    FREEZE PASS: no slew, capacitance or fanout violator on a dont-touch net in 6 scenes
    PASS setup violations at func SS                  649 endpoints
    PASS hold violations at SRAM inputs, fast corner  10 endpoint-scenes
    PASS slew violations on nets the tool may edit, SS 132 pin-scenes
    PASS slew violations on dont-touch nets           0 pin-scenes

The worst slow-corner slack is 10.4% of the period below zero, 3.0 ps
past the 5 to 10% window of the requirements.
The worst path runs from SRAM 2's read data through the bus read mux to
the response register `u_ctrl/rsp_data[27]`, with the SRAM's clock pin
at 462.3 ps of latency against the register's 345.7 ps:

                            462.27  462.27   clock network delay (propagated)
         1    5.74    9.32  239.80  702.07 v u_mem/g_ram[2].u_sram/rd_out[27] (fakeram7_256x32)
         ...
                                   1117.07   data arrival time
                            345.66 1035.66   clock network delay (propagated)
         ...
                                    -71.98   slack (VIOLATED)

The five hold violators of each mode are write-data and address pins of
SRAMs 10, 8 and 11 (worst -3.26 ps at SRAM 10). Standard-cell area is
7,123.9 um2, 63.8% utilization as the tile specification defines it. Of
the 61,196 logic cells, 33,964 are RVT (59.8% of their area), 15,247
SLVT and 11,985 LVT, counted by master name in the start database.

The no-edit rerun moved func SS TNS by 52.9 ps and FF hold by 0.001 ps,
and passed sign-off's routing (4 of 4) and placement checks. The stock
post-route repair (`make VARIANT=full baseline`) cut func SS TNS by 70%
(-22,088.6 to -6,680.9 ps) with the worst slack at -57.1 ps, cleared
hold (+0.433 ps at FF) and left 51 / 34 / 32 slew violations, for +0.34%
area; one of its slew violators (80.54 ps at SS) lies on the net of an
SRAM pin.

Sign-off on the start (`make VARIANT=full signoff`, signoff 1.6d, with
the IR-drop limit at 2%) passed 17 checks and left slack, electrical and
frozen open as the rows of stage start in signoff/pending allow:

    PASS  crossings    12 of 12 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 192 s
    OPEN  electrical   7 of 13 items passed, 234 s
            fail slew/func/SS: 66 pins over; worst u_array/g_row[7].g_col[0].u_cell/clone37058/A 0.1166 ns (at most 0.08), ...
    OPEN  slack        45 of 48 items passed, 238 s
            fail setup/func/SS: -0.071983 ns (at least 0), u_mem/g_ram[2].u_sram/rd_out[27] to u_ctrl/rsp_data[27]$_DFF_P_/D; 649 of 3686 endpoints miss, ...
            fail hold/func/FF: -0.003259 ns (at least 0), u_ctrl/sram_wdata[25]$_DFF_P_/Q to u_mem/g_ram[10].u_sram/wd_in[25]; ...
    OPEN  frozen       2 of 3 items passed, 301 s
            error run: signoff itself failed (KeyError('u_mem.sram_clkbuf_6')); ...
    PASS  ir           2 of 2 items passed, 632 s
    SIGNOFF PARTIAL compute_tile-start (not signed off): 17 passed; open: frozen, slack, electrical; ...

Electrical's port_buffers item, which failed on the first start, passed.
The ir check read a worst static drop of 8.65 mV on VDD (1.236% of the
supply) and 7.02 mV on VSS (1.003%), against the 2% limit, with the
tile's 28 M6 pin shapes of each supply as ideal sources.

Gate level: the synthesized netlist (60 of 60), the final database and
the start's `start.v` (120 of 120) pass the testbench (`gates.sh
compute_tile`).

## Tool run on the third start

The same `make full` went on to the tool (`scripts/eco.sh full`, 09:14 to
10:43 UTC for the tool, then its own extraction and measurement), the
replay and the bars, with gate-level runs at nice 19 beside it.

| Round | Mode | Decisions (s) | Route (s) | Extraction (s) |
|---|---|---|---|---|
| 1 | normal | 455.8 | 1,298.9 | 172.1 |
| 2 | normal | 450.0 | 1,425.2 | 180.7 |
| 3 | Vt only | 639.0 | - | - |

    eco: round 2: last-resort electrical edits kept: 4 of 6
    eco: edits of round 2 undone in round 3, worse after extraction: 100
    eco: edits of round 2 kept in round 3 although worse after extraction, because undoing them would need a reroute: 5
    dingwall-eco: round 3 decided in 638.976 s
    dingwall-eco: round 3 scene time by request: setup_slack 140 x 261.2 s, edits 349 x 187.0 s, slacks 27 x 32.8 s, ...
    replay_check.sh: PASS, 191496 instance and net lines agree
    MISS bar slew: div/FF 22, div/SS 23, div/TT 22, func/FF 22, func/SS 23, func/TT 22
    PASS bar cap: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0
    PASS bar hold: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0; listed unfixable 0
    MISS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 46.990 -> 46.990 ps; func/SS TNS -22088.6 -> -3721.0 ps (83% cut), WNS -71.983 -> -74.543 ps
    PASS bar area: 7123.934 -> 7126.383 um2 (+0.03%)
    MISS bar other: func/SS wns_ps -71.954 -> -74.543 (rerun noise 0.029)
    PASS bar agree: the tool's start figures match the measurement in every scene within 1.0 ps
    PASS bar agree_after: the tool's result figures match the measurement in every scene within 1.0 ps
    MISS bar runtime: round 1 455.8 s, round 2 450.0 s, round 3 639.0 s (at most 600 s a round)
    bars: 5 met, 4 missed

The target stopped there. The result's worst setup path runs through a
buffer of round 2 whose input is over the slew limit after extraction:

     5   24.59   16.80   32.35  511.09 v u_array/place34013/Y (BUFx24_ASAP7_75t_SL)
     1    0.65   20.95   85.14  596.23 v u_array/g_row[7].g_col[0].u_cell/eco_2_11328/Y (BUFx4_ASAP7_75t_SL)
     ...
                                -74.54   slack (VIOLATED)

The worst slew pins at SS (-63.0 ps), `_1156_/B` in array cells (5, 2)
and (6, 2), are loads of `u_array/net34939`, which the flow's BUFx6f
`u_array/place33507` drives. Round 2 moved two of its ten loads behind a
new BUFx2, `eco_2_11292`, whose input joined the net (read from the
start and result databases). The report gives each left violation its
splits refused at func SS:

    div:FF  slew  u_array/g_row\[5\].g_col\[2\].u_cell/_1156_/B  -64.680  REJECTED_IN_SCENE  func:SS setup_floor; tried: split:BUFx2_ASAP7_75t_SL REJECTED_IN_SCENE func:SS setup_floor, ...

`make VARIANT=full signoff-result` then ran on the result:

    PASS  equiv        6 of 6 items passed, 102 s
    FAIL  electrical   7 of 13 items passed, 221 s
            fail slew/func/SS: 23 pins over; worst u_array/g_row[5].g_col[2].u_cell/_1156_/B 0.143 ns (at most 0.08), ...
    PASS  parasitics   3 of 3 items passed, 226 s
    OPEN  slack        47 of 48 items passed, 226 s
            fail setup/func/SS: -0.074543 ns (at least 0), u_array/wgt_q[0][2]$_DFFE_PP_/Q to u_array/g_row[7].g_col[0].u_cell/product[15]$_DFF_P_/D; 198 of 3686 endpoints miss, ...
    SIGNOFF FAIL compute_tile-result (not signed off): 2 passed; failed: electrical; open: frozen, slack; ...
    clock_tree_check.sh: clock tree unchanged (458 cells, 268 nets)

The testbench passed on the tool's `eco.v` (`gates.sh compute_tile
.../eco/out/eco.v`, 60 of 60). The four missed bars and the
result's slew were then listed (commit b847801; README known issue 37),
and `make NUM_CORES=15 full` was run again in the same clone at that
commit, at nice 19 beside a fresh-clone CI run. It found the flow, the
start, the rerun, the stock repair and the tool run up to date (their
input stamps unchanged), measured the start, the rerun and the stock
repair again, ran sign-off on the start (17 passed, the same three open),
the replay (191,496 lines agree), the bars, with the four misses now
reported as listed, and sign-off on the result, with electrical now open
as signoff/pending lists it, and the clock-tree comparison. It passed
from start to end in 41 min 42 s with exit status 0:

    bars: 5 met, 4 missed
    SIGNOFF PARTIAL compute_tile-result (not signed off): 2 passed; open: frozen, slack, electrical; ...
    clock_tree_check.sh: clock tree unchanged (458 cells, 268 nets)
    exit 0

## Figures after each extraction of that run

The tool's work folder of that run keeps each round's checkpoint and the
extraction before it, so `scripts/measure.sh full` was run on round 2's
and round 3's checkpoints with the SPEF of extractions 1 and 2
(MEASURE_DB and MEASURE_SPEF_DIR set to them). At func SS:

| State | WNS (ps) | TNS (ps) | Setup endpoints | Slew pins SS / TT / FF | Area (um2) |
|---|---|---|---|---|---|
| Start | -71.983 | -22,088.6 | 649 | 66 / 32 / 46 | 7,123.934 |
| Round 1, extracted | -60.229 | -6,973.6 | 285 | 41 / 30 / 31 | 7,125.363 |
| Round 2, extracted | -47.739 | -3,317.7 | 196 | 23 / 22 / 22 | 7,126.383 |
| Result (after round 3) | -74.543 | -3,721.0 | 198 | 23 / 22 / 22 | 7,126.383 |

Round 3, which may only swap Vt twins, lost 26.8 ps of worst slack and
403 ps of TNS at the same area. Its review had undone 100 of round 2's
edits as worse after extraction, and all 100 were Vt swaps: a swap's
target that reads worse after extraction got so through other edits,
since the swap keeps its wires. Commit 8ae72f9 stops the review from
undoing swaps. The same run's estimate errors (report section 8) gave a
95th percentile slew error of 0.0% of the limit over 29,448 figures in
round 1, because 3,433 of the run's edits were swaps, whose nets keep
their extracted wires; the commit leaves swap nets out of the figures.
Rounds 1 and 2 also stopped their electrical passes at the 15% share,
which counted from the round's start and so included the preparation;
commit a12a014 shares out what the preparation leaves.

## Tool run at commit a12a014 on the third start

`make NUM_CORES=15 full` in the same clone, checked out at commit a12a014,
found the flow, the start, the rerun and the stock repair up to date and
ran the tool again (13:39 to 15:01 UTC, 1 h 22 min, a fresh-clone CI run
at nice 19 beside it until 13:53).

| Round | Mode | Decisions (s) | Preparation (s) | Route (s) | Extraction (s) |
|---|---|---|---|---|---|
| 1 | normal | 465.9 | 44.5 | 976.6 | 154.8 |
| 2 | normal | 443.9 | 54.7 | 1,720.0 | 163.8 |
| 3 | Vt only | 434.7 | 44.8 | - | - |

    eco: edits of round 1 undone in round 2, worse after extraction: 3
    eco: edits of round 2 kept in round 3 although worse after extraction, because undoing them would need a reroute: 1
    MISS bar slew: div/FF 23, div/SS 23, div/TT 22, func/FF 23, func/SS 23, func/TT 22
    PASS bar cap: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0
    PASS bar hold: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0; listed unfixable 0
    MISS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 46.990 -> 46.916 ps; func/SS TNS -22088.6 -> -447.9 ps (98% cut), WNS -71.983 -> -44.219 ps
    PASS bar area: 7123.934 -> 7135.992 um2 (+0.17%)
    PASS bar other: no worse than the no-edit rerun in slack and violators of every scene; ...
    PASS bar runtime: round 1 465.9 s, round 2 443.9 s, round 3 434.7 s (at most 600 s a round)
    bars: 7 met, 2 missed

The target stopped there, on the other and runtime bars, which were
listed as misses and now passed. The estimate errors without swap nets
(report section 8) set real margins for the first time at full size:

    Round      Hold     Median        P95    Setup     Median        P95     Slew     Median        P95
    1           558      1.193      23.81      558      1.407      32.65      168      0.294       17.8
    2          2760      0.401      3.567     2760      0.430      4.596     2088      0.250      1.913

The div SS worst path is the same before and after, from `bus_req_valid`
to `u_req_fifo/mem[0][2]`, with no edited cell on it:

     1    5.10   43.74   19.63  390.65 ^ bus_req_valid (in)        (start)
     1    5.12   43.83   19.68  390.70 ^ bus_req_valid (in)        (result)
                                 46.99   slack (MET)               (start)
                                 46.92   slack (MET)               (result)

The nine worst slew pins (-59.3 to -66.9 ps at SS) are the loads of
`u_array/net34939` (driver `u_array/place33507`, BUFx6f, 9 loads, among
them round 2's `eco_2_14876`), read from the result database:

    slew u_array/g_row\[6\].g_col\[2\].u_cell/_1069_/B -66.85 REJECTED_IN_SCENE func:SS extraction worse after extraction; tried: extracted REJECTED_IN_SCENE, split:BUFx2_ASAP7_75t_SL REJECTED_IN_SCENE func:SS setup_floor, ...

With those two entries removed (commit 3e2b206), `make NUM_CORES=15
release` in the same clone, checked out at commit a12a014 with
tests/known_misses.txt and signoff/pending of commit 3e2b206, found the
tool run up to date, replayed the change list, ran the bars with the two
misses reported as listed, and sign-off on the result:

    replay_check.sh: PASS, 191808 instance and net lines agree
    bars: 7 met, 2 missed
    PASS  equiv        6 of 6 items passed, 102 s
    OPEN  electrical   7 of 13 items passed, 189 s
            fail slew/func/SS: 23 pins over; worst u_array/g_row[6].g_col[2].u_cell/_1069_/B 0.1468 ns (at most 0.08), ...
    PASS  parasitics   3 of 3 items passed, 192 s
    OPEN  slack        47 of 48 items passed, 193 s
            fail setup/func/SS: -0.044219 ns (at least 0), u_array/wgt_q[3][3]$_DFFE_PP_/Q to u_array/g_row[2].g_col[3].u_cell/product[14]$_DFF_P_/D; 36 of 3686 endpoints miss, ...
    SIGNOFF PARTIAL compute_tile-result (not signed off): 2 passed; open: frozen, slack, electrical; ...
    clock_tree_check.sh: clock tree unchanged (458 cells, 268 nets)
    exit 0 after 1680 s

The frozen check stopped on the clock tree's names as before (KeyError
u_mem.sram_clkbuf_6). The testbench passed on the tool's
`eco.v` (`gates.sh compute_tile .../eco/out/eco.v` at nice 19, 60 of
60).

## SRAM clock latency on the third start

The func SS scene of scripts/measure.tcl was rebuilt on the start (worst
slack -71.983 ps, TNS -22,088.6 ps, 649 endpoints, as measured) and the
clock paths of the worst path were expanded. Both branches share five
tree levels of clk_core and split after `clkbuf_1_1_0_clk_core`:

     10  19.36  25.26  48.93  404.19 ^ clkbuf_leaf_42_clk_core/Y (BUFx24)
                37.65   9.91  414.10 ^ sram_clkbuf_5/A (BUFx12f)
      1  25.29  41.04  44.87  458.97 ^ sram_clkbuf_5/Y (BUFx12f)
                31.37   3.31  462.27 ^ u_mem/g_ram[2].u_sram/clk

     23  13.55  21.63  56.14  406.93 ^ clkbuf_leaf_90_clk_core/Y
                21.89   1.19  408.11 ^ u_ctrl/rsp_data[27]$_DFF_P_/CLK

| Part of the 116.6 ps | ps |
|---|---|
| SRAM's stage after the leaf, against the register's pin wire (no derate: 440.26 against 388.68 late) | 51.6 |
| 5% derate on the SRAM path | 22.0 |
| 5% derate on the register path (early) | 18.2 |
| The register's early and late loads | 24.8 |

Clock reconvergence pessimism gives back 37.8 ps. flow/cts_pre.tcl takes
the 12 SRAM clock pins off clk_core before the tree is built (the tree
log counts 2,862 sinks, all registers), and flow/cts_post.tcl hangs each
on the nearest clk_core leaf through a BUFx12f with no skew target. Late
latencies of the SRAM clock pins are 442.8 to 462.3 ps, against 388.0 to
419.1 ps for the 2,866 array-clock registers. SRAM 2 is the latest
because its leaf lies 48.6 um from its buffer. The other corners and the
div mode were not read.

![placement](pictures/compute_tile_full_placement_3bb3242.png)

The picture is made by scripts/picture.py from the third start's GDS.
