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
it. A second review of the plan added five cases (S1 to S5), a third
review of the repair passes added T1 to T10, and a fourth, of the round's
time limit and of route failures, added T11 to T25. A fifth, of the
changed electrical moves and setup allowance, the corner-spacing rule of
routing and the report's estimate errors, added T26 to T38, a sixth,
of the last-resort electrical edits, T40 to T44, and a seventh, of the
electrical clone and the order of split buffers, T45 to T48. A review of
the compute tile's register and reset mend added C1 to C4, and C5 was
found after the array reset mend. Each finding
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
       of its own at the pin, driven from the nearest leaf of the register
       tree of the SRAM's clock, estimates clock wires on M5 and must
       finish its stock hold repair.
     - runs/compute_tile_full_start.md: on the first frozen start the
       stock hold repair after the tree finished from -48.9 ps with 131
       buffers, and two hold violations at an SRAM are left for the tool
       (8.2 ps in all, against a 211.5 um2 budget); on the start of the
       array reset mend 4 SRAM-input hold violators are left at the fast
       corner (-8.761 ps), which the tool clears
       (runs/compute_tile_full_start5.md)
   * - R9
     - 65% utilization of the whole core did not fit twelve SRAMs with
       10 um halos.
     - medium
     - Utilization is standard-cell area over the core less the SRAMs and
       halos; the halo is fixed at 3 um and the core derived in the tile's
       specification.
     - runs/compute_tile_full_start.md: 63.1% as defined here on the
       first frozen start (target 65%), 58.5% as sign-off counts it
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
Cases T11 to T25 come from the time limit of spec 8.1 and the route
failure rules of spec 11, read against the requirements and the rest of
the specification only, and none of them was traced in the code. Cases
T26 to T38 come from the far-module move of spec 8.2, the setup allowance
of electrical edits in spec 8.3, the corner-spacing neighbours of spec 11
and the estimate errors of section 13, read in the same way and not traced
in the code either. T39 was found from a full-size run, not by a review.
Cases T40 to T44 come from a sixth review, of the last-resort electrical
edits of spec 8.1 and 8.3, read against the requirements and sections 3
and 8 only, and T45 to T48 from a seventh, of the clone move and the order
of split buffers in spec 8.2, read in the same way.
A fix marked open is not yet in the specification. The cases are listed in the
following table.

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
   * - T11
     - Spec 11 gives ECO-0402 both to a check that cannot run (no design,
       no report, an unread report line) and to markers that could not be
       cleared, and ``eco_run`` goes on after a round that fails with
       ECO-0402. With the checker missing or its report unreadable, each
       routed round is restored and passed over, the Vt-only round runs,
       and a result without routed repairs is written. No error and no
       report entry is stated for this, so a check that cannot run ends as
       a silently lost round. Nothing changes between the rounds, so the
       second routed round meets the same fault.
     - high
     - Partly mended: ``eco_run`` now goes on only after markers that the
       retries did not clear (spec 11), and any other ECO-0402 stops it.
       Open: a code of its own for a check that cannot run, and the report
       listing each round undone with its cause and the edits lost.
     - None yet. A unit test that removes the checker's report before the
       second check would show it.
   * - T12
     - Spec 11 sends a marker that names only released neighbours to every
       edit with a pin within 5 um of it, else to the nearest edit. Edit E1
       at (100, 100) um makes neighbour A, a 200 um net, be released and
       rerouted, and A's new wire gives a marker at (280, 100) um, 3 um from
       an unrelated resize E2. E2 is undone and its site refused for the
       run, A gets its old wires back, and the next attempt releases A
       again for E1, so the marker returns and goes to another innocent
       edit. After three retries the round is lost. In a cluster of hold
       cells at an SRAM edge one marker undoes every cell within 5 um. The
       5 um has no derivation.
     - high
     - Open: send such a marker to the edits whose markers released the
       named neighbours, following the chain of releases, which the route
       already knows. Drop the 5 um window or derive it.
     - None yet. A unit test with a long released neighbour and a second
       edit near its far end would show it.
   * - T13
     - Spec 11 sends a marker either to an edit whose net it names or, by
       place, when it names only released neighbours. A marker between a
       released neighbour and a held net, which is the corner spacing case
       that spec 11 itself describes, fits neither rule after the last
       attempt. Nor does a marker on a net of an undone edit, which is
       routed with the remaining edits but belongs to no edit, and the same
       holds for the nets of edits undone by the review of section 12. Such
       a marker undoes nothing, the retry routes the same nets from the
       same wires and can give the same marker, and the round is lost after
       three retries without progress.
     - medium
     - Open: give the nets of an undone edit their checkpoint wires back
       where their pins are those of the checkpoint, attribute every other
       marker by the release chain of T12, and end the retries at once when
       a retry undoes no edit.
     - None yet. A unit test with a released neighbour that crosses a held
       net's corner would show it.
   * - T14
     - Spec 11 releases the non-dont-touch neighbours named by a scratch
       route's markers for the next attempt, but gives no count of attempts
       and no limit on the nets released. Each attempt can release the
       neighbours of nets released before, so a failing spot at an SRAM
       halo grows toward a reroute of the whole area, which moves nets that
       nobody edited. Released neighbours are not edits, so the review of
       section 12 never judges their new wires, and a detour of a long
       released net in the last routed round can leave a new slew or
       capacitance violation that only the Vt-only round can address.
     - medium
     - Open: state the number of release attempts and a limit on released
       nets, or release only neighbours named together with a changed net.
       Time released neighbours as touched nets in the next review.
     - None yet. The full-size run could record the released nets of each
       round.
   * - T15
     - Undoing an edit after routing breaks the joint judgement of spec
       8.3. In the final setup pass of the last routed round, Vt swap S
       gains 8 ps at the slow corner and takes hold endpoint P from +3 to
       -5 ps at the fast corner, charged to the hold reserve. The final hold
       pass adds delay cell H at P. H's wire fails beside an SRAM halo, H is
       undone, and S stays. P is then a hold violation made by the tool. The
       review of section 12 keeps S, because S did not worsen its own
       target, and the Vt-only round can only slow a stage at P. A hold
       edit kept only because a setup swap cleared its setup path has the
       same fault the other way.
     - high
     - Open: when an edit is undone after routing, also undo the edits
       charged to its pins (S above) and the edits whose acceptance relied
       on it, or time the remaining edits in the scenes before the next
       route attempt.
     - None yet. A unit test on tests/cases/holdcost with the hold cell's
       site made unroutable would show it.
   * - T16
     - Spec 11 undoes an edit at a marker and refuses its site, but nothing
       proposes another fix for its violation in that round. In the last
       routed round a hold delay cell beside an SRAM whose wire fails is
       undone, and the Vt-only round that follows can neither insert a cell
       nor reroute. The endpoint is left with ROUTE_FAILED, which is not a
       proof under the hold bar, although another site within
       ``site_radius_um`` might route. The first release has to fix hold in
       these congested regions next to the SRAMs.
     - high
     - Open: after the last routed round, run one further small routed
       round for violations whose edits a route undid, as ``extra_rounds``
       does on kits without twins, or propose the next site before the
       retry.
     - None yet. The full-size run could count ROUTE_FAILED endpoints of
       the last routed round.
   * - T17
     - The checkpoint is the database at the start of the round, and a
       failed route, antenna check or extraction restores it (spec 11).
       When ``eco_place_route`` fails after a successful ``eco_repair``, the
       repairs are lost too, although sections 3 and 16 say that a failing
       command leaves the database as it was before the command. The
       checkpoint also holds no SPEF. After an extraction failure at the
       second corner, the spec does not say which SPEF the restarted scenes
       read, and the first corner's new SPEF names nets that the restored
       database lacks, so the parasitic check stops the run with ECO-0201.
     - medium
     - Open: take a checkpoint before placement as well, or state the
       exception in section 3, and keep each corner's SPEF of the round's
       start with the checkpoint.
     - None yet. A unit test that fails extraction at the second corner
       would show it.
   * - T18
     - Spec 11 repeats the retry up to three times, then says "a failure
       that this does not clear" restores the checkpoint, where "this" can
       be read as the check that cannot run of the sentence before. The
       spec does not say that markers left after the third retry raise
       ECO-0402, whether sites refused during a round undone whole stay
       refused after the restore, or which round the review of section 12
       judges after an undone round, whose edits no longer exist.
     - low
     - Open: state that markers left after the third retry raise ECO-0402,
       that refused sites outlive the restore, and that the review then
       judges the last round that was kept.
     - None yet. A unit test with a marker that no retry clears would show
       it.
   * - T19
     - Undoing an edit at a marker undoes its dependants (spec 7.3), but
       spec 11 does not say whether their sites are refused, whether they
       are proposed again as after a displacement (spec 8.4), or which
       reason their violations get. A resize has no new site, so refusing
       its site either refuses the cell's own place for the run, which
       then bars a later Vt swap there that needs no wire, or refuses
       nothing. The count of three retries has no derivation against a
       reroute of tens of minutes at full size, which makes four routes and
       eight checks a round possible.
     - medium
     - Open: state what an undone resize and an undone dependant refuse,
       how their violations are reported, and derive the retry count from
       the route and check time of the full tile.
     - None yet. The full-size run could record the routes and checks of
       each round.
   * - T20
     - Spec 8.1 lets the final hold pass start a batch up to 95% of
       ``decision_seconds`` (513 s at the default) and run it to its end,
       and says this leaves a minute below the bar. The bar is met only if
       the longest batch plus the work after the last pass takes under
       87 s at 48,000 cells, and the spec bounds neither. A batch holds one
       candidate for each violating endpoint or net with no size limit, its
       bisection can take 2N-1 timing exchanges with every scene (T3), and
       a displacement proposes dependants again (spec 8.4). The shares of
       20, 50, 70, 78, 88 and 95% and the 540 s come with no measured pass
       times, and "a minute" is 600 s less 540 s, not less 513 s.
       ``decision_seconds`` has no allowed range, so 700 loads without
       error and breaks the bar.
     - medium
     - Open: bound the batch, or stop the bisection at the limit and back
       out the unsettled half. Derive the shares and the default from pass
       and batch times measured on the full tile, and refuse a value above
       the bar less the longest batch.
     - None yet. The full-size run could record the longest batch of each
       pass.
   * - T21
     - Neither spec 8.1 nor 15.1 says where the decision time of a round
       starts and stops. The Vt flavour trials (spec 8.2), the review of
       the round before (section 12), the reserve estimate (spec 8.4), the
       unfixable-hold program (section 9), site search, congestion scoring,
       legalization and the scene reload after extraction lie outside the
       six passes. If the trials and the review count and take 110 s at
       full size, the electrical pass starts with its 20% (108 s) spent,
       and the spec does not say whether such a pass runs one batch or
       none. The runtime bar is read from the tool's own report, so the
       figure judged depends on this choice.
     - medium
     - Partly mended: the unfixable-hold program and the hold pass after
       it now stop once the round has spent the whole of
       ``decision_seconds``, the endpoint in hand proved to its end (spec
       8.1). The round's preparation (the scene figures, the review, the
       insertable-cell and Vt flavour trials and the reserve) counts
       against the budget, the report gives it for each round, and the
       passes share out what it leaves, so the electrical pass no longer
       starts with its share spent (spec 8.1). Open: start the time when
       the scenes have reloaded, and let every pass run at least one batch
       where the preparation alone spends the budget.
     - Unit test decision_budget for the program's stop, the report's
       preparation, the round's bound with it, and each pass's share of
       what the preparation leaves.
   * - T22
     - The final setup pass may leave hold violations of up to
       ``setup_hold_cost_ps`` (10 ps) for the final hold pass (spec 8.3),
       which gets 7% of ``decision_seconds`` (38 s at the default), and less
       when the final setup pass overran. When time stops the final hold
       pass, the rule that no new hold violation remains after it has no
       stated means (T5 notes an undo in the code that the spec lacks). In
       the last routed round only the Vt-only round follows, so hold
       violators made by the tool's own setup edits miss the hold bar.
     - high
     - Partly mended: the final hold pass now gets 19% of
       ``decision_seconds`` (103 s at the default, spec 8.1). Open: state
       that at the end of every round, outside the time limit,
       setup edits whose charged hold pins still violate are undone, and
       charge no hold in the final setup pass when the hold share left is
       below a derived figure.
     - None yet. A unit test with ``decision_seconds`` set so that the
       final hold pass gets no batch would show it.
   * - T23
     - Spec 8.1 says that an endpoint whose worst path a scene cannot report
       has that as its reason in the report, but section 13's code table has
       no such code, and none for a violation that a pass did not reach
       before its time share ran out, or whose repair was lost with a round
       undone whole. Section 13 calls a violation without a reason a defect
       of the tool, so these cases are either defects or misreported.
     - medium
     - Open: add codes for an unreported path, for a pass stopped by the
       time limit and for a round undone whole, and list in the report
       which passes the limit stopped.
     - None yet. A unit test with an endpoint that has no reported path
       would show it.
   * - T24
     - A stop on wall-clock time makes the edits depend on machine load and
       on ``threads``. The same inputs at 6 and at 3 threads, or on a busy
       host, stop a pass after different batches and give different change
       lists and figures, so a release run from a clean checkout can miss a
       bar that an earlier run met. The rerun with no edits, which section
       15.4 takes as the noise, does not measure this spread.
     - medium
     - Open: stop passes on a count of timing exchanges derived for the full
       tile, keep the clock limit as a guard, and flag in the report when
       the guard fires.
     - None yet. Two runs of the reduced tile at different ``threads`` with
       a low ``decision_seconds`` would show it.
   * - T25
     - Spec 8.1 keeps "each pass ends after 40 batches or 900 s" beside the
       new shares. At the default no pass can reach 900 s, because the
       round stops at 513 s, and a pass that did would break the bar on its
       own. The sentence stands in the setup paragraph, so whether the 40
       batches bind the electrical and hold passes is unclear. The 12
       candidates an endpoint gets in each setup pass have no derivation.
       With two group swaps first and single swaps in order of falling
       delay next, a path with ten stages that have faster twins reaches no
       upsize in the first setup pass.
     - low
     - Open: drop the 900 s limit, state which passes the 40 batches bind,
       and derive the 12 candidates from the move order of spec 8.2 and the
       depth of the tile's worst paths.
     - None yet.
   * - T26
     - Spec 8.3 lets an electrical edit take up to
       ``electrical_setup_cost_ps`` (5 ps) from a path through it, with no
       exception for paths with slack to spare. Upsizing a slew-violating
       driver from BUFx2 to BUFx12f raises its input capacitance from 0.51
       to 2.18 fF, and the BUFx2 upstream slows by about 6 ps at SS (its
       delay rises 3.7 ps per fF at light load in the installed Liberty).
       Read as written, the upsize is rejected even where every path
       through it has +150 ps, and the slew violation is left as
       REJECTED_IN_SCENE. A path through the upstream driver's other loads
       does not pass through the edit, so its 6 ps loss is bounded only by
       the scene's worst slack.
     - medium
     - Mended in part: spec 8.3 now says that a path that stays at zero or
       above is not limited, and the allowance applies only below zero
       (the code already did this). Paths through the upstream driver's
       other loads are still bounded only by the batch rule.
     - planned: unit test with an upsize whose upstream side path and a
       positive path through it each lose 6 ps
   * - T27
     - An electrical batch holds candidates on different nets, and nothing
       keeps two of them off one path. Spec 8.1 step 3 judges each
       candidate on its own pins from one timing of the whole batch. Path P
       ends at -20 ps (scene worst -40 ps) and runs through slew-violating
       nets A and B. Alone, the fix on A and the fix on B each cost P 4 ps.
       Together P loses 8 ps, both candidates read 8 ps at their pins, and
       both are rejected although each alone is allowed. If the fix on A
       instead gains 6 ps and the fix on B costs 9 ps, both read 3 ps and
       are kept. When A is then backed out for a new capacitance violation
       on its input net, B keeps a 9 ps cost that was never judged.
     - medium
     - Open: admit at most one electrical candidate per violating setup
       path in a batch, or settle the setup cost by the bisection of step
       4, and judge the kept candidates again after a back-out (T2).
     - planned: unit test with two slew fixes in series on one path
   * - T28
     - The allowance is per path and per edit, with no sum. A fix on a net
       whose fan-out reaches 100 violating endpoints may cost each of them
       5 ps, which is 500 ps of slow-corner TNS in one edit, and three such
       fixes in series cost one path 15 ps while each stays within its own
       allowance. Spec 8.1 step 1 reads setup figures for setup batches
       only, so no rule looks at TNS in an electrical batch. What the final
       electrical pass of the last routed round spends must be won back by
       the final setup pass, which has 8% of ``decision_seconds`` (43 s at
       the default), or by the Vt-only round, and otherwise counts against
       the 70% cut of the setup bar.
     - medium
     - Open: read the setup figures in electrical batches too, cap the TNS
       that electrical edits spend in a round at a stated share of the
       start's TNS, and hold each path to ``electrical_setup_cost_ps`` over
       the whole round.
     - planned: unit test with one slew net in the fan-in of many
       violating endpoints. The full-size run could record the TNS spent
       by electrical edits.
   * - T29
     - The allowance stops a path at the scene's worst slack at the start
       of the round, on estimates and with no setup margin (spec 8.6 gives
       margins for hold and slew only, as in T6). In the last routed round
       a fix on a critical net takes a path from -48 to -50 ps, the start's
       worst slack. Its new buffer net extracts 2 ps slow, the worst slack
       ends at -52 ps and misses the setup bar, and the Vt-only round may
       not find the 2 ps. In round 2 the bound is the worst slack after
       round 1's extraction, which can already lie below the start of the
       run (-51 against -50 ps), so the rule lets paths sink to a figure
       that misses the bar.
     - high
     - Open: bound every setup loss by the higher of the round's and the
       run's starting worst slack, raised by a setup margin taken from the
       estimate error of section 13.
     - planned: unit test with an electrical fix on the worst path. The
       full-size run records the worst slack of each round.
   * - T30
     - Spec 8.3 gives electrical edits a setup allowance and no hold rule,
       and the final hold pass is bound to clear only what setup edits
       charged. In the Vt-only round a slew violation found on the final
       extraction is fixed by swapping its driver to the SLVT twin, and a
       hold endpoint behind it goes from +2 to -3 ps at FF. Setup edits in
       that round may spend no hold, but nothing binds this swap, and the
       hold pass there can only slow a stage by a twin. That fails when the
       stages are already at their slowest flavour, or when slowing the
       driver brings the slew violation back. The far-module move of spec
       8.2 can do the same in a routed round, because a buffer half-way
       along a long wire can make the far loads arrive earlier.
     - medium
     - Open: hold electrical edits to the hold rule of setup edits, with no
       hold spending in the Vt-only round.
     - planned: unit test with a slew fix by Vt swap on a path with +2 ps
       of hold
   * - T31
     - Spec 7.1 creates a new cell in the module of its first load pin and
       refuses an edit that would need an output port. A net of u_array
       fans out to the array rows. The split's moved loads lie in
       u_array/g_row[6].u_mac, and the farthest load, with 30 far loads of
       its module, lies in u_array/g_row[7].u_mac. No load sits in u_array,
       so listing the loads from the enclosing module first cannot help,
       and a cell in either row module would need an output port to reach
       the other. The new option of spec 8.2 is therefore refused, or split
       back into buffers of one module each, on any net whose loads lie in
       sibling modules, which is the usual shape of a net that fans out
       across the rows, and the specification says neither.
     - medium
     - Open: create the new cell in the lowest module that holds every
       moved load, with input ports down to each load, and state it in
       spec 7.1.
     - planned: unit test on a net whose far loads lie in two sibling
       modules
   * - T32
     - Spec 8.2 does not define a far load (beyond the buffer, beyond twice
       ``site_radius_um`` from the driver, or beyond the moved loads'
       centre), nor whether the farthest load's module includes its
       submodules. Where the farthest load is a block output port, its
       module is the top, and a block port may not be a load of a new cell.
       The three largest buffers are BUFx24, BUFx16f and BUFx12f by area,
       but by drive the third is BUFx12 or BUFx12f, with the same maximum
       capacitance of 368.64 fF. The option also ignores the fanout limit.
       With a limit of 32 and 48 far loads in the farthest module, each of
       its three candidates gives the new net a fanout violation and is
       rejected, at the cost of an electrical batch each.
     - low
     - Open: define far loads and the module, take the farthest load that
       may be moved, rank the configured buffers by area, and cap the moved
       loads at the fanout limit.
     - planned
   * - T33
     - Spec 11 holds a neighbour named by a corner-spacing marker as FIXED
       ordinary wiring, in a paragraph on non-dont-touch neighbours, and
       never releases a dont-touch net. A hold delay cell upstream of an
       SRAM pin net's driver routes its output beside a clock net, and the
       check gives a corner-spacing marker between the two (M2 and M3 carry
       a 0.02 um convex-corner rule in the installed ASAP7 technology LEF).
       If the hold does not cover dont-touch nets, the clock net stays
       special wiring, whose corners the router does not respect, so every
       attempt gives the same marker and the cell is undone with
       ROUTE_FAILED and its site refused. Clock nets and SRAM pin nets are
       the dont-touch nets beside the SRAM-edge hold fixes that the first
       release must make.
     - high
     - Mended in the specification: spec 11 now names dont-touch nets
       among the neighbours held as FIXED ordinary wiring, with their
       non-default rule, never spliced, and ECO-0403 still compares them in
       the master (the code already held every net that such a marker
       names).
     - planned: unit test with a new net whose route makes a
       corner-spacing marker with a clock wire
   * - T34
     - Holding the neighbour can leave the changed net no clean route where
       releasing it found one. The site search refuses only sites under
       dont-touch wires (section 10), so a delay cell can be placed with its
       output pin under the end of the M2 wire of neighbour H, an ordinary
       signal net. The pin's only access via lies within 0.02 um of H's
       convex corner, and the check gives a corner-spacing marker. In the
       next attempt H is FIXED, the router cannot move it, and no other
       access exists, so the marker stays through the last attempt and the
       cell is undone with ROUTE_FAILED. Releasing H would have moved its
       wire end by one track. The stated reason, that a release only moves
       the conflict to H's own held neighbours, does not hold where H has
       free tracks.
     - medium
     - Open: release the neighbour when the marker lies at an access point
       of a changed pin or comes back with the neighbour FIXED, and refuse
       sites whose pin access lies within the corner rule of a held wire.
     - planned: unit test with a cell placed under a held wire end
   * - T35
     - Spec 11 gives no precedence when one neighbour is named by a
       corner-spacing marker and by another marker of the same check, for
       example a corner marker at the changed net's via and a parallel-run
       marker 0.3 um along it. The first rule releases it and the new one
       holds it. Nor does it say which wires a held neighbour keeps when an
       earlier attempt released it. With that attempt's wires it keeps
       wires that no check has passed, and with its wires from before the
       route it brings back the marker that released it. The attempts of a
       window are not defined (the only other window is the 5 um margin of
       marker attribution), so the attempts before a route failure, and
       whether held neighbours stay held in the retry after an undo, cannot
       be tested.
     - low
     - Open: let the corner-spacing hold win, hold a neighbour with the
       wires of its last checked state, state the number of attempts in a
       window, and carry the held nets into the retries.
     - planned
   * - T36
     - Section 13 gives the error at the loads of every edited net, while
       spec 8.6 takes the hold margin from the 95th percentile of the delay
       error of edited nets. In round 1, ten hold delay cells with one load
       each extract 3 ps short of their estimated hold slack, and two
       buffers of the far-module move take 95 loads each, whose kept trunks
       extract within 0.5 ps. Counted by load, the 200 values have their
       95th percentile (rank 190) at 0.5 ps. With ``rerun_hold_ps`` below
       1 ps, round 2 repairs hold to a margin under 1 ps, and its delay
       cells, which err as round 1's did, end about 2 ps below zero. Counted
       by net, the 12 values give 3 ps. The figure that feeds the margin is
       not named, and moves with many loads hide the error of the moves on
       which hold depends.
     - high
     - Open: take the hold margin from hold edits only, one value for each
       edit at its worst load, and report that figure beside the pooled
       one.
     - planned: unit test on the margin with the sample above
   * - T37
     - Neither spec 8.6 nor section 13 gives the sign of the error, the
       scenes it is taken in or the percentile method. Of 100 loads, 90
       extract 2 ps better than estimated and 10 extract 3 ps worse. Taken
       as extracted less estimated slack, the 95th percentile is +2 ps, the
       margin is 2 ps and the 10 loads end at -1 ps. Taken as estimated
       less extracted, or as a magnitude, it is 3 ps. For the six loads of
       a small extra round on a kit without twins (0.2, 0.3, 0.5, 0.6, 0.8
       and 4.0 ps), the nearest rank gives 4.0 ps and linear interpolation
       3.2 ps. A round with no edited net gives no sample, and with
       ``rerun_hold_ps`` at none the margin then has no source, which spec
       8.6 does not treat as a failure.
     - medium
     - Open: take the error as estimated less extracted hold slack (slew
       the other way round) in every fast scene, use the nearest rank, and
       keep the 2 ps floor when a round gives fewer than 20 values.
     - planned: unit test on the margin with these samples
   * - T38
     - Neither section says when the estimate is read. If it is the figure
       at which an edit was accepted, later edits of the round enter the
       error. A delay cell of the first hold pass is accepted at +3 ps of
       hold at its load L. The final setup pass charges 8 ps of hold at L,
       as ``setup_hold_cost_ps`` allows, and the final hold pass brings L
       back to +1 ps. An exact estimate then shows 2 ps of error, which
       raises the 95th percentile and with it the next round's margin, so
       every hold fix of that round costs more area and setup. Legalization
       also moves new cells after their acceptance.
     - medium
     - Open: read the estimated figures of every load once, after
       legalization and just before the route, in the scenes that are read
       after extraction.
     - planned
   * - T39
     - Spec 8.6 repairs hold and slew to margins, but the scenes listed
       only objects with negative slack, so the margins applied to
       violations only. The frozen full start has its worst fast-corner
       hold slack at +0.401 ps on an SRAM write-data pin, below the 2 ps
       margin of round 1, and release 1.1 made no hold edit, although
       extraction can move such a pin below zero.
     - high
     - Fixed in spec 5.3 and 8.6: ``violations`` takes a threshold and
       lists every object that meets its limit by less than it (commit
       ea63d18). Capacitance still gets no margin.
     - unit test scene_threshold (capacitance a listed miss); full-size
       run at commit ea63d18, six hold edits next to the SRAMs
   * - T40
     - A last-resort split takes path P in func SS from -20 to -45 ps in a
       round that started at -30 ps, above the run start's -50 ps. The
       first bullet of spec 8.3 then compares every later setup and hold
       batch with the round start's -30 ps, so a Vt swap that brings P to
       -38 ps is refused, every later batch fails the whole-batch rule and
       is halved to nothing, and the final hold pass keeps none of its
       edits.
     - high
     - Fixed in spec 8.3: once last-resort edits have lowered a scene's
       worst slack, later batches are held to the worst slack that they
       left.
     - unit test repair_last_resort; full-size run
   * - T41
     - The last-resort floor was the run start's worst slack itself. Sixty
       paths taken to between -50.0 and -45 ps on estimated new nets read
       -52 ps after the last extraction, and no later round repairs it, so
       the setup bar's worst slack is missed.
     - high
     - Fixed in spec 8.3 and 8.6: the floor is raised by the 95th
       percentile of the previous round's setup estimate error (at least
       2 ps) and by ``scene_tolerance_ps``. The next round does not review
       the setup paths that last-resort edits lowered.
     - unit test repair_last_resort; full-size run
   * - T42
     - The last-resort budget of 5% of the start's total negative slack was
       given afresh in every round, so a kit with three extra rounds could
       spend 25%. On a block at a 71% cut after the last setup pass, 5%
       takes it to 66%.
     - medium
     - Fixed in spec 8.3: the budget is spent over the whole run, and
       last-resort edits never take a slow scene below a 75% cut of its
       start's total.
     - unit test repair_last_resort
   * - T43
     - Typical and fast scenes were not limited. A split that costs 28 ps
       at TT on 25 paths with +20 to +28 ps of slack adds about 20 setup
       violators at TT, against the no-edit rerun's count plus noise of
       the other-violations bar.
     - medium
     - Fixed in spec 8.3: in a typical or fast scene a last-resort batch
       adds no setup violator and loses no total negative slack.
     - unit test repair_last_resort
   * - T44
     - A last-resort upsize speeds up its driver at FF and takes 15 hold
       endpoints from +2 ps to -1 ps. The final hold pass needs 15 delay
       cells that the hold reserve did not plan for, and the setup edits
       that they displace are not counted against the last-resort budget.
       The same holds for ordinary electrical upsizes.
     - low
     - Open: hold last-resort edits to the hold limit of setup edits and
       charge them to the hold reserve. Last-resort moves are only the
       moves that the setup rule refused, which are mostly buffers.
     - planned
   * - T45
     - With the limit of 6 candidates a net, a driver with two upsizes and
       a clone reaches only BUFx2 and BUFx3 splits, and the slower
       flavours and the module move come after position 15, so a net whose
       far module of 8 loads (11.7 fF) fits BUFx3 while its far half (49
       fF) fits no buffer is never given the one move that meets its
       limit, in any round.
     - high
     - Fixed in spec 8.1 and 8.2: slower flavours are not tried for a
       split, and a later round puts the moves that failed in the round
       before after the others. The module move still comes after every
       size.
     - unit test repair_electrical_order; full-size run at commit bc26027.
       The driver's faster Vt twins come before the clone and also count
       against the limit.
   * - T46
     - A clone of a flip-flop joins the clock net, and a clone of a buffer
       fed from an SRAM output joins a macro-pin net, both dont-touch.
     - high
     - The clone is proposed only where none of the driver's nets is
       dont-touch, which spec 8.2 now states.
     - unit test repair_electrical_order
   * - T47
     - A clone placed among loads 110 um away hangs a 110 um stub on the
       net before it, which no driver keeps within the slew limit, and a
       40 um stub adds 24 ps to a side path of that net, which the
       electrical allowance did not watch.
     - medium
     - Fixed in spec 8.2 and 8.3: the clone is placed half-way to far
       loads, and its setup cost is judged on the paths through the
       drivers of its input nets too. A stub that still violates is
       refused by the rule on new violations.
     - unit test repair_electrical_order
   * - T48
     - A clone that takes one near load of 1.1 fF leaves the far-load slew
       at 94 ps, and spec 8.3 did not ask an electrical edit to improve
       its target.
     - medium
     - The acceptance rule already required it; spec 8.3 now states that
       an edit improves its own target in every scene where it violates.
       A driver with no load in its module gets no clone.
     - unit test repair_electrical_order (goal rule on given figures); a
       round on a case with such a clone is not run

