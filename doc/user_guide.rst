.. ===========================================================================
.. user_guide.rst      dingwall-eco guide for block owners
.. ===========================================================================

=========================
dingwall-eco user guide
=========================

1 Function
==========

dingwall-eco repairs a block after detailed routing and extraction. It runs
inside the openroad shell, reads the routed database of the block with its
module hierarchy, and takes the block to zero maximum slew, capacitance and
fanout violations and to clean hold in every mode and corner. It then
recovers setup slack within a cell-area budget. Hold endpoints that cannot
be fixed are listed with a proof.

Every edit is chosen by the tool. OpenROAD's timer, database, legalizer,
router and extractor do the work that the edits need. A scene is one mode
timed at one corner, and each scene is timed in an openroad process of its
own, so a block with two modes and three corners runs six scene sessions
beside the session in which the tool is loaded.

A run writes the following results.

=========================== =================================================================
File                        Contents
=========================== =================================================================
``changes.tcl``             change list, which replays on a fresh copy of the routed database
``eco.odb``                 edited and routed database
``eco.def``                 the same design as DEF
``eco.v``                   hierarchical netlist of the edited design
``report.txt``              figures before and after, and a reason for every violation left
``report.json``             the same report for scripts
=========================== =================================================================

2 Preparing the inputs
======================

2.1 Routed database
-------------------

The database must be the block's routed ``.odb`` with its module hierarchy,
as the flow writes it after detailed routing (``6_final.odb`` in ORFS, run
with ``SYNTH_HIERARCHICAL = 1`` and ``OPENROAD_HIERARCHICAL = 1``). The top
block's name is the design name of the configuration.

OpenROAD's clock tree builder and repair steps can leave loads whose module
nets no longer reach the driver of their flat net. The flat net still joins
them, but a hierarchical timer drops their paths without an error. The
database must therefore be repaired before the tool reads it. The repair
and the writing of the netlist and the SPEF files are done by
``scripts/start.tcl``, which is given three environment variables.

============= ====================================================================
Variable      Meaning
============= ====================================================================
START_DB      routed database, rewritten in place when a load is repaired
START_DIR     folder for ``start.v`` and the SPEF files
RCX_RULES     extraction rules of the kit
============= ====================================================================

A copy of the flow's database is repaired, never the original. The
script does not make ``START_DIR``, so the folder must exist::

    mkdir -p start
    cp results/asap7/my_block/base/6_final.odb start/start.odb
    START_DB=start/start.odb START_DIR=start \
        RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
        openroad -no_init -no_splash -exit /path/to/dingwall-eco/scripts/start.tcl

The script prints how many clock nets it joined and how many loads it
moved, and stops if a clock load is still cut. A data load that would need
a module output port cannot be repaired (section 8.3) and stops the tool's
load with ECO-0206.

The compute tile's start is built from the checkout. The reduced tile is
built with the command below, which runs the stock flow and then
``scripts/start.sh``, and writes ``start.odb``, ``start.v``, ``SS.spef``,
``TT.spef``, ``FF.spef`` and the flow's ``flow.sdc`` to
``build/compute_tile/small/start/``. The flow takes a while even at
reduced size, so it should be started first::

    NUM_CORES=3 make VARIANT=small flow start

Its configuration is ``designs/compute_tile/eco_small.tcl``, whose paths
point into that folder. The folder is deleted and written again whenever
the flow's database or the start script changes, so a start that is to
be kept for a replay is copied elsewhere first.

2.2 Netlist and parasitics
--------------------------

The netlist is the hierarchical Verilog written from the repaired database
(``write_verilog``). It must match the database cell for cell and pin for
pin, so it is written again after every change to the database.

One SPEF is needed for each corner, extracted from the repaired database
with the rules that the corner's ``-rcx_rules`` names. ``scripts/start.tcl``
extracts once and writes the result as ``SS.spef``, ``TT.spef`` and
``FF.spef``, which fits a kit with one rule set for every corner, such as
ASAP7. A kit with rules for each corner needs each corner extracted with
its own rules. The SPEF files must not be compressed, because the tool
reads single records back from them during a run.

2.3 Liberty and constraints
---------------------------

Each corner takes a list of Liberty files that covers every master in the
database, the macros included, and every Vt flavour that the tool may use.
The session in which the tool is loaded reads the slow corner's list to
learn cell functions. Each scene reads its own corner's list. The files
should be those that the flow read. Where the kit holds two versions of
one library, the flow's platform settings name the one in use (on ASAP7
the ``_211120`` files, not ``SIMPLE_RVT_FF_nldm_250407``).

Each mode takes one SDC file. The clocks must be propagated as the routed
tree requires (``set_propagated_clock``). A mode can pass variables to its
SDC (section 3.2), which are set as Tcl globals and as environment
variables before the file is read, so one SDC can serve several modes.

The compute tile's modes both read ``designs/compute_tile/constraints/tile.sdc``.
It sets propagated clocks only when ``clock_tree_built`` is 1, so every
mode passes that variable with ``TILE_MODE``. The ``flow.sdc`` that the
start script copies from the flow holds the func mode alone and is not
read by the tool.

2.4 Checks at load
------------------

``eco_load`` checks the inputs before anything is edited. The checks are
listed in the following table.

