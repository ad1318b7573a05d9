# Compute tile, full size: the tool on the frozen start

The start of this run is retired (runs/compute_tile_full_start.md gives
why); the figures here are of that retired start.

Run: `scripts/eco.sh full` at commit de5c12f, from a checkout of that
commit, on the frozen 690 ps start (runs/compute_tile_full_start.md), then
`bars.tcl` at commit 57dc0d9 against the start's measurement and the
no-edit rerun, and sign-off on the written database. Nothing else large
ran beside the tool. The tool at this commit still had the star estimate
and the far-end split that runs/compute_tile_estimates.md describes; both
were mended while it ran, and the mended tool has not run at full size.

## Run

The six scene sessions loaded and passed the parasitic check on 60,980
nets (largest difference 0.0000 fF), and the tool's start figures equal
the measurement in every scene. It ran two routed rounds and a Vt-only
round in 3 h 04 min of wall time.

| Round | Mode | Decisions (s) | Route (s) | Extraction (s) |
|---|---|---|---|---|
| 1 | normal | 3,805 | 378 | 113 |
| 2 | normal | 2,767 | 230 | 90 |
| 3 | Vt swaps only | 3,483 | none | none |

The master's peak resident size was 10.6 GB (`/usr/bin/time`), reached
while it routed with the scene sessions closed; master and scenes together
stayed under 11.0 GB, sampled every 20 s from the second round on. The
setup pass stopped at its 900 s limit in the first round. The change list
holds 1,053 edits: 632 resizes, 18 buffers and 403 placements. The area
spent was 1.40 um2 on electrical fixes and 0.12 um2 on hold.

## Result

The fresh extraction and flat measurement of the written database give
these figures, against the start, the no-edit rerun and the stock
post-route repair (all from runs/compute_tile_full_start.md and the same
measurement script).

| Figure | Start | No-edit rerun | Stock repair | Tool |
|---|---|---|---|---|
| func SS worst setup slack (ps) | -65.938 | -65.940 | -49.797 | -88.697 |
| func SS TNS (ps) | -16,040 | -15,968 | -4,644 | -6,148 |
| func SS setup violators | 558 | 557 | 312 | 316 |
| FF worst hold slack (ps) | -5.829 | -5.179 | 1.190 | 1.541 |
| Hold violators, every scene | 2 at FF | 2 at FF | 0 | 0 |
| Slew violators SS / TT / FF | 80 / 42 / 44 | 80 / 42 / 44 | 72 / 20 / 17 | 26 / 22 / 21 |
| Capacitance and fanout violators | 0 | 0 | 0 | 0 |
| Cell area (um2) | 7,050.58 | 7,050.58 | 7,070.40 (+0.28%) | 7,052.10 (+0.02%) |
| div SS worst setup slack (ps) | 51.595 | 51.554 | 51.462 | 51.592 |

    MISS bar slew: div/FF 21, div/SS 26, div/TT 22, func/FF 21, func/SS 26, func/TT 22
    PASS bar cap: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0
    PASS bar hold: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0; listed unfixable 0
    MISS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 51.6 -> 51.6 ps; func/SS TNS -16040.2 -> -6148.2 ps (62% cut), WNS -65.9 -> -88.7 ps
    PASS bar area: 7050.582 -> 7052.098 um2 (+0.02%)
    PASS bar other: no worse than the no-edit rerun
    PASS bar agree: the tool's start figures match the measurement in every scene within 1.0 ps
    PASS bar agree_after: the tool's result figures match the measurement in every scene within 1.0 ps
    bars: 6 met, 2 missed

The tool's report reads -88.6975 ps and -6,148.24 ps at func SS, with the
same counts as the measurement. It leaves 454 violations, each with a
reason: 316 setup endpoints with NO_IMPROVING_MOVE, and slew at 106 pins
with REJECTED_IN_SCENE and 32 with DONT_TOUCH. Of the 26 slew violations
at func SS, 8 are the start's flaws on the clock port, the clock root and
the mode strap (dont-touch), and 18 lie on long nets.

## What limits it

The worst path runs from u_array/wgt_q[0][5] through the BUFx24 place33556
(12 loads, 24 fF) into two of the tool's BUFx2 buffers in series,
eco_2_9285 (73 ps, second round) and eco_1_477 (first round), both placed
at the far end of u_array/net35132:

    2    1.33   18.17   73.05  644.17 ^ u_array/g_row[5].g_col[0].u_cell/eco_2_9285/Y (BUFx2_ASAP7_75t_R)
    3    3.40   30.75   37.89  682.06 ^ u_array/g_row[5].g_col[0].u_cell/eco_1_477/Y (BUFx2_ASAP7_75t_R)
                                -88.70   slack (VIOLATED)

This is the rehearsal's fault again. A slew fix that moved far loads
behind a buffer placed among them was judged on a star estimate, which
gave the far loads only their own share of the wire, so it looked to cure
the violation while it added a stage; eco_2_9285's input is still over the
limit at FF. Four nets got two such buffers. The cut-back estimate and the
half-way split (commits 31b857b, 8667073 and 57dc0d9) address exactly
this, and the unit tests and the reduced tile pass with them, but they
have not run at full size. Without those stages the worst path would lie
near the start's; the TNS cut, 62% against the bar's 70%, came mainly from
the Vt swaps of the third round, as the setup pass itself stopped at its
time limit.

## Sign-off

`signoff run signoff/compute_tile.toml --only
routing,placement,antenna,equiv,frozen,slack,electrical,parasitics -D
final_odb=build/compute_tile/full/eco/out/eco.odb`, at commit 57dc0d9:

| Check | Result |
|---|---|
| placement | pass, 4 of 4 items |
| routing | fail: 11 corner-spacing violations, 4 on M2 and 7 on M3, each between a net that the tool split or created and a held neighbour |
| antenna | not applicable (the kit has no antenna rules) |
| equiv | pass, 6 of 6 items |
| frozen | ports and logic pass with no change; sign-off then failed itself in its clock_tree item (KeyError on `u_clk.clkbuf_2_3_0_clk_core`) |
| parasitics | pass, 3 of 3 items |
| slack | fail: func SS -0.088697 ns, 316 of 3,545 endpoints, 6.148 ns in all, as measured |
| electrical | fail: slew 26 / 22 / 21 pins at SS / TT / FF in both modes, as measured |

    fail rules/Corner_Spacing/M2: 4 in .../routing/violations.txt: u_array/g_row[11].g_col[2].u_cell/_0263_ and u_array/net30711 at 76.817 64.701 um, u_array/g_row[9].g_col[1].u_cell/eco_2_9381_n and u_array/g_row[9].g_col[1].u_cell/net37018 at 71.484 22.203 um, ...
    fail rules/Corner_Spacing/M3: 7 in .../routing/violations.txt: u_array/acc[42][12] and u_mem/net33782 at 119.871 53.364 um, u_array/act_q[6][6] and u_array/net34852 at 69.219 112.877 um, ...

The routed start passed the same routing check. Since sign-off's frozen
check cannot judge the clock tree, `scripts/clock_tree_check.sh` compared
the tree traced from the three clock ports in the start and the result:
451 cells and 264 nets, unchanged. DRC, LVS and power were not run, since
the tool writes no GDS.

## Not done

The mended tool (commit 57dc0d9) has not run at full size; a run takes
about three hours on this machine. The corner-spacing violations were not
traced to their cause.