5 Cases of the review of the tile's register and reset mend
============================================================

The register and reset mend of the compute tile (tile specification,
sections 3, 4, 6 and 7) was reviewed by working cases through its RTL at
the specification's clock ratios and reset timing. The starts,
STATUS.busy, the held settings, the run flags across each reset, the held
bus request and the FIFOs gave no shown fault. C4, STATUS.done across a
short array reset, was found after the review, and C3 was fixed with it.
C5, a change of div_mode early in an array reset, was found after that
fix.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - rst_array_n falls inside the setup window of the clk_cfg edge that
       samples a write. cfg_ready falls at once, and the tile's capture
       flop and the master's own flop can resolve it differently: a LEN
       write that the master counts as taken is lost, or a start that the
       master saw refused clears done before the array reset drops it.
     - medium
     - None yet. An asynchronously falling cfg_ready is sampled by two
       flops, one on each side of the port, so they can disagree in that
       window whatever the tile does. A cfg_ready that falls on clk_cfg
       from synchronized terms would let writes be taken for up to two
       cycles into the reset, which the specification does not allow.
     - open (README, known issue 33)
   * - C2
     - While the divider is stopped by an array reset, and until the fifth
       clk_array edge after the release, array_phase reads 1 and clk_div
       has no rising edge.
     - low
     - Tile specification section 3 now states it. array_busy is 0
       throughout. Since the fix of C3 the divider and the phase flop have
       no asynchronous reset, so that the reset cannot cut a high phase of
       clk_div short.
     - the testbench's phase check, which starts at the first rising
       clk_div edge after each array reset
   * - C3
     - rst_array_n clears bus_ce, sram_we, issuing, word_base and step
       asynchronously at the SRAM pins, so a bus write in flight can meet
       the SRAM with its enables, address bits and data changing inside the
       setup window, each at its own time: a torn word, or a write to an
       address that the bus never addressed.
     - medium
     - Fixed in tile specification sections 3, 6 and 7: the registers
       that drive the SRAM pins have no asynchronous reset and are cleared
       at clk_core edges through two flops of no reset, the rest of the
       controller leaves reset after them, and no request is popped until
       they are. The divider that gives the SRAMs' clock in the div mode
       stops low at a clk_array edge, so the reset cannot cut its high
       phase short.
     - the reset-domain crossing check, which checks every SRAM input,
       the clock among them, against every reset, its own domain's too,
       and fails on the RTL before the fix
   * - C4
     - One run has ended since the last array reset, so run_ended is 1. A
       start is taken, and rst_array_n is then held for about 1.5 clk_cfg
       periods, so that the reset and the two clk_core edges of its release
       span a single clk_cfg edge. ready_sync is low for that one cycle, in
       which ended_sync also changes, so end_seen takes the reset's
       clearing of run_ended for the end of the run, and STATUS reads busy
       0 done 1 once cfg_ready is high again. A start still on its way to
       the array as the reset asserts gives the same.
     - high
     - Fixed in tile specification section 7: a run's end is taken only
       with ready_sync high at both edges of its report.
     - the testbench's reset_done test, which fails on the RTL before the
       fix
   * - C5
     - A bus write's enables stand at an SRAM's pins as rst_array_n
       asserts, and div_mode changes while clk_array runs, within the
       first clk_array periods of the reset. The clock mux is an AND-OR
       gate and switches clk_core at once: a change a few ps before the
       clk_array edge that would do the write, with clk_div still high,
       clocks the write with a pulse of those few ps, and the SRAM port
       registers with it. In the div mode the port is not cleared before
       the release, so a run's read enables, and those of a write set up
       before the reset, can stand at the pins through the whole reset.
     - high
     - Fixed in tile specification sections 3 and 6: div_mode changes
       only while rst_array_n is low and clk_array is stopped low after
       its fourth rising edge in that reset, by which the divider has
       stopped low, so both clock inputs of the mux are low while the
       select changes, in either mode and direction.
     - worked through the RTL for both modes and both directions
       (tile specification, section 6); the testbench stops clk_array
       for its own changes of div_mode and checks each change against
       the rule, which fails on its stimulus before the fix. No
       simulation changes div_mode mid-traffic.