================================================================ ==========
Check                                                            Error
================================================================ ==========
every configuration command, option and file is valid            ECO-0101
every corner has a role, Liberty and SPEF, every mode an SDC     ECO-0103
one corner has the slow role and one the fast role               ECO-0103
every corner has ``-rcx_rules`` unless no round is routed        ECO-0103
the database's top block is the configured design                ECO-0102
the netlist matches the database, module by module               ECO-0102
every load reaches its driver through the module nets            ECO-0206
every dont-touch pattern matches a net or an instance            ECO-0101
every scene session starts and reads its inputs                  ECO-0501
every SPEF net exists in the design                              ECO-0201
every net's loaded capacitance matches its SPEF total            ECO-0201
================================================================ ==========

The checks run in the order of the table, and every check before the
scene sessions takes seconds. The masters of ``cells -buffer`` and
``cells -delay`` are not checked at load (section 8.3).

The parasitic check compares, in every scene, the capacitance that the
timer holds for each signal net with the total of the net's ``*D_NET``
record, coupling counted once as grounded. A net that is short by more than
``parasitic_tol_ff`` plus ``parasitic_tol_pct`` percent of its total, a net
with loads and no parasitics, and a SPEF net that matches no net of the
design all stop the load. Note that OpenROAD's ``read_spef`` gives nets
that cross a module boundary no parasitics in a hierarchical database. The
scenes therefore give each such net a reduced model built from its own
SPEF record before the check runs, and the check then passes.

3 Configuration file
====================

3.1 Syntax
----------

The configuration is a Tcl file that holds only the commands of section
3.2. It is evaluated one command at a time in a safe interpreter, so
``set``, variables, loops and ``source`` are not available, and an error
names the file and line. Relative paths count from the folder of the
configuration file. ``$NAME`` or ``${NAME}`` in a path is replaced by the
environment variable NAME. Such a path must be written in braces, so that
Tcl itself does not try to substitute it::

    -rcx_rules {$FLOW_HOME/platforms/asap7/rcx_patterns.rules}

3.2 Commands
------------

The commands are listed in the following table. ``design``, ``database``
and ``netlist`` are given once, and the others as often as needed.

=================================================== ==============================================================
Command                                             Meaning
=================================================== ==============================================================
``design NAME``                                     top module name, which must be the database's top block
``database FILE``                                   routed ``.odb`` (section 2.1)
``netlist FILE``                                    hierarchical Verilog of that database
``corner NAME``                                     one corner, with the four options below
``-role slow|typical|fast``                         the corner's role
``-liberty {FILES}``                                its Liberty files
``-spef FILE``                                      its SPEF
``-rcx_rules FILE``                                 its extraction rules (needed unless no round is routed)
``mode NAME -sdc FILE``                             one mode and its SDC
``-vars {NAME VALUE ...}``                          variables set before the mode's SDC is read (optional)
``cells -buffer {MASTERS}``                         buffers that the tool may insert
``cells -delay {MASTERS}``                          delay cells that hold repair may insert
``cells -dont_use {PATTERNS}``                      masters that are never chosen
``cells -dont_use_file FILE``                       the same, one pattern a line, ``#`` for comments
``dont_touch -nets {PATTERNS}``                     nets whose connections and wires stay as they are
``dont_touch -instances {PATTERNS}``                instances that are never changed
``option NAME VALUE``                               one setting of section 3.3
=================================================== ==============================================================

At least one corner must have the slow role and one the fast role, and
every mode is timed at every corner. Scene names are ``MODE:CORNER``
(``func:SS``). The ``-rcx_rules`` option is needed for any routed round,
because the tool extracts every corner after each route. Without it
``eco_load`` stops with ECO-0103, unless ``routed_rounds`` and
``extra_rounds`` are both 0.

At least one buffer or delay cell must be listed and must not be barred
by a dont-use pattern. Without one, the first ``eco_repair`` stops with
the uncoded error "repair: the configuration allows no buffer or delay
cell". A listed master that is not in the database stops the first
``eco_repair`` with ECO-0302. The choice of the last round also rests on
these lists. When a listed
master has a Vt twin (a master of the same footprint and pin shapes), the
kit is taken to have Vt twins and the last round swaps only twins.

Patterns are glob patterns matched against full hierarchical names, and
``*`` also matches the divider (``*u_clk/u_mux``). A pattern that matches
nothing stops the load with ECO-0101, because it is almost always a typing
error. Clock nets, nets on macro pins, clock tree cells and macros are
dont-touch without being named. A driver or load of a dont-touch net can
still change to a Vt twin.

3.3 Options
-----------

The options are listed in the following table with their defaults.
Numbers must not be negative, and counts are whole numbers.

