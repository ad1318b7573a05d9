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

A copy of the flow's database is repaired, never the original::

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
point into that folder.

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
learn cell functions. Each scene reads its own corner's list.

Each mode takes one SDC file. The clocks must be propagated as the routed
tree requires (``set_propagated_clock``). A mode can pass variables to its
SDC (section 3.2), which are set as Tcl globals and as environment
variables before the file is read, so one SDC can serve several modes.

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
the database's top block is the configured design                ECO-0102
the netlist matches the database, module by module               ECO-0102
every load reaches its driver through the module nets            ECO-0206
every scene session starts and reads its inputs                  ECO-0501
every SPEF net exists in the design                              ECO-0201
every net's loaded capacitance matches its SPEF total            ECO-0201
every dont-touch pattern matches a net or an instance            ECO-0101
================================================================ ==========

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
``-rcx_rules FILE``                                 its extraction rules (optional at load)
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
because the tool extracts every corner after each route. Without it the
load passes and the first ``eco_extract`` stops with ECO-0404.

Without ``-buffer`` and ``-delay`` lists the tool only resizes and swaps.
The choice of the last round also rests on these lists. When a listed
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

===================== ========== ==================================================================
Option                Default    Meaning
===================== ========== ==================================================================
area_budget_pct       3.0        cell area growth allowed, in percent of the start's standard-cell area
hold_margin_ps        auto       hold repair target above zero slack, in ps
slew_margin_pct       auto       slew and capacitance target below the limit, in percent
setup_hold_cost_ps    10         hold violation that a setup edit may create and charge to the hold repair
site_radius_um        10         search radius for a legal site around the pin
congestion_limit      0.90       GCell usage above which added routing demand is refused, in (0, 1]
routed_rounds         2          routed rounds before the last round
extra_rounds          3          further small routed rounds, used only on a kit without Vt twins
parasitic_tol_ff      0.01       absolute tolerance of the parasitic check, in fF
parasitic_tol_pct     0.1        relative tolerance of the parasitic check, in percent
scene_tolerance_ps    1.0        largest drift between the run's figures and a fresh timing of the result
max_unfixable         10         hold endpoints that may be listed as unfixable
threads               6          scene loads sent at once are three times this number
route_threads         15         router threads
===================== ========== ==================================================================

With ``auto``, the hold margin is the 95th percentile of the error between
the estimated and the extracted slack of the loads of nets edited in the
previous round, or 2 ps before the first extraction. The slew margin is
found the same way, with 2% before the first extraction.

3.4 Example
-----------

The configuration of the reduced compute tile is given below, with the
Liberty lists shortened. ASAP7 has one set of extraction rules, so every
corner names the same file::

    design   compute_tile_small
    database start/start.odb
    netlist  start/start.v

    corner SS -role slow -spef start/SS.spef \
        -rcx_rules {$FLOW_HOME/platforms/asap7/rcx_patterns.rules} \
        -liberty {
            $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
            $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
            $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
        }
    corner TT -role typical ...
    corner FF -role fast ...

    mode func -sdc tile.sdc -vars {TILE_MODE func clock_tree_built 1}
    mode div  -sdc tile.sdc -vars {TILE_MODE div clock_tree_built 1}

    cells -dont_use_file dont_use.txt
    cells -buffer {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
    cells -delay  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L}

    dont_touch -instances {*u_clk/u_div_buf *u_clk/u_sel_inv *u_clk/u_mux}

    option route_threads 8

The full configurations of the compute tile are ``eco_small.tcl`` and
``eco_full.tcl`` in ``designs/compute_tile/``.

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

The run is ``routed_rounds`` rounds of repair, placement, routing and
extraction, then a last round. On a kit with Vt twins the last round makes
only Vt swaps, which need no new wires, on the final parasitics. On a kit
without them, up to ``extra_rounds`` small routed rounds follow, each
fixing what the last extraction showed and undoing an edit of the round
before that extraction showed to be worse. ``eco_write`` and ``eco_close``
end the run. The database on disk is only read, never written.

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

``eco_write`` straight after ``eco_load`` writes a report of the start with
no edit, which lists every violation of every scene with its reason. A
command that fails raises a Tcl error whose message starts with ``ECO-``
and a number, apart from the two cases given in section 7.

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
``routeN/``                        scratch routing of round N, with the router's logs
``extractN/``                      extraction of round N, one SPEF for each corner, and its log
``result.odb``                     the database that ``eco_write`` timed afresh
================================== ===================================================================

