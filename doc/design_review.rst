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
it. A second review of the plan added five cases (S1 to S5), and a third
review of the repair passes added T1 to T10. Each finding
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

4 Cases of the third review
===========================

The third review read the repair passes and their evaluation against the
requirements, and checked each case against the tool's code where it could.
A fix marked open is not yet in the specification. The cases are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A setup batch of two Vt swaps gains 6 ps on its own endpoints while
       the larger input capacitance slows 40 side endpoints by 1 ps each.
       Spec 8.1 and 8.3 give only the worst-slack rule, so a tester expects
       the batch kept, yet the code backs it out because slow-scene TNS
       falls (``batch_ok`` in eco/repair.tcl, confirmed). The TNS rule is
       checked per batch only, so no candidate is judged on TNS.
     - medium
     - Open: state the TNS rule of setup batches in spec 8.3, and say that
       the ``wns`` of ``setup_slack`` is the worst slack even when positive
       (the code derives it from ``setup_count``).
     - planned: unit test with the case above
   * - T2
     - Candidates are judged on one timing of the whole batch, then the
       rejected ones are backed out and the kept ones are not judged again
       (``evaluate`` in eco/repair.tcl, confirmed). The batch claims keep
       two candidates off one instance or net (``inst_claims``, confirmed),
       so only an indirect effect remains. A kept resize whose input slew
       came from a rejected upstream upsize keeps an output slew that was
       never timed. Only the batch setup rule is checked after the back-out,
       so in the final electrical pass this can miss the zero-slew bar.
     - low
     - Open: read the kept candidates' pins and nets again after a back-out
       and judge them again.
     - planned: unit test with two candidates in series on one path
   * - T3
     - The bisection of spec 8.1 step 4 gives no bound on its cost. A
       batch of N candidates that each fail alone needs 2N-1 timing
       exchanges with every scene, and the setup pass has no stated batch
       size, target or stop rule. Spec 14 and 15.1 state the runtime bar as
       "minutes", so no run can fail the 10-minute bar for one round's
       decisions at full size.
     - medium
     - Open: state the batch size, the setup pass's endpoint order and stop
       rule, and the runtime bar as 10 minutes of decisions a round.
     - full-size run records decision time per pass (``record_cost``)
   * - T4
     - A scene that refuses a step of an ``edits`` request stops the round
       with ECO-0502 (spec 5.2), while section 3 says a failing command
       leaves the database as it was. The spec does not say that the master
       undoes the round's edits or restarts the scenes, so a refused step
       could leave the master edited after an error. Not traced in the code.
     - medium
     - Open: state in spec 5.2 that the master restores the round's
       checkpoint and restarts every scene session.
     - planned: unit test with a scene that refuses the second step
   * - T5
     - A setup edit may leave a hold violation for the final hold pass
       (spec 8.3), but the spec does not say what happens when that pass
       cannot fix it, nor what the "hold reserve" is (spec 8.4 reserves
       area only). The code undoes the setup edit whose charged hold pins
       still violate (``clear_charged_hold`` in eco/repair.tcl, confirmed),
       so the fault is in the text, and a tester cannot predict the undo.
     - low
     - Open: state the undo in spec 8.3 and define the reserve.
     - tests/unit/repair_setup_hold_cost covers the charge; the undo is
       planned
   * - T6
     - A hold edit is kept when the setup paths through it end non-negative
       on estimates (spec 8.3), with no setup margin although hold and slew
       have one (spec 8.6). A path left at +0.5 ps that extracts 2 ps worse
       becomes a new setup violator and counts against the other-violations
       bar. Not checked in the code.
     - medium
     - Open: apply the hold margin's estimation error to the setup limit of
       hold edits.
     - full-size run: setup violators against the no-edit rerun
   * - T7
     - The review after extraction (section 12) judges an edit on its first
       target only (``review_previous`` in eco/repair.tcl, confirmed). A
       delay cell at a fan-in pin shared by three endpoints that helps the
       first and extracts worse at the second is kept. An undone edit is
       recorded under the move ``extracted``, not its own, so the same edit
       can be proposed again in the next extra round. The refusal path was
       not traced through ``hold_candidates``.
     - medium
     - Open: judge every target of the edit, and refuse the undone move for
       its targets.
     - tests/unit/review_previous covers one target only
   * - T8
     - The route check counts a marker only when it names a routed net
       (section 11), and the route reports other markers without failing
       (``other_markers`` in eco/route.tcl, confirmed). An upsized cell
       whose new obstruction or pin lies under a held, not dont-touch,
       wire gives a short between that wire and the cell that fails no
       check, while the site search refuses only dont-touch wires
       (section 10). The no-new-DRC bar then rests on sign-off alone.
     - high
     - Open: count markers that name a changed instance, and refuse sites
       under any held wire on the pin layers.
     - planned: unit test with a resize under a held M2 wire; sign-off
       routing check against the no-edit rerun
   * - T9
     - The check session cuts rails 0.5 um from routed wires, which spec 11
       calls several times the longest rule distance. On IHP SG13G2 the
       installed technology LEF gives 1.64 um spacing on TopMetal1 and
       2.0 um on TopMetal2, so a routed wire there sees a cut rail end
       inside the rule distance. Only the tile sizes are set per kit; the
       margin is fixed (``check_margin`` in eco/route.tcl, confirmed).
     - medium
     - Open: derive the margin from the kit's largest spacing rule of the
       routed layers.
     - planned: DMA block run
   * - T10
     - Spec 8.1 step 1 reads setup figures of the slow scenes only, while
       step 4 and the first rule of 8.3 judge every scene. A hold batch that
       moves a fast scene's setup from +0.5 to -1 ps has no baseline in the
       spec's own steps. The code reads every scene against the round start
       (``batch_ok`` and ``setup_slacks`` in eco/repair.tcl, confirmed), so
       the fault is in the text only.
     - low
     - Open: say in spec 8.1 step 1 that every scene's setup figures are
       read.
     - planned: unit test with a fast-scene setup loss