======================== ========== ==================================================================
Option                   Default    Meaning
======================== ========== ==================================================================
area_budget_pct          3.0        cell area growth allowed, in percent of the start's standard-cell area
hold_margin_ps           auto       hold repair target above zero slack, in ps
slew_margin_pct          auto       slew and capacitance target below the limit, in percent
rerun_hold_ps            none       hold slack shift of a rerun with no edits, in ps, taken into ``auto``
rerun_slew_pct           none       slew shift of a rerun with no edits, in percent, taken into ``auto``
setup_hold_cost_ps       10         hold violation that a setup edit may create and charge to the hold repair
electrical_setup_cost_ps 5          setup slack below zero that a slew, capacitance or fanout fix may cost a path
site_radius_um           10         search radius for a legal site around the pin
congestion_limit         0.90       GCell usage above which added routing demand is refused, in (0, 1]
macro_near_um            10         distance from a macro within which hold edits are reported (section 5.1)
routed_rounds            2          routed rounds before the last round
extra_rounds             3          further small routed rounds, used only on a kit without Vt twins
parasitic_tol_ff         0.01       absolute tolerance of the parasitic check, in fF
parasitic_tol_pct        0.1        relative tolerance of the parasitic check, in percent
scene_tolerance_ps       1.0        largest drift between the run's figures and a fresh timing of the result
max_unfixable            10         hold endpoints that may be listed as unfixable
threads                  6          scene sessions that load their inputs at once
route_threads            15         router threads
decision_seconds         540        decision time of one round, in s, shared out between the passes
======================== ========== ==================================================================

``threads``, ``route_threads`` and ``decision_seconds`` are whole numbers
of at least 1. ``rerun_hold_ps`` and ``rerun_slew_pct`` take a number or
``none``.

With ``auto``, the hold margin is the larger of ``rerun_hold_ps`` and the
95th percentile of the error between the estimated and the extracted hold
slack of the loads of nets edited in the previous round, new nets
included. Before the first extraction the second figure is 2 ps. Without
``rerun_hold_ps`` only the estimate error counts, and the report's notes
say so. The slew margin is found the same way from ``rerun_slew_pct``,
with 2% before the first extraction. The tool does not measure the rerun
shift itself. It is taken from a reroute and extraction of the start with
no edits, timed against the start (section 5.4).

Each round's decisions are held to ``decision_seconds``. The round is
first prepared, and what the preparation leaves of the figure is shared
out between the passes, which use it up in turn: 15% by the end of the
electrical pass, 40% after setup, 60% after hold, then 68%, 76% and 95%
after the final electrical, setup and hold passes. The unfixable-hold proof and the hold
pass after it may run to the whole figure. A pass that reaches its share
stops, and a batch already being evaluated, or the endpoint that the
proof is working on, runs to its end, so a round can overrun the figure
by one batch. The preparation (the figures of every scene, the review of
the round before, the measurement of the insertable cells and the Vt
flavours, and the area budget) counts against the figure but cannot be
stopped; where it alone takes longer, as on a loaded machine, every pass
stops at once and the round ends one batch after it. Section 3 of the
report gives each round's preparation. Routing and extraction are not
counted.

3.4 Example
-----------

The configuration of the reduced compute tile,
``designs/compute_tile/eco_small.tcl``, is given below with its Liberty
lists shortened and its comments left out. Its paths count from
``designs/compute_tile/``, so the start is reached through
``../../build``. ASAP7 has one set of extraction rules, so every corner
names the same file. Each corner lists the ``AO``, ``INVBUF``, ``OA``,
``SIMPLE`` and ``SEQ`` libraries of all three Vt flavours and the SRAM's
own file::

    design   compute_tile_small
    database ../../build/compute_tile/small/start/start.odb
    netlist  ../../build/compute_tile/small/start/start.v

    corner SS -role slow -spef ../../build/compute_tile/small/start/SS.spef \
        -rcx_rules {$FLOW_HOME/platforms/asap7/rcx_patterns.rules} \
        -liberty {
            $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
            $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
            ...
            $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
            $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
        }
    corner TT -role typical ...
    corner FF -role fast ...

    mode func -sdc constraints/tile.sdc -vars {TILE_MODE func clock_tree_built 1}
    mode div  -sdc constraints/tile.sdc -vars {TILE_MODE div clock_tree_built 1}

    cells -dont_use_file flow/dont_use.txt
    cells -buffer {
        BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
        BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
        BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    }
    cells -delay {
        HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
        HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    }

    dont_touch -instances {*u_clk/u_div_buf *u_clk/u_sel_inv *u_clk/u_mux}

    option threads         6
    option route_threads   8
    option site_radius_um  10

The dont-use file is the one that the flow reads. The dont-touch
instances are the clock divider's buffer and the clock mux with its
select inverter, which carry the div mode's clock definitions. The full
tile's configuration is ``eco_full.tcl`` in the same folder.

4 Running the tool
==================

4.1 One command
---------------

The tool is loaded by sourcing ``eco/dingwall_eco.tcl`` in a fresh
openroad shell, with ``openroad`` on the PATH and every environment
variable that the configuration names set. The shell must hold no design,
because ``eco_load`` keeps a database that is already loaded instead of
reading the configured one, while the scenes read the configured one. The
netlist check stops the load with ECO-0102 where the two differ in cells
or connections, but not where they differ only in placement or wires.
``eco_run`` does a whole run and writes the results to its folder::

    source /path/to/dingwall-eco/eco/dingwall_eco.tcl
    if {[catch {eco_run -config my_block.tcl -dir out} message]} {
        puts "dingwall-eco failed: $message"
        catch eco_close
        exit 1
    }

The script is given to openroad as any flow script is, from the folder
against which its own relative paths are read::

    export FLOW_HOME=/path/to/OpenROAD-flow-scripts/flow
    openroad -no_init -no_splash -exit run.tcl