The shell prints one line for each step, starting with ``dingwall-eco:``.
Each round ends with its decision time and the time that the scenes spent
on each kind of request.

5 Reading the report
====================

5.1 Sections
------------

``report.txt`` has the sections listed in the following table.
``report.json`` holds the same data under the keys named.

=================== =============== ==================================================================
Section             JSON key        Contents
=================== =============== ==================================================================
1 Scenes            scenes          for each scene, before and after: setup, hold, slew, capacitance
                                    and fanout counts and worst slacks, TNS and standard-cell area
2 Area spent        budget          area added by setup, hold and electrical repair, and the budget left
3 Decision time     rounds          seconds of each round's decisions, without routing
4 Violations left   violations      every violation left, with scene, kind, object, slack, reason, detail
5 Unfixable         unfixable       endpoints listed as unfixable, with the figures of their proof
6 Margins           margins         hold margin (ps) and slew margin (%) of the last round
7 Notes             notes           events of the run that change how the figures are read
=================== =============== ==================================================================

The figures after the run come from fresh scene sessions on the written
database and the last extraction's SPEF. A worst slack of zero in the slew,
capacitance and fanout rows means that nothing violates. The worst setup
slack is reported as timed, so it is positive on a block that meets setup.

The reduced compute tile starts with one hold violation at an SRAM data
input in its FF scenes and two slew violations at an output port in its SS
scenes. The report of its run gives the following figures, the same in
both modes.

========== ======================================== ============ ============
Scenes     Figure                                   Before       After
========== ======================================== ============ ============
FF         hold violating endpoints                 1            0
FF         worst hold slack (ps)                    -2.345       0.940
SS         max slew violations                      2            0
SS         worst max slew slack (ps)                -3.990       0.000
every      standard-cell area (um2)                 954.159      954.173
========== ======================================== ============ ============

Its change list holds two resizes with their two place edits. A Vt swap of
the buffer in front of the SRAM pin to a slower flavour cleared the hold
violation, and an output buffer of a larger size cleared the slew.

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
ROUTE_FAILED          its edits could not be routed clean                      see the round's routing logs
===================== ======================================================== ======================================================

An edit is kept only if, in every scene at once, no worst setup slack
becomes worse than at the start of the round, no touched net gains a slew,
capacitance or fanout violation, the area stays within the budget and a
hold edit leaves its setup paths no worse. REJECTED_IN_SCENE names the
scene where a candidate failed this rule. The detail "no candidate was
evaluated" means that the tool never worked on the violation, either
because no round was run (a report written straight after ``eco_load``)
or because a repair pass stopped at its time limit (section 8.1). Such a
violation still carries REJECTED_IN_SCENE, or NO_IMPROVING_MOVE for setup,
so the detail must be read with the code.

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
the scenes list only negative slack, so margins apply to              only objects that violate are repaired, each to its margin,
violations only                                                       and an object with a positive slack below the margin is left
NAME pass stopped after 900 s                                         a pass reached its time limit, and violations not reached
                                                                      are listed with "no candidate was evaluated"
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
script writes back a database that it repairs::

    cp out/eco.odb check/eco.odb
    START_HIERARCHY=check START_DB=check/eco.odb START_DIR=check/final \
        RCX_RULES=$FLOW_HOME/platforms/asap7/rcx_patterns.rules \
        openroad -no_init -no_splash -exit /path/to/dingwall-eco/scripts/start.tcl
    MEASURE_DB=check/eco.odb MEASURE_SPEF_DIR=check/final \
        /path/to/dingwall-eco/scripts/measure.sh -j 3 small eco check/final check/measure

``scripts/bars.tcl`` then compares the start's and the result's
measurements, the report and a rerun with no edits against the bars. The
measurement script knows the compute tile's kit files and mode variables.
Its ``MEASURE_TOP``, ``MEASURE_MODES``, ``MEASURE_CORNERS`` and
``MEASURE_SDC`` variables select the design, modes, corners and SDC, and a
block on other Liberty files needs its own copy. On the reduced tile the
measurement read a worst FF hold slack of 0.939 ps against the report's
0.940 ps, and the bar check met all eight bars. Sign-off checks of
placement, routing and logic equivalence are run on ``eco.odb`` and
``eco.v`` as on any routed block.

