.. ===========================================================================
.. design_review.rst   review findings and the checks that cover them
.. ===========================================================================

==============================
dingwall-eco design review
==============================

1 Scope
=======

The plan of the tool and of its test blocks was reviewed against the
requirements before design work began, by working concrete cases through
it. A second review of the plan added five cases (S1 to S5). Each finding
below has its failing case, its severity, the fix now in the specification,
and the test or run that covers it. A check named as planned is not built
yet and is listed in the known issues of the README.

2 Findings of the first review
==============================

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The unfixable-hold proof tried each insertion point alone. A 20 ps
       deficit with delay costing twice as much at SS, and two points in
       series each with a 30 ps side setup path, was listed although 10 ps
       at each point fixes it. A path with no admissible point passed
       vacuously.
     - high
     - A sufficient first test on the path's own setup slack, otherwise a
       linear program over every admissible point; unfixable only if it is
       infeasible. Paths without an admissible point get their own reason.
       At most ten listed (spec section 9).
     - tests/unit/holdproof_split, holdproof_infeasible, holdproof_no_point
   * - R2
     - The measurement read the hierarchical netlist and SPEF in standalone
       sta and lost coupling at pin nodes inside modules (2.5 fF of 3.0).
       Every figure would have been optimistic.
     - high
     - The measurement script times a flat copy of the routed database,
       read back from DEF as the sign-off reads a layout, and runs the
       loader's per-net capacitance check on every net, failing on any
       shortfall (spec section 15). The hierarchical view is not used for
       figures, because module nets left by the flow had cut 830 endpoints
       of the full tile off their clocks.
     - tests/unit/parasitics_hier_coupling; scripts/measure.sh -p seen to
       fail on the plain hierarchical read; runs/compute_tile_hierarchy.md:
       the flat measurement equals sign-off's slack on both tiles
   * - R3
     - The acceptance rule backed out any setup edit that created a hold
       violation. Two RVT to SLVT swaps gaining 24.6 ps at SS and costing
       11.3 ps at FF on a +6 ps hold path were lost, though one buffer on
       the short branch restores 19 ps.
     - medium
     - A setup edit may consume hold slack down to a configured bound,
       priced against the hold reserve. No new hold violation may remain
       after the final hold pass (spec 8.3).
     - tests/unit/repair_setup_hold_cost (case tests/cases/holdcost)
   * - R4
     - The reroute could move dont-touch wires, stall on untouched nets
       (DRT-1231) and leave the design edited after a failure.
     - high
     - Route-and-splice with untouched nets held as special wiring; only
       non-dont-touch neighbours are released; every dont-touch net's wires
       compared with the start after each route; a checkpoint restored on
       any failure (spec section 11).
     - tests/unit/route_dont_touch_moved, route_restore; full-size run
       records changed dont-touch wires
   * - R5
     - Extraction ran in the master after routing and the database was
       written after it, dropping the router's patches.
     - high
     - The database and DEF are written straight after routing, before
       extraction, which works on a copy (spec section 11).
     - full-size run: sign-off routing check against the start
   * - R6
     - Congestion scoring on GCell usage rejected every hold buffer at a
       95% SRAM-edge GCell, although the buffer only replaced one
       connection with another.
     - high
     - Score the change in demand, new segments less removed wires, and let
       the cell stand anywhere along the split net's route (spec section
       10).
     - tests/unit/congestion_delta
   * - R7
     - The area budget used barred HB cells, a low average cell area, and
       let setup spend it before any hold fix.
     - high
     - HB cells freed for the flow and the tool alike; budget on the start's
       measured area; hold and electrical share reserved first; a hold edit
       can displace the weakest setup edit (spec 8.4).
     - tests/unit/budget_displace; full-size run records area by kind
   * - R8
     - Hold at twelve SRAMs with 42 inputs at five buffers each needs 2,520
       buffers, more than 3% allows, if the stock flow leaves it.
     - high
     - The test block's flow hangs each SRAM clock pin on a clock buffer
       of its own at the pin, driven from the nearest leaf of the SRAM's own
       clock tree, estimates clock wires on M5 and must finish its stock
       hold repair.
     - runs/compute_tile_full_start.md: on the frozen start the stock hold
       repair after the tree finished from -48.9 ps with 131 buffers, and
       two hold violations at an SRAM are left for the tool (8.2 ps in
       all, against a 211.5 um2 budget)
   * - R9
     - 65% utilization of the whole core did not fit twelve SRAMs with
       10 um halos.
     - medium
     - Utilization is standard-cell area over the core less the SRAMs and
       halos; the halo is fixed at 3 um and the core derived in the tile's
       specification.
     - runs/compute_tile_full_start.md: 63.1% as defined here on the
       frozen start (target 65%), 58.5% as sign-off counts it
   * - R10
     - Fanout was not checked; a clone joins its inputs to nets at their
       limit.
     - medium
     - Fanout is a violation kind checked on every touched net (spec 8.3).
     - tests/unit/repair_clone_fanout (case tests/cases/fanout)
   * - R11
     - No antenna step after the reroute on kits with antenna rules, and
       stock diode repair would break replay.
     - medium
     - The tool places diodes as edits of its own change list (spec 7.1).
     - planned: DMA block run (ASAP7 has no antenna rules)
   * - R12
     - Hold fixes were kept at zero slack while a rerun with no edits moved
       slack by 7 ps, and the last round's reroute went unrepaired.
     - medium
     - Margins at least the no-edit shift; a last round of Vt swaps only
       (spec 8.6 and section 12).
     - runs/compute_tile_full_start.md: the no-edit rerun of the frozen
       full start moves hold by up to 0.67 ps; runs/compute_tile_small_start.md
       for the reduced tile
   * - R13
     - Round time and CI time did not close: three rounds of 15-minute
       reroutes, and CI with two flows and four tool runs in series.
     - medium
     - Two routed rounds and a Vt-only round; CI reuses one stock-flow
       result, runs one routed round on the reduced tile.
     - CI time and full-size round time recorded in runs/
   * - R14
     - Six scene sessions and the router together exceeded memory.
     - low
     - Scene sessions are closed while the master routes and extracts.
     - full-size run records peak memory