The run is ``routed_rounds`` rounds of repair, placement, routing and
extraction, then a last round. On a kit with Vt twins the last round makes
only Vt swaps, which need no new wires, on the final parasitics. On a kit
without them, up to ``extra_rounds`` small routed rounds follow, each
fixing what the last extraction showed. Every round after the first
reviews the edits of the round before on the new extraction and
undoes those that made their violation worse. Vt swaps are not reviewed,
since they keep their wires and cannot have made a target worse through
an estimate. The Vt-only round undoes nothing, and the report's notes
count the worse edits that it keeps. ``eco_write`` and ``eco_close`` end the run. The database on disk
is only read, never written.

A round whose route still fails after its retries (ECO-0402, section 7)
is undone whole and the run goes on with the next round, which the shell
reports as "round N undone". Any other failure ends ``eco_run`` with its
error.

4.2 Round by round
------------------

The steps of ``eco_run`` can be run one at a time, to look at the design
between rounds or to stop after the first. The commands are listed in the
following table.

========================================== ================================================================
Command                                    Function
========================================== ================================================================
``eco_load -config FILE [-dir WORK]``      read the configuration and inputs, start the scenes and run the
                                           checks of section 2.4, with checkpoints and logs in WORK
                                           (``eco_work`` by default)
``eco_repair [-mode MODE]``                decide and apply the edits of one round in MODE (normal,
                                           vt_only or extra), which is normal up to ``routed_rounds``
``eco_place_route``                        legalize the round's edits and route the nets that they changed
``eco_extract``                            extract every corner and restart the scenes on the new SPEF
``eco_write -dir DIR``                     write the results of section 1 and time the result afresh
``eco_close``                              stop the scene sessions
``eco_replay FILE``                        apply a change list to the loaded database (section 6)
``eco_run -config FILE -dir DIR``          every round, then ``eco_write`` and ``eco_close``
========================================== ================================================================

A run with the default options on a kit with Vt twins is the following
sequence::

    eco_load -config my_block.tcl -dir out/work
    foreach round {1 2} {
        eco_repair
        eco_place_route
        eco_extract
    }
    eco_repair -mode vt_only
    eco_write -dir out
    eco_close

In this sequence a failing ``eco_place_route`` ends the script, where
``eco_run`` goes on with the next round. A script that is to go on
catches the error and skips that round's ``eco_extract``.

``eco_write`` straight after ``eco_load`` writes a report of the start with
no edit, which lists every violation of every scene with its reason.
Between ``eco_place_route`` and ``eco_extract`` the scene sessions are
closed, and ``eco_write`` stops with ECO-0103. A command that fails
raises a Tcl error whose message starts with ``ECO-`` and a number, apart
from the cases given in section 7.

4.3 Work folder
---------------

The work folder (``DIR/work`` under ``eco_run``) keeps what is needed to
follow a run. Its contents are listed in the following table.

================================== ===================================================================
Path                               Contents
================================== ===================================================================
``roundN.odb``                     checkpoint of the database at the start of round N
``scenes/LABEL/MODE.CORNER.log``   log of each scene session, LABEL being round0 at load, roundN after
                                   each extraction and result for the fresh timing of ``eco_write``
``route/snapshot.def``             wires of the dont-touch nets at load, against which every route is
                                   compared
``routeN/``                        scratch routing of round N, with the router's logs and markers
``routeN_retryK/``                 the same for the Kth retry of round N after a failed route
``extractN/``                      extraction of round N, one SPEF for each corner, and its log
``result.odb``                     the database that ``eco_write`` timed afresh
================================== ===================================================================

The shell prints one line for each step, starting with ``dingwall-eco:``,
and each note of the report as it is made, starting with ``eco:``. Each
round ends with its decision time and the time that the scenes spent on
each kind of request.

5 Reading the report
====================

5.1 Sections
------------

``report.txt`` has the sections listed in the following table.
``report.json`` holds the same data under the keys named.

=========================== =============== ==========================================================
Section                     JSON key        Contents
=========================== =============== ==========================================================
1 Scenes                    scenes          for each scene, before and after: setup, hold, slew,
                                            capacitance and fanout counts and worst slacks, TNS and
                                            standard-cell area
2 Area spent                budget          area added by setup, hold and electrical repair, and the
                                            budget left
3 Decision time             rounds          seconds of each round's decisions, without routing, and
                                            of its preparation (the JSON also holds each round's
                                            route and extraction time)
4 Violations left           violations      every violation left, with scene, kind, object, slack,
                                            reason and detail
5 Hold fixes next to macros macro_fixes     hold edits within ``macro_near_um`` of a macro or driving
                                            a macro input or its driver, with their GCell's usage at
                                            the start and now
6 Unfixable endpoints       unfixable       endpoints listed as unfixable, with the figures of their
                                            proof
7 Margins                   margins         hold margin (ps) and slew margin (%) of the last round
8 Estimate errors           estimate_errors for each round's edited nets, the count, median and 95th
                                            percentile of the estimated-to-extracted error, hold
                                            and setup slack in ps and slew in percent of the limit
9 Notes                     notes           events of the run that change how the figures are read
=========================== =============== ==========================================================

Object names in the report and in the change list are written as the
database holds them, in which the brackets of generate names carry a
backslash (``g_row\[0\]``).

