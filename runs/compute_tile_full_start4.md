# Compute tile, full size: starts of the mended register and reset RTL

The register and reset mend of commit 57fc695 changes the RTL of every
unit but the MAC array and the SRAM banks (tile specification, sections 3,
4, 6 and 7), so the full tile was laid out again from an empty build
folder through the frozen flow settings. Two starts were built. Neither
can be frozen, and the start frozen at commit 6511a7b
(runs/compute_tile_full_start3.md) predates the mend.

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

![placement](pictures/compute_tile_full_placement.png)

The picture is made by scripts/picture.py from the second start's GDS.
