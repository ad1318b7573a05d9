# Compute tile, full size: repair to the hold and slew margins

Run: `make NUM_CORES=15 release` in a fresh clone of commit ea63d18, with
build/ linked to the cache that holds the frozen start (commit 8aec426),
on an idle machine except for two test runs at nice 10 on up to three
cores. The target passed from start to end in 1 h 6 min 33 s, with a
peak of 9.4 GB in one process.

## Cause and change

The frozen start has no hold violation, and its worst fast-corner hold
slack is +0.401 ps at an SRAM write-data pin, with the next SRAM inputs at
+0.84 and +1.32 ps. The tool's margins (tool specification, section 8.6)
should have made these endpoints hold work, since round 1 repairs hold to
a 2 ps margin before any extraction, but the scenes listed only negative
slack, so the margins applied to violations only and release 1.1 made no
hold edit. From commit ea63d18 the `violations` request takes a threshold,
and the scenes list every endpoint or pin that meets its limit by less
than the margin. The full tile's configuration also gives the no-edit
rerun's fast-corner hold shift (0.44 ps) as `rerun_hold_ps`.

## Result

The measurement of the result (flat, every scene) against release 1.1 on
the same start is given in the following table.

| Figure | Start | Release 1.1 (3f6db5f) | This run (ea63d18) |
|---|---|---|---|
| func SS TNS, WNS (ps) | -18,809.9, -64.1 | -98.3, -19.3 | -86.4, -16.2 |
| func SS setup endpoints | 651 | 14 | 15 |
| FF worst hold slack (ps) | +0.401 | +0.415 | +2.879 |
| Hold edits | | 0 | 6 |
| Slew violations SS / TT / FF | 90 / 19 / 26 | 13 / 6 / 8 | 16 / 10 / 11 |
| Cell area (um2) | 7,050.17 | +0.008% | 7,051.30 (+0.02%) |
| Decisions a round (s) | | 435.9, 446.1, 194.4 | 433.6, 371.8, 46.9 |

The six hold edits are HB1xp67 delay cells (LVT), each on the input net
of the buffer that drives an SRAM pin net, since those nets are
dont-touch. They lie 2.6 to 8.6 um from the SRAMs, in GCells that were
3% to 26% used, so none of them was in a congested region. The report's
section on hold fixes next to macros lists them:

    1904  u_mem/eco_1_8471   119.934 32.130    210 56    u_mem/g_ram\[9\].u_sram    2.70 feeds
    1905  u_mem/eco_1_8474   113.994 126.090   200 221   u_mem/g_ram\[11\].u_sram   8.64 feeds
    1906  u_mem/eco_1_8477   84.294 101.520    148 178   u_mem/g_ram\[7\].u_sram    3.07 feeds

They drive wd_in[22] of SRAM 9, ce_in of SRAMs 11 and 8, addr_in[3] of
SRAM 7 and two more write-data pins of SRAM 9, and cost 0.35 um2.

    PASS bar hold: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0; listed unfixable 0
    PASS bar setup: ... func/SS TNS -18809.9 -> -86.4 ps (100% cut), WNS -64.1 -> -16.2 ps
    MISS bar slew: div/FF 11, div/SS 16, div/TT 10, func/FF 11, func/SS 16, func/TT 10
    PASS bar runtime: round 1 433.6 s, round 2 371.8 s, round 3 46.9 s (at most 600 s a round)
    bars: 8 met, 1 missed

The replay gave the same netlist and placement (189,962 lines), sign-off's
routing (no marker), placement, equivalence and parasitics checks passed,
slack and electrical stay open with the figures above, frozen stops on
the clock tree's names as before, and `scripts/clock_tree_check.sh`
finds the tree unchanged (454 cells, 267 nets).

## Slew

Slew is worse than in release 1.1. At the slow corner 20 of the 32
pin-scenes left are refused for want of a legal site (NO_SITE) and 12 in
func SS by the acceptance rule, the loads of `u_array/net34368` among
them, as in every run since the fourth. The slew margin was 0.025% of
the limit, from the estimate error, since no rerun slew shift is given,
so the threshold added almost no slew work. Round 2 undid 27 of round 1's
edits as worse after extraction, against 4 in release 1.1. Which of them
were slew fixes was not read, and no cause of the difference was
established.

## Not checked

The run's tool commit is ea63d18. The commit after it (728dba5) only
refuses a nan or infinite threshold and was not run at full size. The
capacitance margin is not applied (known miss of the unit test
scene_threshold), but the start has no capacitance violation.

## Moves tried by the pins left (commit cefe480)

The same target at commit cefe480, whose report lists every move tried
for a violation left and gives NO_SITE only where every move met it,
passed from start to end in 1 h 18 min 0 s with the same 8 bars met:
setup TNS -83.8 ps and worst slack -15.8 ps, fast-corner hold +2.825 ps,
area +0.01%, slew 13 / 7 / 15, replay equal and the clock tree unchanged.
Every slow-corner slew pin left is now REJECTED_IN_SCENE in func SS. The
pins that earlier runs gave as NO_SITE found no site for their driver's
upsizes, and their buffer moves (half-way and split) were refused by the
acceptance rule in func SS:

    func:SS  slew  u_array/_2586_/A  -3.030  REJECTED_IN_SCENE  func:SS; tried: upsize:BUFx6f_ASAP7_75t_SL NO_SITE,
        upsize:BUFx8_ASAP7_75t_SL NO_SITE, halfway:BUFx2_ASAP7_75t_R REJECTED_IN_SCENE func:SS, split:BUF...

So the slew left at full size is held by the setup allowance of
electrical edits (5 ps) on paths near the worst slack, not by the want of
sites.