The figures after the run come from fresh scene sessions on the written
database and the last extraction's SPEF. A worst slack of zero in the slew,
capacitance and fanout rows means that nothing violates. The worst setup
slack is reported as timed, so it is positive on a block that meets setup.

The reduced compute tile's start at 560 ps has setup work only. Four
endpoints of the array cell's product register fail setup in func:SS, and
every scene is clean of hold, slew, capacitance and fanout violations. A
run with ``threads 3`` and ``route_threads 3`` gave the figures of the
following table.

========== ======================================== ============ ============
Scene      Figure                                   Before       After
========== ======================================== ============ ============
func:SS    setup violating endpoints                4            3
func:SS    worst setup slack (ps)                   -39.500      -23.833
func:SS    total negative setup slack (ps)          -104.075     -60.019
FF scenes  worst hold slack (ps)                    3.068        3.068
every      standard-cell area (um2)                 581.246      581.363
========== ======================================== ============ ============

Its change list holds 36 edits and 620 filler lines. The edits are 15
resizes (7 Vt swaps and 8 size changes), 4 pin swaps and 17 place edits.
Three of the pin swaps exchange the same two pins of one cell in turn, so
together they amount to one. The three endpoints left carry
NO_IMPROVING_MOVE.

That start predates the word adder. On the reduced start of the word
adder at 515 ps, three product-register endpoints fail setup in func:SS
(-12.6 ps worst), and the tool finds no improving move for them, so the
run makes no setup edit and the three carry NO_IMPROVING_MOVE with an
empty detail.

5.2 Reason codes
----------------

Every violation left carries exactly one reason code. The codes are listed
in the following table with what can be done about each.

===================== ======================================================== ======================================================
Code                  Meaning                                                  Action
===================== ======================================================== ======================================================
UNFIXABLE_HOLD        proved unfixable, with the figures of the proof          change the constraints or the logic
NO_ADMISSIBLE_POINT   every point on its paths is dont-touch or at its         review the dont-touch list and the ``-delay`` list
                      slowest allowed twin, with the objects named
DONT_TOUCH            the violating object is dont-touch and no Vt twin helps  fix it in the flow, or release it from the dont-touch list
NO_SITE               no legal site within ``site_radius_um`` of the pin       raise ``site_radius_um``, or free space in the flow
CONGESTION            every candidate pushed a GCell over the limit            raise ``congestion_limit`` with care, or fix in the flow
AREA_BUDGET           the area budget was spent                                raise ``area_budget_pct`` only where the block allows it
REJECTED_IN_SCENE     every candidate broke the acceptance rule in the scene   look at that scene's paths through the object
                      named in the detail
NO_IMPROVING_MOVE     no move improved the setup path                          setup needs a change in the flow or the constraints
ROUTE_FAILED          its edits sat at route markers and were undone, and      see the round's routing logs (section 4.3)
                      their sites were refused for the rest of the run
===================== ======================================================== ======================================================

An edit is kept only if, in every scene at once, no worst setup slack
becomes worse than at the start of the round, no touched net gains a slew,
capacitance or fanout violation, the area stays within the budget and a
hold edit leaves its setup paths no worse. REJECTED_IN_SCENE names the
scene where a candidate failed this rule and then the part that failed
(``func:SS setup_floor``), whose tokens are listed in the tool
specification, section 13. NO_IMPROVING_MOVE names such a
scene in its detail when a candidate of the endpoint was rejected there,
and has an empty detail when no candidate of it broke the rule. In the
run of section 5.1 one of the three endpoints left names func:SS. The
detail "no candidate was evaluated" means that the tool
never worked on the violation, either because no round was run (a report
written straight after ``eco_load``) or because a repair pass stopped at
its time limit or at its share of ``decision_seconds`` (section 3.3).
Such a violation still carries REJECTED_IN_SCENE, or NO_IMPROVING_MOVE
for setup, so the detail must be read with the code.

5.3 Notes
---------

The notes that a user will meet most often are listed in the following
table.

===================================================================== ============================================================
Note                                                                  Meaning
===================================================================== ============================================================
no pin to measure the insertable cells on, so no buffer or delay      neither a violating endpoint off the dont-touch nets nor the
cell is inserted in round N                                           first input pin of the design had a finite setup and hold
                                                                      slack in every scene, so the round only resized and swapped
the shift of a rerun with no edits was not given (option              the ``auto`` margin covers only the estimate error, because
rerun_hold_ps), and the same for rerun_slew_pct                       no rerun shift was given (section 3.3)
NAME pass stopped after 900 s                                         a pass reached its time limit, and violations not reached
                                                                      are listed with "no candidate was evaluated"
round N: NAME pass stopped at P% of the round's S s of decisions      the same, at the pass's share of ``decision_seconds``
round N: hold proof stopped at 100% of the round's S s of decisions,  the round's decision time was spent before the proof reached
after K of M endpoints                                                every hold endpoint left, and those not reached are not listed
                                                                      as unfixable
edits of round N kept in round M although worse after                 the Vt-only round keeps the edits that the last extraction
extraction, because undoing them would need a reroute: K              showed to be worse (section 4.1)
edits of round N undone in round M, worse after extraction: K         the review undid K edits of the round before
slew_worst, cap_worst and fanout_worst give the worst violating       written in every report, and a worst slack of 0 in those
slack, or 0 where none violates                                       rows means that nothing violates
the result's figures come from the live scene sessions                an edit other than a resize came after the last extraction,
                                                                      so the result could not be timed afresh
