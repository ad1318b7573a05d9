# Reduced compute tile: the tool end to end, and sign-off on it

> This record predates the hierarchy repair (runs/compute_tile_hierarchy.md).
> Its project figures come from the hierarchical measurement, which missed
> the 30 ps that sign-off found; sign-off's figures in it stand.

Runs: `make VARIANT=small noise eco bars` at commit 6645d8b on the start of
runs/compute_tile_small_start.md, then `signoff run
signoff/compute_tile_small.toml --only
slack,electrical,parasitics,placement,routing[,frozen]` on the start and on
the tool's database (`-D final_odb=...`), each with its own --out.

## Tool run

The tool loaded six scenes, passed the parasitic check, ran two routed
rounds and a Vt-only round and wrote its outputs in 6 min 23 s, with a peak
of 1.2 GB in the master. Decisions took 13.6, 9.6 and 8.5 s. It cleared the
two slew violations with one edit:

    eco::edit 1 resize -inst output429 -from HB1xp67_ASAP7_75t_L -to BUFx2_ASAP7_75t_L
    eco::edit 2 place -inst output429 -at {44820 19980} -orient R0

The project's measurement of the result, extracted afresh, and the bars:

    PASS bar slew: div/FF 0, div/SS 0, div/TT 0, func/FF 0, func/SS 0, func/TT 0
    PASS bar setup: div/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 56.5 -> 56.5 ps; func/SS TNS 0.0 -> 0.0 ps (100% cut), WNS 0.2 -> 0.2 ps
    PASS bar area: 957.512 -> 957.527 um2 (+0.00%)
    bars: 6 met, 0 missed

The no-edit rerun moved hold by at most 5 fs and kept the same two slew
violations.

## Sign-off

| Check | Start | Tool result |
|---|---|---|
| placement | pass | pass |
| routing | pass | pass |
| parasitics | pass | pass |
| slack | fail: func SS setup -30.2 ps, 16 of 899 endpoints | fail: the same |
| electrical | fail: 4 slew pins over at SS (SRAM clock pins, bus_rsp_rdata[6]) | fail: 2 at SS (the SRAM clock pins) |
| frozen | not run | logic fails on 281 outputs, then sign-off itself stops (KeyError on a clock-tree name) |

    fail setup/func/SS: -0.030197 ns (at least 0), u_tile/u_array/act_q[1][5]$_DFFE_PP_/Q to u_tile/u_array/g_row[1].g_col[1].u_cell/product[15]$_DFF_P_/D; 16 of 899 endpoints miss
    fail slew/func/SS: 2 pins over; worst u_tile/u_mem/g_ram[1].u_sram/clk 0.1001 ns (at most 0.08)

## What it showed

The route-and-splice result passes sign-off's routing and placement
checks. But sign-off times the same layout 30 ps worse than the project's
measurement and sees slew on the SRAM clock pins that the measurement does
not: sign-off gives ASAP7's cut layers the resistance of the platform's
setRC.tcl before extraction, and the project's extraction (start.tcl and
the tool's extract.tcl) leaves them at the technology LEF's zero. So the
tool decided, and the bars were judged, on optimistic parasitics. The SRAM
clock pins are on dont-touch clock nets, whose drivers the tool may change
only to Vt twins. The frozen check's logic failure was not analysed,
because sign-off stopped on the clock tree's names.

## Not checked

The equivalence, structure and crossing checks, DRC, and the frozen check's
other items were not run on the tool's result.