6 Replaying a change list
=========================

6.1 Procedure
-------------

The change list is replayed on a fresh copy of the database that the run
started from. The copy must be the repaired database of section 2.1, since
the change list carries a checksum of it. The replay needs no
configuration, Liberty or scene::

    cp start/start.odb replay/start.odb
    openroad -no_init -no_splash
    read_db replay/start.odb
    source /path/to/dingwall-eco/eco/dingwall_eco.tcl
    eco_replay out/changes.tcl
    write_db replay/replayed.odb
    write_verilog replay/replayed.v

``eco_replay`` returns the number of edits applied. It checks the design
name, the checksum and every line before the first edit, and undoes what it
applied if an edit fails, so the database is left as it was.

The replay gives the cells, connections and placement of the result, but
neither its wires nor its fillers. The tool clears the fillers around each
cell that it legalizes and places new ones (``ECO_FILL_*``), and these are
not in the change list. A resized or new cell of the replayed copy
therefore overlaps an old filler, and ``check_placement`` fails with
DPL-0033 until the fillers are placed again with the flow's fill cells
(``DECAP*`` and ``FILLER*`` on ASAP7)::

    remove_fillers
    filler_placement {DECAP* FILLER*}
    check_placement

The routed result is ``eco.odb``. A replayed copy has to be routed by the
flow before it is extracted.

6.2 Comparison
--------------

Because of the fillers, the replayed copy and ``eco.odb`` have different
checksums whenever a routed round placed a cell. A replay is correct when both designs are the same with the
fillers and the supply nets left out. The quick check compares the
netlists without the physical-only cells, whose instances have no
connections::

    diff <(grep -v '();$' replay/replayed.v) <(grep -v '();$' out/eco.v)

The full check compares every instance's master, location, orientation
and placement status and every net's pins, as the change list's checksum
does. The script below is run once on each database, with DB and LISTING
set in the environment, and the two listings are compared with ``diff``.
The supply net names (VDD and VSS on the compute tile) are those of the
block::

    read_db $::env(DB)
    source /path/to/dingwall-eco/eco/dingwall_eco.tcl
    set listing [open $::env(LISTING) w]
    foreach line [split [eco::checksum::listing] \n] {
        if {[regexp {^I \S+ (\S+)} $line -> master]
                && [[[ord::get_db] findMaster $master] getType] eq "CORE_SPACER"} {
            continue
        }
        if {![regexp {^N (VDD|VSS) } $line]} {
            puts $listing $line
        }
    }
    close $listing

6.3 Change list format
----------------------

The change list is a Tcl script that the replay parses and never
evaluates. It starts with the design name and the checksum of the
database that it applies to, holds one numbered line for each edit in the
order applied, and ends with the count::

    eco::begin -design compute_tile_small -checksum 176b...a1d9 -version 1
    eco::edit 1 resize -inst output429 -from HB1xp67_ASAP7_75t_L -to BUFx2_ASAP7_75t_L
    eco::edit 2 place -inst output429 -at {44820 19980} -orient R0
    eco::end -edits 2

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
           option, bad value, missing file          that matches nothing and a command without a required option,
                                                    such as ``eco_write`` without ``-dir``, give it too)
ECO-0102   netlist and database disagree, or the    write the netlist again from the database that the configuration
           database holds another design            names, and check the ``design`` command
ECO-0103   a corner or mode is incomplete, no       complete the configuration (``eco_repair``, ``eco_place_route``
           slow or fast corner                      or ``eco_extract`` run before ``eco_load`` gives it too)
ECO-0201   parasitic check failed                   extract the SPEF again from the configured database, as the
                                                    message lists each corner and net at fault
ECO-0206   a load is cut off from its driver in     run the hierarchy repair of section 2.1, then write the netlist
           the module hierarchy                     and SPEF again
ECO-0301   change list for another design or        replay on a fresh copy of the database that the run started from
           database
ECO-0302   change list line does not parse or       replay the change list as written on the start's copy
           names a missing object                   (``eco_replay`` with no database loaded and ``eco_write``
                                                    before ``eco_load`` give it too)