scene S: the session's figures drifted from a fresh load              the run's own figures and the fresh ones differ by more than
                                                                      ``scene_tolerance_ps``, and the fresh ones are reported
===================================================================== ============================================================

5.4 Checking the result
-----------------------

The report is the tool's own account. The result is judged afresh from
``eco.odb``, extracted in a new process and timed flat in every scene. For
the compute tile this is done by ``scripts/start.tcl``, with
``START_HIERARCHY=check`` so that a cut load stops it, and by
``scripts/measure.sh``. The extraction is run on a copy, because the
script writes back a database that it repairs. ``START_DIR`` must exist
before the script runs::

    mkdir -p check/final
    cp out/eco.odb check/eco.odb
    START_HIERARCHY=check START_DB=check/eco.odb START_DIR=check/final \
        RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
        openroad -no_init -no_splash -exit /path/to/dingwall-eco/scripts/start.tcl
    MEASURE_DB=check/eco.odb MEASURE_SPEF_DIR=check/final \
        /path/to/dingwall-eco/scripts/measure.sh -j 3 small eco check/final check/measure

The measurement writes one row for each scene to
``check/measure/measure.tsv``. On the run of section 5.1 it read func:SS
at -23.833 ps worst slack and -60.018 ps TNS against the report's
-23.833 ps and -60.019 ps, and a worst FF hold slack of 3.062 ps against
the report's 3.068 ps. The six scenes took 30 s with three at a time.

The measurement script knows the compute tile's kit files and mode
variables. Its ``MEASURE_TOP``, ``MEASURE_MODES``, ``MEASURE_CORNERS`` and
``MEASURE_SDC`` variables select the design, modes, corners and SDC, and
``MEASURE_CONFIG`` names the configuration whose dont-touch lists it
reads, by default the compute tile's own. A block on other Liberty files
needs its own copy of the script.

``scripts/bars.tcl`` then compares the start's and the result's
measurements, the report, a rerun with no edits and the sign-off checks of
both databases against the bars. For the compute tile ``make VARIANT=small
bars`` makes the rerun (``scripts/noise.sh``), the measurements and the
sign-off runs and calls it, with the tile's own configuration and result.
The arguments of ``bars.tcl`` are given in the tool specification, section
15.4. On the reduced tile's current start the setup bar is missed (a 42%
TNS cut against 70%), which the project lists as a known miss. Sign-off
checks of placement, routing and logic equivalence are run on ``eco.odb``
and ``eco.v`` as on any routed block.

6 Replaying a change list
=========================

6.1 Procedure
-------------

The change list is replayed on a fresh copy of the database that the run
started from. The copy must be the repaired database of section 2.1, since
the change list carries a checksum of it. The replay needs no
configuration, Liberty or scene. The hierarchical netlist is written with
the tool's own writer, which adds the feedthrough assigns that OpenROAD's
``write_verilog`` leaves out (32 on the reduced tile) and checks the
netlist against the database::

    mkdir -p replay
    cp start/start.odb replay/start.odb
    openroad -no_init -no_splash
    read_db replay/start.odb
    source /path/to/dingwall-eco/eco/dingwall_eco.tcl
    eco_replay out/changes.tcl
    write_db replay/replayed.odb
    eco::netlist::write replay/replayed.v

``eco_replay`` returns the number of edits applied (36 for the run of
section 5.1, in under two seconds). It checks the design name, the
checksum and every edit and filler line before the first edit. It then
applies the edits, removes and adds the fillers that the run changed, and
compares the checksum of the replayed design with the result's checksum
that the change list ends with. If an edit or a filler fails, or the
checksums differ, it undoes what it applied, so the database is left as
it was.

The replayed copy holds the cells, connections, placement and fillers of
the result, and ``check_placement`` passes on it. It holds none of the
result's new wires. The routed result is ``eco.odb``, and a replayed copy
has to be routed by the flow before it is extracted.

6.2 Comparison
--------------

The result's checksum covers every instance's master, location,
orientation and placement status, fillers included, and every net's pins,
supply nets included. A replay that returns without an error has
therefore given the same design as ``eco.odb``, apart from the wires. The
netlists are compared with ``diff``, and on the run of section 5.1 they
were the same::

    diff replay/replayed.v out/eco.v

Where a replay stops with ECO-0301 on the result's checksum, the
listing that the checksum is taken over shows which instance or net
differs. It is written from each database in turn with the script below,
given DB and LISTING in the environment, and the two files are compared
with ``diff``::

    read_db $::env(DB)
    source /path/to/dingwall-eco/eco/dingwall_eco.tcl
    set listing [open $::env(LISTING) w]
    puts -nonewline $listing [eco::checksum::listing]
    close $listing

6.3 Change list format
----------------------

