# Compute tile, full size: the word adder start at 690 ps

Run: `make NUM_CORES=15 VARIANT=full flow start start-check measure` in a
fresh checkout of commit 1a0c7bc with an empty build folder, 45 minutes of
ORFS stages (2,705 s, detailed route 631 s) on 15 cores beside the
reduced tile's flow, then `make freeze` (commit 6511a7b, flow input stamp
842a4749). This start replaces the one frozen at commit 8aec426, which
carries no hold violation next to the SRAMs (runs/compute_tile_full_start2.md).

## Changes against the start of commit 8aec426

The RTL is the word adder of commits 6816e77 to 42447dd: a run starts at
the word in the BASE register, and the SRAM address is formed as
BASE + step in the cycle in which the SRAMs sample it (tile
specification, section 1). The same RTL through the unchanged flow gave a
start with SRAM-input hold violations that failed the freeze gate on one
SRAM address net, 4.09 ps over the slew limit at SS
(runs/compute_tile_full_sram_hold.md). The flow now repairs the nets on
SRAM signal pins once more before detailed routing, with a slew and
capacitance margin of 20% and every other net held for that step
(section 8.2, flow/macro_nets.tcl):

    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0039] Resized 19 instances.
    [INFO RSZ-0038] Inserted 23 buffers in 13 nets.
    macro_nets.tcl: 808 nets on SRAM signal pins repaired at a margin of 20%, 23 cells added

The hold repair after global routing gave the same figures as in the run
of commit 42447dd (9 endpoints, 8 buffers, +0.107 ps at the end); the
other stages were not compared.

## Flow

The stock repairs reached these figures at the slow corner in func mode,
on their own estimates.

| Stage | WNS (ps) | TNS (ps) | Violating endpoints |
|---|---|---|---|
| after the repair after the tree (7,622 resized, 153 buffers) | -82.8 | -22,836 | 1,169 |
| after the global-route repair (5,190 resized, 200 buffers) | -65.9 | -11,407 | 850 |

The hold repair after the tree inserted 82 buffers and ended at +0.98 ps,
and the global-route repair found 9 endpoints, inserted 8 buffers and
ended at +0.107 ps, at an SRAM write-data pin. The hierarchy repair joined
192 split clock nets and moved 12 loads after the tree.

## Measured start

`make VARIANT=full measure` (flat, every scene):

| Scene | WNS (ps) | TNS (ps) | Setup violators | Hold WNS (ps) | Hold violators | Slew | Cap | Fanout | On dont-touch nets |
|---|---|---|---|---|---|---|---|---|---|
| func SS | -63.189 | -19,592.0 | 732 | 23.776 | 0 | 81 | 0 | 0 | 0 |
| func TT | 84.022 | 0 | 0 | 11.955 | 0 | 41 | 0 | 0 | 0 |
| func FF | 165.180 | 0 | 0 | -7.703 | 11 | 47 | 0 | 0 | 0 |
| div SS | 73.068 | 0 | 0 | 23.776 | 0 | 81 | 0 | 0 | 0 |
| div TT | 192.293 | 0 | 0 | 11.955 | 0 | 41 | 0 | 0 | 0 |
| div FF | 257.790 | 0 | 0 | -7.703 | 11 | 47 | 0 | 0 | 0 |

The worst slow-corner slack is 9.2% of the period below zero, inside the
5 to 10% window, so the period stays at 690 ps. Standard-cell area is
7,083.6 um2, 63.4% utilization as the tile specification defines it
(target 65%). Of the 59,337 logic cells, 31,675 are RVT (58.5% of their
area), 15,717 SLVT and 11,945 LVT, counted by master name in the start
database.

    PASS setup violations at func SS                  732 endpoints
    PASS hold violations at SRAM inputs, fast corner  22 endpoint-scenes
    PASS slew violations on nets the tool may edit, SS 162 pin-scenes
    PASS slew violations on dont-touch nets           0 pin-scenes
    FREEZE PASS: no slew, capacitance or fanout violator on a dont-touch net in 6 scenes

The eleven hold violators of each mode are SRAM inputs at the fast
corner, ten write-data pins of SRAMs 5, 8, 10 and 11 and `addr_in[7]` of
SRAM 8:

    HOLD u_mem/g_ram\[10\].u_sram/wd_in[29] -7.7033 macro
    HOLD u_mem/g_ram\[8\].u_sram/wd_in[13] -7.5090 macro
    HOLD u_mem/g_ram\[8\].u_sram/addr_in[7] -2.5370 macro