ECO-0401   legalization moved an unchanged cell     none, as the round is undone and the message names the cells
ECO-0402   route failed and could not be cleared    none, as the round is undone and ``routeN/`` holds the markers
ECO-0403   a dont-touch wire changed                none, as the round is undone and the message names the nets
ECO-0404   extraction failed                        check ``-rcx_rules`` of every corner and ``extractN/``
ECO-0501   scene session failed to start or load    check that ``openroad`` is on the PATH and read the scene's log
ECO-0502   scene protocol error or time-out         read the scene's log, since the scene may have run out of memory
========== ======================================== ==================================================================

Two errors carry no code. ``eco_repair`` with an unknown mode stops with
"repair: unknown mode", after it has counted a new round and written its
checkpoint. Before ``eco_load`` the same command gives ECO-0103 instead,
whatever its mode. ``eco_write`` stops with a message starting "report:" when it
cannot time the result, for example with the scenes closed after a failed
extraction. It has then already written the change list, the database,
the DEF and the netlist, but no report.

The database on disk is never changed by a failing command, and neither
is the loaded one by a failing ``eco_load`` or ``eco_replay``. A failing
``eco_load`` closes its scene sessions, except after a dont-touch pattern
that matches nothing, which is found once the scenes have started, so
``eco_close`` is always called after a failed load. When
``eco_place_route`` fails, the database is restored to the round's
checkpoint, the round's edits are forgotten and the scenes are restarted,
so the run can go on to ``eco_write`` with the rounds before it. When
``eco_extract`` fails, the routed round stays in the loaded database and
the scenes stay closed, so only the change list and database can be
written. After any other failure during a run, the scene sessions may no
longer match the loaded database. ``eco_close`` is then called and the run
started again in a fresh shell.

8 Limits
========

8.1 Memory and time
-------------------

Every scene session holds one database and one SPEF. The following table
gives the figures of the two compute tile configurations with six scenes
each. Memory is the peak of the master and the scene sessions together.

========================== ============================ ==================================
Figure                     Reduced tile, 3 cores        Full tile (48,000 cells)
========================== ============================ ==================================
Memory of the run          5.5 GB                       10.6 GB
Decisions of one round     15 to 39 s                   2,767 to 3,805 s
Whole run                  7 to 10 min                  3 h 04 min
========================== ============================ ==================================

The full tile's peak was reached in the master while it routed, and the
master and scenes together stayed under 11.0 GB from the second round on,
where sampling began. The reduced tile's run took 2 min 04 s when it was
given more cores.

Every scene session of a run is started at once, whatever ``threads`` is
set to, and the sessions are closed while the router and the extractor
run. A repair pass stops after 40 batches of 200 candidates or after 900 s,
and the violations that it did not reach are left with the reason of
section 5.2. A scene request is given up after 7,200 s for a load, 3,600 s
for the parasitic check and 1,800 s for any other request, and an
extraction after 3,600 s.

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
* **Margins apply to violations only.** The scenes list only negative
  slack, so an object whose slack is positive but below its margin is
  never repaired, and the extraction of the last round can turn it into a
  violation.
* **Buffers and delay cells need one calibration pin.** The tool measures
  the insertable cells on a violating endpoint or on the first input pin
  of the design. Where none of them has a finite slack in every scene, no
  buffer or delay cell is inserted. On the reduced compute tile this held
  in every round, and its hold violation was fixed by a Vt swap.
* **Cut loads.** Only input ports can be made by the hierarchy repair,
  because OpenROAD's Tcl interface cannot set a module port's direction. A
  cut load that needs an output port stays cut and stops the load.
* **Corner-spacing violations.** The router's own count is clean after the
  tool's routes, but a sign-off DRC check has found corner-spacing
  violations between edited nets and their neighbours. The routing of
  ``eco.odb`` must be checked by the router's DRC check or by a DRC deck.
* **Estimates of long new nets read fast.** A new net is estimated as a
  trunk to its loads' centre, and on slow nets this gave load slews of
  about three quarters of the extracted ones. Violations can come back
  after extraction, which the next round repairs.
* **Edits made worse by extraction are kept on a kit with Vt twins.** The
  review that undoes them runs only in the extra rounds.
* **A buffer on a busy route can be refused.** Demand is counted in
  neighbouring GCell rows for the removed and the new wire, so a buffer on
  the route in a GCell near ``congestion_limit`` is refused with CONGESTION.
* **Decision time at full size.** At 48,000 cells a round's decisions
  have taken about an hour, and passes have stopped at their time limit.
* **The unfixable-hold proof is linear.** It uses the timer's measured
  delay changes and the worst hold path of each fast scene.