The change list is a Tcl script that the replay parses and never
evaluates. It starts with the design name and the checksum of the
database that it applies to and holds one numbered line for each edit in
the order applied. The filler changes follow, one line for each filler
removed or added. It ends with the counts of edits and filler lines and
the checksum of the result::

    eco::begin -design compute_tile_small -checksum 92d6...bab3 -version 1
    eco::edit 1 resize -inst {u_tile/u_array/g_row\[0\].g_col\[0\].u_cell/_0839_} -from XNOR2x2_ASAP7_75t_SL -to XNOR2x1_ASAP7_75t_SL
    ...
    eco::edit 17 place -inst {u_tile/u_array/g_row\[0\].g_col\[0\].u_cell/_0839_} -at {19872 7560} -orient R0
    ...
    eco::fill remove -inst FILLER_3_257
    ...
    eco::fill add -inst ECO_FILL_1_3_257 -master DECAPx10_ASAP7_75t_R -at {16038 2970} -orient MX -status PLACED -supplies {VDD VDD VSS VSS}
    eco::end -edits 36 -fills 620 -result a3fd...7f97

The edits are listed in the following table. Names are full hierarchical
names and locations are in database units.

============== ======================================================================================
Edit           Arguments
============== ======================================================================================
resize         ``-inst I -from M0 -to M1`` (Vt swaps and size changes)
buffer         ``-inst B -master M -net N -new_net N1 -loads {PINS} -at {X Y}``
clone          ``-inst C -of D -master M -new_net N1 -loads {PINS} -at {X Y}``
swap_pins      ``-inst I -pins {P Q}``
diode          ``-inst A -master M -pin PIN -at {X Y}``
place          ``-inst I -at {X Y} -orient O``, where legalization put a new or resized cell
============== ======================================================================================

The filler lines are ``eco::fill remove -inst F`` and ``eco::fill add -inst
F -master M -at {X Y} -orient O -status S -supplies {PIN NET ...}``. The
tool clears the fillers around each cell that it legalizes and places new
ones, named ``ECO_FILL_*``.

New cells and nets are made in the module of their first load and carry
its path (``u_ctrl/eco_1_2``).

7 Errors
========

Each error is a Tcl error whose message starts with its code and names the
file, corner, net or line at fault. The codes are listed in the following
table with the usual cause and what to do. The configuration is checked
line by line and stops at the first fault, so a file with several faults
gives one ECO-0101 for each attempt. A change list whose checksum is not
64 hex digits gives ECO-0302, not ECO-0301.

========== ======================================== ==================================================================
Code       Meaning                                  Action
========== ======================================== ==================================================================
ECO-0101   configuration: unknown command or        correct the line that the message names (a dont-touch pattern
           option, bad value, missing file          that matches nothing, a command without a required option, such
                                                    as ``eco_write`` without ``-dir``, and ``eco_repair`` with an
                                                    unknown mode give it too)
ECO-0102   netlist and database disagree, or the    write the netlist again from the database that the configuration
           database holds another design            names, and check the ``design`` command
ECO-0103   a corner or mode is incomplete, no       complete the configuration, and give every corner ``-rcx_rules``
           slow or fast corner, no extraction       (``eco_repair``, ``eco_place_route``, ``eco_extract`` or
           rules for a routed round                 ``eco_write`` before ``eco_load``, and ``eco_write`` between
                                                    ``eco_place_route`` and ``eco_extract``, give it too)
ECO-0104   the written netlist does not match the   a defect of the netlist writer, whose output is kept beside the
           database                                 named file as ``FILE.bad`` for inspection
ECO-0201   parasitic check failed                   extract the SPEF again from the configured database, as the
                                                    message lists each corner and net at fault
ECO-0206   a load is cut off from its driver in     run the hierarchy repair of section 2.1, then write the netlist
           the module hierarchy                     and SPEF again
ECO-0301   change list for another design or        replay on a fresh copy of the database that the run started from;
           database, or a replay that does not      where only the result's checksum differs, compare the listings
           reach the result's checksum              of section 6.2
ECO-0302   change list line does not parse or       replay the change list as written on the start's copy
           names a missing object                   (``eco_replay`` with no database loaded, and a ``-buffer`` or
                                                    ``-delay`` master that is not in the database, give it too)
ECO-0401   legalization moved an unchanged cell     none, as the round is undone and the message names the cells
ECO-0402   route failed after its retries           none, as the round is undone (``eco_run`` goes on with the next
                                                    round) and ``routeN/`` and ``routeN_retryK/`` hold the markers
ECO-0403   a dont-touch wire changed                none, as the round is undone and the message names the nets
ECO-0404   extraction failed                        check ``-rcx_rules`` of every corner and the log in ``extractN/``
ECO-0501   scene session failed to start or load    check that ``openroad`` is on the PATH and read the scene's log
ECO-0502   scene protocol error or time-out         read the scene's log, since the scene may have run out of memory
========== ======================================== ==================================================================

A route that leaves markers is not yet a failure. The edits at the
markers are undone, their sites are refused for the rest of the run, the
neighbours that the route released get their wires back, and the rest is
routed again, up to three times in a round. A marker that names only
released neighbours goes to the edits with a pin within 5 um of it, or to
the nearest edit. The violations of the undone edits are reported with
ROUTE_FAILED. ECO-0402 is raised only when markers remain after the last
retry or when the rule check cannot run.

Some errors carry no code. ``eco_repair`` stops with "repair: the
configuration allows no buffer or delay cell" when the ``-buffer`` and
``-delay`` lists are empty or wholly barred by dont-use patterns, with
nothing changed. ``eco_write`` stops with a message starting "report:"
when the report data are incomplete, for example a violation without a
valid reason, which is a defect of the tool. It has then already written
the change list, the database, the DEF and the netlist, but no report.

