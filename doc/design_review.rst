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
time limit and of route failures, added T11 to T25. Each finding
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
Cases T11 to T25 come from the time limit of spec 8.1 and the route
failure rules of spec 11, read against the requirements and the rest of
the specification only, and none of them was traced in the code. A fix
marked open is not yet in the specification. The cases are listed in the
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
     - Open: list what the decision time includes and excludes, start it
       when the scenes have reloaded, and let every pass run at least one
       batch.
     - None yet. The report's round times could be split by step.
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