The start was measured with the mended flow only. The no-edit rerun,
the stock post-route repair, sign-off and the tool below all ran on it in
the checkout of commit fec64cb (the same flow content and stamp), with the
sign-off limits and pending rows of the later commits copied in where
named.

## No-edit rerun and stock post-route repair

`nice -n 19 make NUM_CORES=6 VARIANT=full noise` and `nice -n 19 make
NUM_CORES=8 VARIANT=full baseline`, beside the tool run. The stock repair
ran repair_design, repair_timing for setup and for hold, detailed
placement and an incremental route (detailed route 12 min 5 s, no
antenna violation).

| Scene, figure | Start | No-edit rerun | Stock repair |
|---|---|---|---|
| func SS WNS (ps) | -63.189 | -63.204 | -68.183 |
| func SS TNS (ps) | -19,592.0 | -19,611.9 | -5,642.0 |
| func SS setup violators | 732 | 733 | 311 |
| FF hold WNS (ps) | -7.703 | -7.712 | +3.224 |
| FF hold violators | 11 | 11 | 0 |
| Slew violations SS / TT / FF | 81 / 41 / 47 | 81 / 41 / 47 | 48 / 10 / 9 |
| Capacitance, fanout | 0, 0 | 0, 0 | 0, 0 |
| Cell area (um2) | 7,083.62 | 7,083.62 | 7,103.67 (+0.28%) |

    [INFO RSZ-0034] Found 26 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 26 nets.
    [INFO RSZ-0094] Found 732 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1714 instances: 376 up, 0 up match, 0 down, 1338 VT
    [INFO RSZ-0049] Cloned 26 instances.
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10 hold buffers.

The stock repair cut slow-corner TNS by 71% but left the worst slack 5.0
ps worse than the start, cleared hold, and left 48 / 10 / 9 slew
violations. The rerun's noise is 0.01 ps of fast-corner hold slack and
20 ps of slow-corner TNS. Sign-off's routing and placement checks passed
on the rerun.

## Sign-off on the start

`nice -n 19 make NUM_CORES=4 VARIANT=full signoff` (`signoff run
signoff/compute_tile.toml --only timing,layout,logic`, signoff 1.6d):

| Check | Result |
|---|---|
| placement, grid, size, macros, structure, equiv, parasitics, corners, rtl, power, ir, routing, exceptions, constrained, clocks, sdc | pass |
| antenna | not applicable (the kit has no antenna rules) |
| crossings | fail, 10 of 12: the ten BASE bits unlisted (below), then pass, 12 of 12 |
| electrical | open: the start's slew violations, 81 / 41 / 47 pins |
| slack | open: func SS -0.063189 ns |
| frozen | open: sign-off stops on the clock tree's names (README, known issue 2) |

    PASS  grid         7 of 7 items passed, 40 s
    fail unlisted/func: 10 crossings with no [[crossing]] entry: u_cfg.base[9] (clk_cfg)
        to u_ctrl.g_base_sync[9].u_sync.sync_ff[0] (clk_array). ...

The BASE register is a quasi-static setting synchronized into clk_array
like LEN and CTRL.clear (tile specification, section 7), and was missing
from the sign-off limits. With it listed (commit 4c031b7), `signoff run
signoff/compute_tile.toml --only crossings --out
build/compute_tile/full/signoff/crossings` passed 12 of 12. Electrical and
slack are open as a start must be, since it carries the work for the
tool. Sign-off's gatesim, drc, lvs and lock checks were not run on the
full start.

## First tool run

`make NUM_CORES=15 VARIANT=full eco` at commit fec64cb (34 min 4 s, beside
the rerun, the stock repair and sign-off at nice 19), then `make
NUM_CORES=15 release`, which found the tool run and the rerun up to date,
passed the replay (191,306 instance and net lines agree) and stopped in
bars.tcl on the listed known miss of the slew bar, which was met; with
that entry removed (commit 6605b0f) the target passed from start to end
in 12 min 34 s.