The database on disk is never changed by a failing command, and neither
is the loaded one by a failing ``eco_load`` or ``eco_replay``. A failing
``eco_load`` closes every scene session that it started and leaves no
state, so every later command reports that ``eco_load`` has not run.
When ``eco_place_route`` or ``eco_extract`` fails, the database is
restored to the round's checkpoint, the round's edits are forgotten and
the scenes are restarted on the SPEF that they had, so the run can go on
to ``eco_write`` with the rounds before it. After any other failure during
a run, the scene sessions may no longer match the loaded database.
``eco_close`` is then called and the run started again in a fresh shell.

8 Limits
========

8.1 Memory and time
-------------------

Every scene session holds one database and one SPEF. The following table
gives the figures of the two compute tile configurations with six scenes
each. Memory is the peak of the master and the scene sessions together.

========================== ============================ ==================================
Figure                     Reduced tile, 3 threads      Full tile (48,000 cells)
========================== ============================ ==================================
Memory of the run          5.5 GB                       10.6 GB
Decisions of one round     3 to 46 s                    2,767 to 3,805 s
Whole run                  5 to 10 min                  3 h 04 min
========================== ============================ ==================================

The reduced tile's figures are for ``threads 3`` and ``route_threads 3``
on a shared machine. The run of section 5.1 took 4 min 56 s, with
decisions of 35.8, 26.0 and 3.3 s and routes of 88 and 11 s. Its memory
was not measured again. The full tile's peak was reached in the master
while it routed, and the master and scenes together stayed under 11.0 GB
from the second round on, where sampling began. The full tile's decision
times were taken before the ``decision_seconds`` limit existed, and no
full-size run has been made with it.

Every scene session of a run is started at once, ``threads`` of them load
their inputs at a time, and the sessions are closed while the router and
the extractor run. A repair pass stops after 40 batches of 200 candidates,
after 900 s or at its share of ``decision_seconds`` (section 3.3), and the
violations that it did not reach are left with the reason of section
5.2. A scene request is given up after 7,200 s for a load, 3,600 s for
the parasitic check and 1,800 s for any other request, and an extraction
after 3,600 s.

8.2 Not supported
-----------------

The tool does not do the following.

* Make a module output port. A buffer or clone whose loads would need one
  is refused, and a cut load that would need one stops the load (ECO-0206).
* Make any block port a load of a new cell.
* Read a compressed SPEF during a run.
* Change a clock net, a macro pin net or a dont-touch object other than by
  a Vt twin.
* Write GDS. DRC and LVS of the result are run by the flow.

The antenna diode edit and the extra rounds of a kit without Vt twins have
not been run on a block.

8.3 Known issues
----------------

The following issues of the tool and of OpenROAD will be met on a block of
one's own.

* **Boundary nets lose their parasitics.** OpenROAD's ``read_spef`` gives
  nets that cross a module boundary no parasitics in a hierarchical
  database. The scenes replace them with reduced models from the SPEF, so
  the tool's figures for those nets rest on a reduced model. The flat
  measurement of section 5.4 times their full networks.
* **Buffers and delay cells need one calibration pin.** The tool measures
  the insertable cells on a violating endpoint or on the first input pin
  of the design. Where none of them has a finite slack in every scene, no
  buffer or delay cell is inserted, and the report's notes say so.
* **Insertable masters are checked late.** A ``-buffer`` or ``-delay``
  master that is not in the database passes ``eco_load`` and stops the
  first ``eco_repair`` with ECO-0302, and empty lists stop it with an
  uncoded error (section 7). In both cases nothing has changed, but the
  scenes have been loaded for nothing.
* **Cut loads.** Only input ports can be made by the hierarchy repair,
  because OpenROAD's Tcl interface cannot set a module port's direction. A
  cut load that needs an output port stays cut and stops the load.
* **Corner-spacing violations.** The router does not hold its routes to
  the corner spacing of held neighbours, so the tool checks the routed
  nets with the router's checker after every route (tool specification,
  section 11). The routing of ``eco.odb`` must still be checked by
  sign-off or a DRC deck, because that check leaves out markers that name
  no routed net.
* **Estimates of long new nets read fast.** A new net is estimated as a
  trunk to its loads' centre, and on slow nets this gave load slews of
  about three quarters of the extracted ones. Violations can come back
  after extraction, which the next round repairs.
* **The Vt-only round keeps the worse edits.** It is not routed, so it
  undoes no buffer, clone or move that the last extraction showed to be
  worse, and the report's notes count them. The run of section 5.1 kept
  one.
* **An undone round leaves no note.** When a round is undone after a
  failed route or extraction, the shell says so, but the report does not.
  Its decision time stays in section 3 of the report, and the violations
  that the round worked on keep the reasons of its undone attempts.
* **Decision time at full size.** At 48,000 cells each pass of a round
  stops at its share of ``decision_seconds``, so violations that a pass
  did not reach are left for the next round. The full tile's rounds
  decided in 426 to 442 s with the default 540 s.
* **The unfixable-hold proof is linear.** It uses the timer's measured
  delay changes and the worst hold path of each fast scene.