3 Cases of the second review
============================

The cases of the second review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - On a single-Vt kit, a delay cell added in the last routed round
       extracts 3 ps short of its target. The no-edit rerun shows almost no
       shift, so the margin misses the estimation error of new nets, and
       the Vt-only round has no move.
     - high
     - Margins also cover the 95th percentile of the estimated-to-extracted
       error of edited nets; on kits without Vt twins, further small routed
       rounds undo edits that extraction made worse (spec 8.6 and
       section 12).
     - planned: DMA block run
   * - S2
     - A path misses hold by 10 ps with 15 ps of setup slack and a ratio of
       2. The old first test listed it, yet an SLVT swap on one stage
       (50 to 28 ps slow, 20 to 14 ps fast) plus 16 ps of fast delay fixes
       it with 5 ps of setup left.
     - high
     - The first test subtracts what speed-ups can give, and the linear
       program has speed-up variables (spec section 9).
     - tests/unit/holdproof_speedup
   * - S3
     - Backing out an edit left the original net on an estimate (15 fF)
       instead of its extracted 20 fF, hiding a capacitance violation.
     - high
     - Every scene saves a net's parasitics before an edit and restores
       them in the inverse, checked against the SPEF (spec 7.3).
     - tests/unit/backout_parasitics
   * - S4
     - A delay cell under an SRAM pin net's wire cannot be routed; the route
       failure discarded the whole round and a rerun chose the same site.
     - high
     - Pin access checked in the site search; after a failed route only the
       edits at the markers are undone and their sites refused (spec
       sections 10 and 11).
     - tests/unit/site_pin_access, route_failure_one_edit
   * - S5
     - Displacing a clone undid it under a later delay cell that used the
       clone's net, leaving a floating input or a change list naming a
       missing net.
     - high
     - Dependencies between edits recorded; dependants undone newest first
       and proposed again; only surviving edits written (spec 7.3).
     - tests/unit/log_dependants