| Bar | Start | No-edit rerun | Stock repair | Tool | Met |
|---|---|---|---|---|---|
| Slew violations, SS / TT / FF | 81 / 41 / 47 | 81 / 41 / 47 | 48 / 10 / 9 | 0 / 0 / 0 | yes |
| Capacitance violations | 0 | 0 | 0 | 0 | yes |
| Hold violators (FF worst slack) | 11 (-7.703 ps) | 11 (-7.712 ps) | 0 (+3.224 ps) | 0 (+2.189 ps) | yes |
| Setup, func SS: TNS, worst slack | -19,592.0, -63.2 ps | -19,611.9, -63.2 ps | -5,642.0, -68.2 ps | -117.2, -16.9 ps | yes (99% cut) |
| Area | 7,083.62 um2 | same | +0.28% | +0.04% | yes |
| Other violations | | | | routing 0 markers, placement legal | yes |
| Agreement with the measurement | | | | within 1.0 ps, counts equal | yes |
| Decision time a round | | | | 379.1, 146.3 and 43.2 s | yes |

    PASS bar slew: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0
    PASS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 73.1 -> 73.1 ps; func/SS TNS -19592.0 -> -117.2 ps (99% cut), WNS -63.2 -> -16.9 ps
    PASS bar runtime: round 1 379.1 s, round 2 146.3 s, round 3 43.2 s (at most 600 s a round)
    bars: 9 met, 0 missed

The area spent was 0.117 um2 on setup, 0.525 on hold and 2.129 on
electrical repair, of a budget of 212.5 um2. Round 1 kept 6 of 8
last-resort electrical edits, round 2 undid 26 of round 1's edits as
worse after extraction, and round 3 kept 2 of round 2's for want of a
reroute. The 16 setup endpoints left are product registers of the array
cells, all NO_IMPROVING_MOVE, four of them after an edit undone as worse
after extraction. Eight hold edits lie next to SRAMs 8 and 4, 2.2 to
12.0 um from them, in GCells using at most 8.5 of 36 vertical and 7.0 of
32 horizontal tracks, so the hold fixes next to the SRAMs are shown, but
not in congested GCells:

    Edit  Instance             Site (um)       Macro                  Gap um  Start H  Start V  Endpoints
    3131  u_mem/eco_1_12499    79.812 135.270  u_mem/g_ram\[8\].u_sram  2.59  2.0/33   6.0/37   ...g_ram\[8\].u_sram/wd_in[13]
    3137  eco_1_12518          94.500 144.450  u_mem/g_ram\[8\].u_sram  3.52  5.0/30   2.0/26   ...g_ram\[8\].u_sram/addr_in[7]

Sign-off on the result (`make release`, signoff-result): equivalence 6 of
6, parasitics 3 of 3, routing 4 of 4 and placement 4 of 4 pass; slack is
open with 16 endpoints at -16.9 ps (the bar asks a 70% cut); electrical
passed 13 of 13 once its pending row was removed (`signoff run ... --only
electrical,slack -D final_odb=... --out
build/compute_tile/full/signoff/eco_electrical`); frozen stops after 2 of
3 items on a clock-tree name (KeyError on `u_clk.clkbuf_leaf_170_clk_core`),
where `scripts/clock_tree_check.sh` finds the tree unchanged (442 cells,
259 nets).

The tool run on this start is one run. The slew bar that three runs on
the start of commit 8aec426 missed (best 1 / 0 / 4) was met here at the
first run, so the figure tells about this start as much as about the
tool. Whether this start's slew nets are easier than the earlier start's
was not compared, and the tool was not run again on the earlier start at
this commit.

![placement](pictures/compute_tile_full_placement_6511a7b.png)

The picture is made by scripts/picture.py from the flow's GDS. The start
of commit 8aec426 is drawn in pictures/compute_tile_full_placement_8aec426.png.

## Release target at commit 601ca05

`make NUM_CORES=15 release` in the same checkout, moved to commit 601ca05
(the filler refill of commit 16a1562 and the later documents), with the
first run's results moved aside, passed from start to end in one target
in 48 min 50 s: tool run, replay (191,307 lines agree), bars, and sign-off
of the result. It met all 9 bars again.

    PASS bar slew: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0
    PASS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 73.1 -> 73.1 ps; func/SS TNS -19592.0 -> -116.5 ps (99% cut), WNS -63.2 -> -17.2 ps
    PASS bar area: 7083.620 -> 7086.536 um2 (+0.04%)
    PASS bar runtime: round 1 420.8 s, round 2 178.5 s, round 3 31.0 s (at most 600 s a round)
    bars: 9 met, 0 missed

Fast-corner hold ended at +2.188 ps. Sign-off on the result passed
equivalence (6 of 6), electrical (13 of 13), parasitics (3 of 3), routing
and placement, with slack open (16 endpoints) and frozen stopping on the
clock tree's names, where `scripts/clock_tree_check.sh` finds the tree
unchanged (442 cells, 259 nets). The run differs from the first in
electrical area (2.274 against 2.129 um2) and in the worst slack (-17.2
against -16.9 ps); which edits differ was not read.
