# Reduced compute tile: hierarchical netlists that keep their feedthroughs

Runs, at commit 03f4cde: `scripts/start.sh small` and `scripts/eco.sh small`
on the reduced tile's flow results (the same results as the gate-level
record), then `designs/compute_tile/tb/gates.sh compute_tile_small` on the
new `start.v`, the new `eco.v` and the flow's `6_final.v`, and the unit
tests. Every run was held to three cores.

## 1. Cause

OpenROAD's hierarchical writer declares each module port and names each
module net inside a module after the net. It writes `assign PORT = NET`
for an output port whose name differs from its net's, and writes nothing
for an input port in that case. In `bus_if`, timing-driven placement
removed the 32 buffers between `rsp_data` and `bus_rsp_rdata`, and the
module net that now joins the two ports kept the output's name:

    dbModNet: u_tile/u_bus/bus_rsp_rdata[0] (id=1114)
      Parent Module: bus_if (id=8)
      Related dbNet: net357 (id=347)
      ModBTerms (2):
        - u_tile/u_bus/bus_rsp_rdata[0] (SIGNAL, OUTPUT, id=564)
        - u_tile/u_bus/rsp_data[0] (SIGNAL, INPUT, id=650)

The writer took the output port for the net and dropped the input. The
feedthroughs from `bus_req_addr` to `req_data` in the same module kept the
input's name and got their assigns.

Comparing the written netlist with the database found a second loss of
another kind. The tree builder left two dummy loads (`clkload1`,
`clkload2`) at the top on clock nets that have no module net at all. The
timer reaches them through the flat net, but no port carries the net out
of `clock_ctrl`, so their inputs were undriven in the netlist too. The
hierarchy repair does not see them, because it looks only at nets that
have module nets.

No other kind was found on the reduced tile. 27 clock nets carry several
input ports of one module on one module net, where the hierarchy repair
merged them. The writer keeps one of the ports, and the parent drives the
others from the same net, so nothing is lost. Constants are tie cells in a
routed database, and a tie cell that drives two output ports is written
correctly (the unit test's case holds one).

## 2. Fix

`eco::netlist::write` writes the netlist with OpenROAD's writer, reads it
back and compares it with the database module by module. Each database
net that the netlist splits gets one assign from the part with the driver,
named as the writer names the bits. The file is then read again and must
match the database in every module and flat net by flat net, or it is left
as `.bad` with ECO-0104. `eco_write` and `scripts/start.tcl` write through
it. The start script also moves dummy loads on nets without module nets
into their driver's module. `eco_load` now compares the given netlist with
the database in the same way, so a netlist with the gap stops the load
(ECO-0102). In `gates.sh`, physical cells get empty models and the check
for undriven nets runs flattened, which drops the two undriven module
outputs that nothing reads (`req_data[46]` in `bus_if` and `rd_data[46]`
in the request FIFO).

## 3. Results

The following table gives the netlists before and after the fix.

| Netlist | Before | After |
|---|---|---|
| `start.v` | 32 outputs of `bus_if` and 2 dummy loads undriven (34 nets read with no driver) | 2 loads moved, 32 assigns, check passed, 30 of 30 runs |
| `eco.v` | same gap, not simulated | 32 assigns, check passed, 30 of 30 runs |
| `6_final.v` (flow) | refused, 36 nets read with no driver | refused, 34 nets (flattened check) |
| `eco_load` with a netlist that lacks a feedthrough | passed | ECO-0102 (unit test) |

Report lines:

    start.tcl: 2 loads moved into their driver's module, 0 left
    start.tcl: netlist written and checked against the database, 32 feedthrough assigns added
    dingwall-eco: netlist written and checked against the database, 32 feedthrough assigns added
    PASS start.v            first_access  seed3    0.06 s
    PASS eco.v              func          zeros    0.07 s FIGURE cycles 261
    FAIL 6_final.v func zeros (netlist check failed, 34 nets read with no driver, ...)

Writing and checking the netlist took about 10 s on the reduced tile. The
retired full tile's 9.4 MB `eco.v` was read in 17 s, on a loaded machine.

## 4. Not checked

- No full-size netlist was written or checked the new way, and the time
  of the full-size write was not measured.
- The start's measurement, the noise run and the bars were not rerun
  after the start script moved the two dummy loads. The move changes
  only their module, not their place or net.
- Sign-off's gatesim check was not run on the new netlists, and no
  equivalence check was run between them and the flat netlist.
- In this OpenROAD build the timer's ports carry no Liberty port after
  `read_db`, so the writer's Liberty order of bus pins was never taken.
  The SRAM's bus pins follow the library's order, and the check passed.
