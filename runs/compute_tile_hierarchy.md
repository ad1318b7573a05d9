# Compute tile: loads cut off from their drivers in the module hierarchy

Runs: `signoff run signoff/compute_tile.toml --only slack` on the full
710 ps start (commit f451bfc), and the project's measurement of the
reduced and full starts before and after the repair (commits c2a61c3 and
d0cb2d9), func mode, slow corner.

## Cause

Sign-off timed the reduced start 30 ps worse than the project's
measurement, and the full start 102 ps worse. The first suspect, the cut
layers' resistance, was ruled out: the routed databases already carry the
platform's via resistances, and the extractor gives the same SPEF with or
without them.

The hierarchical timer follows module nets and module ports, while
sign-off reads the layout flat. In the databases that the stock flow
writes with OPENROAD_HIERARCHICAL, many loads are cut off from their flat
net's driver in the hierarchy:

* The tree builder splits a clock leaf net into several module nets in one
  module, each with ports of its own, and only one reaches the leaf
  buffer. The registers behind the others have no clock.
* The SRAM clock pins, hung on the register tree after the tree is built,
  joined only the flat net. The SRAMs had no clock.
* Loads that the repair steps moved to a buffer's new net keep the old
  net's module net.

On the reduced start 249 register and SRAM clock pins had no clock, and
608 of 1,267 endpoints were unconstrained. The flow's own repairs after
the tree used the same view, so half of the full tile's endpoints were
never repaired after clock tree synthesis.

## Fix

eco/hierarchy.tcl finds every load that the timer's connected pins of its
flat net's driver leave out. It merges the split module nets of clock
nets, and moves every other cut load onto module nets of its own flat net,
through new input ports where needed, or, for a single-pin cell such as a
dummy clock load, into the driver's module. The flow runs it after the
tree and before detailed routing, scripts/start.tcl on the start, and
eco_load refuses a database with a load still cut (ECO-0206). The
measurement now times the database flat, as sign-off does.

| Start | Sign-off WNS (ps) | Project's WNS before (ps) | Project's WNS after (ps) |
|---|---|---|---|
| reduced, 560 ps, func SS | -30.197 (16 endpoints) | +0.218 (0 endpoints) | -30.197 (16 endpoints) |
| full, 710 ps, func SS | -117.487 (830 endpoints, TNS -28.1 ns) | -15.0 (3 endpoints) | -117.487 (830 endpoints, TNS -28,100 ps) |

After the repair, the hierarchical timer and a flat copy of the same
database give the same worst slack, TNS and unconstrained count on both
tiles (placement parasitics, func SS). The repair found 44 split clock
nets and 30 other cut loads on the reduced start, and 192 clock nets and
15 loads on the full start, and left none cut.

A flat scene of the full tile takes 2 minutes 21 seconds to measure, where
the hierarchical measurement with reduced models took about 35 minutes for
six scenes.

## What it changed

The full 710 ps start lies 16.5% below zero, not 2.1%, so it is outside
its window on the other side. New full starts were started at 670 and
690 ps with the repair in the flow. The reduced tile's bars, met before
as the project measured them, must be judged again.

## Not checked

The repair's new ports are always inputs, because OpenROAD's Tcl
interface cannot set a module port's direction. A load that would need an
output port and is not a single-pin cell stays cut, and both the flow and
eco_load then stop; none occurred on either tile. The write_verilog
netlist of a repaired database was not compared with the flat netlist by
an equivalence check.
