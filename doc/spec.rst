.. ===========================================================================
.. spec.rst            dingwall-eco tool specification
.. ===========================================================================

=================================
dingwall-eco tool specification
=================================

1 Function
==========

dingwall-eco is a Tcl package that is loaded into the openroad shell after
detailed routing and extraction. It takes a routed, extracted, hierarchical
block to zero maximum slew, maximum capacitance and maximum fanout
violations and to clean hold in every mode and corner, and recovers setup
slack, within a cell area budget. Endpoints that are proved unfixable are
listed with their proof.

The tool decides every edit itself. OpenROAD's timer, database, legalizer,
router and extractor are used as engines. No stock repair command is called
to choose a fix.

Each run writes a change list that replays on a fresh copy of the routed
database, the edited database and hierarchical netlist, and a report that
gives a reason for every violation that is left.

The inputs and outputs are listed in the following table.

============================ ======= ==============================================
Item                         Dir     Form
============================ ======= ==============================================
Routed database              in      .odb with its module hierarchy, after detailed routing
Netlist                      in      hierarchical Verilog written from that database
Liberty                      in      one list of files for each corner, every Vt flavour allowed
SDC                          in      one file for each mode
SPEF                         in      one file for each corner, from the flow's extraction
Configuration                in      one Tcl file (section 4)
Change list                  out     ``changes.tcl`` (section 7)
Edited database and netlist  out     ``eco.odb``, ``eco.def``, ``eco.v``
Report                       out     ``report.txt`` and ``report.json`` (section 13)
============================ ======= ==============================================

2 Operation
===========

A scene is one mode at one corner. The master session is the openroad shell
in which the user loads the tool. It holds the database that is edited, the
occupancy and congestion maps and every decision. Each scene is timed in a
scene session of its own (section 5), so that generated-clock latencies of
different corners never mix.

A run is a sequence of rounds. A round is repair (section 8), placement of
the edits (section 10), routing (section 11), extraction of every corner and
reloading of the scenes (section 12). Two routed rounds are run by default.
A last round then uses only Vt swaps to footprint twins, which need no new
wires, on the final extracted parasitics.

3 Commands
==========

The commands are defined in the ``eco`` namespace and exported into the
global namespace when ``eco/dingwall_eco.tcl`` is sourced. They are listed in
the following table.

========================================== =============================================================
Command                                    Function
========================================== =============================================================
``eco_load -config FILE``                  read the configuration and inputs, start the scenes, run the parasitic check
``eco_repair [-mode MODE]``                run the repair passes of one round (normal, vt_only or extra)
``eco_place_route``                        place, legalize and route the edits of the round
``eco_extract``                            extract every corner and reload the scenes
``eco_write -dir DIR``                     write the change list, database, DEF, netlist and report
``eco_replay FILE``                        apply a change list to the loaded routed database
``eco_run -config FILE -dir DIR``          every round end to end, then ``eco_write``
``eco_close``                              stop the scene sessions
========================================== =============================================================

Every command returns normally on success and raises a Tcl error whose
message starts with ``ECO-`` and a number on failure (section 16). A failing
command leaves the database as it was before the command.

4 Configuration file
====================

The configuration is a Tcl file evaluated in a safe interpreter that knows
only the commands below. Relative paths count from the file's folder, and
``$NAME`` in a path is the environment variable NAME (``$FLOW_HOME``).
Nothing in the tool names a test block: everything that belongs to a block
is in its configuration.

=================================================== =====================================================
Command                                             Meaning
=================================================== =====================================================
``design NAME``                                     top module name
``database FILE``                                   routed .odb
``netlist FILE``                                    hierarchical Verilog of that database
``corner NAME -role slow|typical|fast``             one corner; ``-liberty {FILES}``, ``-spef FILE``,
                                                    optional ``-rcx_rules FILE``
``mode NAME -sdc FILE``                             one mode; optional ``-vars {NAME VALUE ...}``
                                                    set as Tcl globals and env before the SDC is read
``cells -buffer {MASTERS} -delay {MASTERS}``        masters that may be inserted
``cells -dont_use {PATTERNS}``                      masters that may never be chosen
``cells -dont_use_file FILE``                       the same, one pattern a line, ``#`` for comments
``dont_touch -nets {PATTERNS}``                     user-marked nets
``dont_touch -instances {PATTERNS}``                user-marked instances
``option NAME VALUE``                               a setting from the table below
=================================================== =====================================================

Every corner needs a Liberty list and a SPEF. At least one corner has the
slow role and one the fast role. Every mode is timed at every corner.

The options are listed in the following table. The values are the defaults.

========================== ========== ============================================================
Option                     Default    Meaning
========================== ========== ============================================================
area_budget_pct            3.0        cell area growth allowed, of the start's standard-cell area
hold_margin_ps             auto       hold target margin (section 8.6)
slew_margin_pct            auto       slew and capacitance target margin (section 8.6)
setup_hold_cost_ps         10         hold slack that a setup edit may consume, priced (section 8.3)
electrical_setup_cost_ps   5          setup slack that an electrical edit may consume (section 8.3)
electrical_tns_cost_pct    5          total negative slack that last-resort electrical edits may consume
                                      over the run, in percent of the run start's (section 8.3)
site_radius_um             10         site search radius around the pin
congestion_limit           0.90       GCell usage above which added demand is refused
macro_near_um              10         distance from a macro within which hold edits are reported (section 13)
routed_rounds              2          routed rounds before the Vt-only round
extra_rounds               3          further small routed rounds on kits without Vt twins
parasitic_tol_ff           0.01       absolute tolerance of the parasitic check
parasitic_tol_pct          0.1        relative tolerance of the parasitic check
scene_tolerance_ps         1.0        tool against measurement script on the start
max_unfixable              10         endpoints that may be listed unfixable
threads                    6          scene sessions that load their design at once (every session is started)
route_threads              15         router threads
decision_seconds           540        decision time of one round (section 8.1)
rerun_hold_ps              none       hold shift measured in a rerun with no edits, in ps (section 8.6)
rerun_slew_pct             none       slew shift measured in a rerun with no edits, in percent (section 8.6)
========================== ========== ============================================================

An unknown command or option, a missing file, a corner without SPEF or
Liberty, or a mode without SDC stops ``eco_load`` with an error before any
session starts.

5 Scenes and the scene protocol
===============================

5.1 Scene sessions
------------------

Each scene runs in an openroad process of its own, started by the master
with ``open |openroad -no_init -no_splash -exit eco/scene_server.tcl`` in
read-write mode. A scene session reads the same routed database as the
master (``read_db``), the Liberty of its corner, the SDC of its mode and the
SPEF of its corner with ``read_spef -keep_capacitive_coupling``. That read
keeps coupling capacitance at pin nodes, which the plain read drops in a
hierarchical database (the known read_spef defect on hierarchical
coupling). In the OpenROAD build in use, a hierarchical database still
loses the whole parasitic network of a net that crosses a module boundary,
because the timer looks parasitics up through the driver pin's module net
while read_spef stores them under the flat net. Every net that the
parasitic check (section 6) finds short is therefore given a reduced
pi-Elmore model computed from its own ``*D_NET`` record, with coupling
grounded, and looked up by its driver pin; the check is then run again and
must pass. Clocks are propagated as the SDC sets them.

Scene sessions never decide. They apply the edits that the master sends,
which are the exact lines of the change list, and answer queries.

5.2 Framing
-----------

The master writes one request per line on the session's standard input::

    SEQ VERB ARG ...

SEQ is a positive integer that rises with every request. The rest of the
line is a Tcl list. The session answers each request with one header line,
then exactly NBYTES bytes of payload, then a newline::

    @@ECO SEQ ok NBYTES
    @@ECO SEQ error NBYTES

Any other line on the session's standard output (tool messages) is copied
to the scene's log file and otherwise ignored. A reply with another SEQ, a
session that exits, or no reply within the time-out is an error of the
tool (ECO-0502).

A request that every scene must answer is written to every session before
any reply is read.

An ``edits`` request carries the steps of a whole batch in order. The
session stops at the first step that fails and names it in the error, and
the steps before it stay applied. The master has applied every step of a
batch already, so a refused step means that the session no longer holds
the master's design, and the round stops with ECO-0502 (ECO-0201 where a
restored net is short of its SPEF total).

5.3 Verbs
---------

The verbs are listed in the following table. Payloads are Tcl lists or
dicts. Times are in ps, capacitance in fF, slew in ps, areas in um2.

========================= ================================= =======================================================
Verb                      Arguments                         Reply
========================= ================================= =======================================================
``load``                  dict of db, liberty, sdc, spef,   dict: scene, nets, instances, seconds
                          mode, corner, vars
``check_parasitics``      tolerances                        dict: checked, short (list of net, loaded, spef, missing),
                                                            unannotated, unmatched
``edit``                  one change-list line              ``ok``
``edits``                 list of steps, each ``save`` or   list of the steps' replies (``ok`` for an edit)
                          ``restore`` with a list of nets,
                          or ``edit`` with a line
``save_parasitics``       list of nets                      count saved
``restore_parasitics``    list of nets                      list of net, restored total
``estimate``              list of nets                      list of net, estimated total
``summary``               none                              dict: wns, tns, hold_wns, hold_tns, hold_count,
                                                            setup_count, slew_count, cap_count, fanout_count
``setup_slack``           none                              dict: wns, tns, setup_count
``violations``            kind (slew, cap, fanout, hold,    list of dicts: object, value, limit, slack
                          setup), limit count, threshold
``slacks``                list of pins                      list of pin, setup slack, hold slack
``electrical``            list of nets                      list of net, worst slew slack, cap slack, fanout slack
``path``                  endpoint pin, setup or hold       list of stages: pin, cell, master, delay, slew, net
``area``                  none                              standard-cell area
``clock_nets``            none                              names of the nets of the mode's clock network
``quit``                  none                              ``ok``, then the session exits
========================= ================================= =======================================================

``violations`` lists the objects whose slack lies below the threshold, worst
first. The threshold is 0 when it is not given, so that only true
violations are listed. A threshold above 0 (ps for slew, setup and hold, fF
for capacitance, loads for fanout) also lists the objects that meet their limit by less than
it, which is how repair holds the margins of section 8.6.

6 Load and parasitic check
==========================

``eco_load`` reads the configuration, the routed database with its module
hierarchy and the netlist. The netlist is read as structural Verilog and
compared with the database module by module, as in section 7.4. Every
instance must have its database cell, and every port bit and instance pin
must share a net with the pins that share its module net in the database.
A netlist that disagrees stops the load with ECO-0102, and so does one
that lacks a feedthrough of the database. Where the modules agree but
their nets, followed through the hierarchy, do not give the database's
flat nets, the fault lies in the database's module nets, and the load
stops with ECO-0206.

Every load must also reach the driver of its flat net through the module
nets and ports, because the scenes time the hierarchy. A load that the
module nets cut off from its driver loses its clock or its arrival in every
scene, and its paths drop out of the figures without any error. OpenROAD's
tree builder and repair steps leave such loads (split clock leaf nets, and
buffered nets whose loads keep the old module net), so the tile's start is
repaired before the tool runs (scripts/start.tcl), and the load stops with
ECO-0206 on any load still cut, naming the nets.

It then starts one scene session for each mode and corner, and each scene
runs the parasitic check. For every signal net, the check compares the
capacitance that the timer has loaded for the net with the total of that
net's ``*D_NET`` record in the SPEF, coupling included. The total of a
record is the sum of its ``*CAP`` entries, with each coupling capacitor
counted once as grounded. This is what a flat read of the same SPEF gives.

The check fails on any of the following.

* A net whose loaded capacitance is short of its SPEF total by more than
  ``parasitic_tol_ff`` plus ``parasitic_tol_pct`` of the total.
* A net with loads that carries no parasitics.
* A ``*D_NET`` that matches no net of the netlist.

The error (ECO-0201) lists the corner, each net and the missing
femtofarads. Nothing is edited before the check passes in every scene.

The tool's figures for the start (WNS, TNS, hold and electrical counts) must
agree with the measurement script's (section 15) within
``scene_tolerance_ps`` in every scene, and so must its figures for the
result against the measurement of the written database, extracted afresh.

7 Edits and the change list
===========================

7.1 Primitive edits
-------------------

Each edit names its instances, nets and masters by their full hierarchical
names, and its locations in database units. The primitive edits are listed
in the following table.

================ ======================================================== ==========================================
Edit             Arguments                                                Inverse
================ ======================================================== ==========================================
``resize``       ``-inst I -from M0 -to M1``                              resize back to M0
``buffer``       ``-inst B -master M -net N -new_net N1 -loads {PINS}``   remove B, loads back on N
                 ``-at {X Y}``
``clone``        ``-inst C -of D -master M -new_net N1 -loads {PINS}``    remove C, loads back on D's net
                 ``-at {X Y}``
``swap_pins``    ``-inst I -pins {P Q}``                                  swap again
``diode``        ``-inst A -master M -pin PIN -at {X Y}``                 remove A
``place``        ``-inst I -at {X Y} -orient O``                          place at the old location
================ ======================================================== ==========================================

``resize`` covers Vt swaps and size changes between masters of one
function. A ``buffer`` edit inserts B on net N and moves the listed load
pins to the new net N1, which B drives. A ``clone`` edit copies driver D
and moves the listed loads of D's output net to the clone. Its inputs join
D's input nets. ``place`` records where legalization put a new or resized
cell. New instances and nets are created in the module of the first load
pin, and their full names carry that module's path (``u_ctrl/eco_1_2``).
Loads in modules below it are reached through new input ports, which the
inverse removes. No output port is made: an edit whose loads would need
one is refused, and the loads are split or listed from the enclosing
module first. Block ports are never loads of a new cell.

7.2 Change list format
----------------------

The change list is a Tcl script. It starts with the design's name and the
checksum of the routed database that it applies to, then holds one line per
surviving edit in the order applied, and ends with the count::

    eco::begin -design compute_tile -checksum 5f0c...e1 -version 1
    eco::edit 1 resize -inst u_array/g_row[3].u_mac/_0412_ -from NAND2xp5_ASAP7_75t_R -to NAND2xp5_ASAP7_75t_L
    eco::edit 2 buffer -inst u_ctrl/eco_1_2 -master HB2xp67_ASAP7_75t_R -net u_ctrl/n41 -new_net u_ctrl/eco_1_2_n -loads {u_ctrl/_311_/D} -at {41040 18900}
    eco::edit 3 place -inst u_ctrl/eco_1_2 -at {41040 18900} -orient R0
    eco::end -edits 3

The checksum is the SHA-256 of a canonical listing of the database's
design: every instance (name, master, location, orientation, placement
status) and every net (name, sorted connected pins), in name order. It does
not depend on the file's bytes or on wires. ``eco_replay`` refuses a change
list whose checksum differs from the loaded database's (ECO-0301), and a
line that does not parse or an edit that names a missing object stops it
(ECO-0302). In both cases the database is left untouched.

7.3 Exact inverses and dependencies
-----------------------------------

Every applied edit is stored with its inverse. Edit B depends on edit A when
B names an instance, net or pin that A created or reconnected. Undoing an
edit first undoes its dependants, newest first, and the inverses are applied
newest first. An edit that is displaced (section 8.4) is undone with its
dependants, and the dependants are proposed again on the restored netlist.
Only surviving edits are written to the change list, renumbered in order.

Before an edit changes a net, every scene saves that net's extracted
parasitics. The inverse restores them, and the restored total is checked
against the SPEF. This keeps a backed-out edit from leaving the original net
on an estimate that hides its violation. A net that is back on the pins of
its SPEF record is given the record itself, not the saved reduced models,
because a state saved after an earlier edit of the net's cells can hold
reduced models without a wire network, which the timer reads as no wire
capacitance.

An edited net whose driver is unchanged keeps its extracted wires. A pin
that left the net leaves its branch, which is cut back to the remaining
pins, and a pin that joined hangs on the node of the nearest extracted pin
by a stub of the length class's capacitance and resistance per micron. A
buffer placed at the far end of a long net thus still sees the long trunk.
A new net is estimated as a trunk from its driver to the centre of its
loads and a branch from there to each load, with the wire capacitance of
its length class shared by length and the class's resistance per micron.
The classes are fitted on each scene's own SPEF at load.

7.4 Netlist
-----------

``eco_write`` writes ``eco.v`` with OpenROAD's hierarchical writer and then
completes it. That writer joins each output port to its module net by an
``assign`` when their names differ, but writes nothing for an input port
whose name differs from its net's. Where the flow removed the buffers of a
feedthrough and kept the module net under the output port's name, the
output is left undriven although the database joins the two ports. On the
reduced tile this loses all 32 bits of ``bus_if``'s ``bus_rsp_rdata``.

The written file is read back and compared with the database module by
module. A database net that the netlist splits into parts, of which no
more than one holds a driver, is joined by one ``assign`` from the driven
part to an output port or wire of each other part. The statement is placed
before the module's ``endmodule`` and names the bits as the writer does
(``assign bus_rsp_rdata[0] = rsp_data[0];``, ``assign \h[0]  = \e[0] ;``).
Two splits are accepted without a statement, because they lose no
connection:

* input ports that the hierarchy repair left on one module net, where the
  parent puts all of them on one net, and
* two module nets of one flat net, which the writer joins by their name.

The completed file is read back again. It must then match the database in
every module, and its nets, followed through the hierarchy, must give the
database's flat nets. Otherwise it is left as ``eco.v.bad`` and the command
stops with ECO-0104. Cells without signal pins (taps, fill, decaps) take no
part in either comparison. The start script writes the start's netlist in
the same way, after it has moved the tree builder's dummy loads that sit on
nets without module nets into their driver's module.

8 Repair
========

8.1 Passes
----------

Repair runs in passes over all scenes: electrical, setup, hold, then a final
electrical, setup and hold pass, because setup fixes can create hold and
slew violations, and slew fixes can add a stage to a critical path. Each
pass proposes a batch of candidates, applies the batch in every scene,
times it, and backs out every edit that breaks the acceptance rule
(section 8.3).

The setup pass takes the violating endpoints worst first, each in the scene
where it is worst, and reads its worst path there. Each endpoint puts its
first untried candidate into the batch, unless that candidate shares a net
or an instance with one already in it. An endpoint gets at most 12
candidates in the first setup pass of a round and 12 more in the final
one, and each pass ends after 40 batches or 900 s.

The electrical passes take each violating net once, at its worst violation
over the scenes, worst first, and a net gets at most 6 candidates a round.
Once the final electrical pass has no untried candidate left, it tries
again, as last-resort edits, the moves of each net that the setup part of
the acceptance rule refused in this round, at most 3 more a net, under the
last-resort limits of section 8.3. In a later round, the moves that failed
for a net in the round before come after its other moves, so that the
limit does not hold a net to the same six moves in every round. The slew,
capacitance and fanout bars are absolute and the setup bar is relative to
the start, so a fix that costs a critical path more than
``electrical_setup_cost_ps`` is worth keeping, and the final setup pass
that follows can win the slack back.

A round's decisions are also held to ``decision_seconds``. The round's
preparation comes first, and each pass then stops once the round has spent
its cumulative share of what the preparation left of that time, which is
15% at the end of the electrical pass, 40% after setup, 60% after hold, then
68%, 76% and 95% after the final electrical, setup and hold passes, so
that time an early pass leaves goes to the later ones. The final hold
pass gets the largest late share because hold is a bar with no
allowance, and it must also clear what the final setup pass charged.
The hold proof of section 9 and the hold pass after it stop once the round
has spent the whole of ``decision_seconds``. The proof takes the violating
endpoints worst first, one at a time, and an endpoint that it did not
reach is not listed as unfixable and keeps the reason of its attempts. A
batch already being evaluated, or the endpoint in hand of the proof, runs
to its end, so the default of 540 s leaves a minute
below the runtime bar of ten minutes. The preparation (the figures of
every scene, the review of section 12, the measurement of the insertable
cells and the Vt flavours, and the area budget) counts against
``decision_seconds`` but cannot be stopped; where it alone spends the
figure, every pass stops at once. At full size it can take longer than
15% of the figure, so shares of the whole would leave the electrical pass
nothing. The report gives each round's preparation beside its decision
time. An endpoint whose worst
path the scene cannot report gets no moves in that round, and that is its
reason in the report.

A batch is evaluated as follows.

1. The slacks of the watched pins and the electrical figures of the watched
   nets are read in every scene, and for a setup batch also the setup
   figures of the slow scenes (``setup_slack``).
2. Every candidate is applied in the master, and the batch reaches each
   scene as one ``edits`` request.
3. The slacks and electrical figures are read again, each candidate is
   judged on its own pins and nets, and the rejected ones are backed out
   together in one ``edits`` request.
4. The whole-batch rule of section 8.3 is checked on the setup figures of
   every scene. While it fails, the newer half of the batch is backed out,
   the older half is settled, and the newer half is applied again and
   settled on top.

8.2 Moves
---------

The moves for each kind of violation are listed in the following table, in
order of preference.

======================== ==================================================================================
Violation                Moves
======================== ==================================================================================
Max slew, capacitance,   upsize the driver where sites are free, then swap it to a faster twin; clone the
fanout                   driver where none of its nets is dont-touch, the moved loads then hanging on the
                         clone with no stage added, placed half-way to them where they lie far off (as
                         below), else at their centre; split the loads with a buffer placed on the net's
                         routed trunk, half-way from the driver to the moved loads where their centre lies
                         more than twice ``site_radius_um`` from the driver, then among them; with the three
                         largest buffers, also move every load of the farthest load's module that lies more
                         than twice ``site_radius_um`` from the driver
Setup                    Vt swaps on the worst path: every driving stage to its fastest twin, then every stage to
                         its nearest faster twin, then each stage alone; then upsize each stage, swap equivalent
                         pins, buffer a high-fanout net, clone the driver
Hold                     delay cell or buffer at the endpoint pin, or at a fan-in pin shared by several
                         violating endpoints; then Vt swap toward a slower flavour
======================== ==================================================================================

A net with a single load gets no clone, and its split is a repeater,
half-way to the load where it lies far off. A split tries one buffer of
each size, smallest first, each in its
fastest flavour by the measured order of the Vt flavours (below). A slower
twin has the same footprint and drives no better, so it is not tried, and
the attempt limit of a heavy net is not spent on the flavours of one weak
buffer. The three largest buffers of the module move are the three largest
sizes.

Vt swaps come first, because a footprint twin needs no new site and no
reroute and leaves the extracted wires exact. Single swaps and the later
moves take the path's stages in order of falling delay. Upsizes never pick
a delay cell or one of its twins.

The order of the Vt flavours is measured at the start of each round. Every
twin of up to three stages of the worst setup path is tried in the scenes
alone, and the setup slack at the stage output in the slow scenes orders
the flavours. Each later Vt trial adds a vote for its pair of flavours, and
the votes, not the master names, decide which twin is faster. Until the
flavours are ordered, every twin is tried.

8.3 Acceptance rule
-------------------

An edit is kept only if all of the following hold in every scene at once.

* No scene's worst negative setup slack becomes worse than it was at the
  start of the round, or, once last-resort edits have taken it lower, than
  they left it. A scene whose worst slack is positive may lose slack
  but may not go negative. An electrical batch may make it worse by up to
  ``electrical_setup_cost_ps``, but never worse than at the start of the
  run.
* The edit improves its own target, the net's worst electrical slack or
  the endpoint's slack, in every scene where it violates.
* No new slew, capacitance or fanout violation appears on any net that the
  edit touches, the input nets of a cloned driver included.
* The area stays within the budget (section 8.4).
* A hold edit leaves every setup path through it with non-negative slack at
  the slow corners, or no worse than it was.
* An electrical edit may leave the setup paths through its driver (and,
  for a clone, through the drivers of its input nets) at the slow corners
  below zero, or below their own slack where that was
  negative already, by up to ``electrical_setup_cost_ps``, but never below
  the scene's worst negative slack at the start of the run (zero where the
  scene had none). A path that stays at zero or above is not limited. The slew,
  capacitance and fanout bars are absolute, while the setup bar asks for a
  share of the total negative slack, so a fix on a critical net that costs
  a few picoseconds is worth keeping.
* A last-resort electrical edit (section 8.1) may leave the setup paths
  through its driver at the slow corners down to the last-resort floor,
  or no worse than they were where they lay below it already, and its
  batch may not take a slow scene's worst negative slack below that
  floor. The floor is the scene's worst negative slack at the start of
  the run, raised by the setup estimate error (the 95th percentile of
  the previous round's setup slack error at edited pins, section 8.6, at
  least 2 ps) and by ``scene_tolerance_ps``, because the new nets are
  timed on estimates until the extraction. In each slow scene the
  last-resort batches of the whole run may together lower the total
  negative slack by at most ``electrical_tns_cost_pct`` of the scene's
  total at the start of the run, and never below a quarter of that
  total, which keeps the setup bar's 70% cut (section 15.1) with five
  points of the start's total for the noise of extraction and rerun. In
  a typical or fast scene a last-resort batch may add no setup violator
  and lose no total negative slack.
* A setup edit may consume hold slack on paths through it down to
  ``-setup_hold_cost_ps`` of violation. That cost is charged against the
  hold reserve. After the final hold pass no new hold violation remains.

8.4 Area budget
---------------

The budget is ``area_budget_pct`` of the start's measured standard-cell area.
Before any pass, the share that hold and electrical repair need is
estimated from the start's violations and reserved. Setup spends only what
is left. A hold or electrical edit that finds the budget full can displace
the setup edit with the least gain per unit area (section 7.3).

8.5 Dont-touch
--------------

Dont-touch nets are clock nets, nets that connect to a macro pin, and nets
that the configuration names. They keep their connectivity and every wire.
A driver or load of a dont-touch net can change only to a master with the
same footprint and pin shapes (a Vt twin). Dont-touch instances are clock
tree cells, macros and instances that the configuration names, and are never
changed. A hold violation at an SRAM input is therefore fixed upstream of
the driver of the SRAM pin net.

8.6 Margins
-----------

Hold and slew are repaired to target margins so that the reroute and
extraction of the last round do not undo them. An endpoint or pin that
meets its limit by less than the margin is repaired like a violation. With ``auto``, the hold
margin is the larger of the shift measured in a rerun with no edits (option
``rerun_hold_ps``; with ``none`` only the estimate error counts) and the
95th percentile of the estimated-to-extracted hold slack error of edited
nets in the previous round (at least 2 ps before the first extraction). The
slew margin is set the same way from slew, with ``rerun_slew_pct``.

The edited nets of a round are the nets that its surviving edits changed,
the new net of each buffer or clone included, apart from the nets of Vt
swaps to footprint twins. A swap keeps its cell's place, pins and wires,
so the scenes time its nets on their extracted wires, and at full size,
where swaps are most of the edits, their zero errors would fill the 95th
percentile and hide those of the estimated nets. Their load pins are timed at the end of the round's
repair and again after its extraction, and every pin with a hold check
gives one hold error in each scene. The setup slack error at the same pins
is kept apart and sets no margin, because a setup error says nothing about
how far a hold fix may fall short. It sets only the last-resort floor of
section 8.3.

9 Unfixable hold
================

An endpoint is listed as unfixable only with a proof in the report. At most
``max_unfixable`` endpoints may be listed. The proof covers every
combination of fixes, because delay split over several points can succeed
where each point alone fails, and speeding up a stage can make room for
delay elsewhere.

For one violating path, let D be its hold deficit at the fast corner, S its
setup slack at the slow corner, r the smallest slow-to-fast delay ratio of
the allowed delay cells and slower twins, and, for each stage i with a faster
twin or a larger size, u_s,i and u_f,i the delay that the speed-up saves at
the slow and fast corner. The path is unfixable if

    S < r * D - sum over i of max(0, u_s,i - r * u_f,i)

Otherwise a linear program is solved over every admissible point on the
violating paths. Its variables are the delay added at each point, the
slow-down of each stage by a slower twin, and the speed-up of each stage by
a faster twin or a larger size, each bounded by what the allowed masters
give. Every violating path must gain its deficit in every fast scene, and
every setup path through those points must keep the acceptance rule's setup
limit in every slow scene. The endpoint is unfixable only if the program is
infeasible. The report prints the figures of the test or the program's
infeasibility certificate.

An endpoint whose paths have no admissible point (every net dont-touch and
every cell at its slowest allowed twin) is listed under its own reason,
which names the dont-touch objects, and counts against the same limit.

10 Placement of edits
=====================

The occupancy map marks every site as free, cell, placement blockage or
macro halo. The site search looks outward from the pin up to
``site_radius_um``, never into a halo or blockage, and refuses a site whose
cell input pin would lie under a fixed wire of a dont-touch net on the pin's
layer (no pin access). A buffer can also stand anywhere along the routed
path of the net that it splits. A candidate with no legal site within the
radius is rejected with reason NO_SITE. An upsized cell grows into free
sites beside it, so that no other cell moves.

The congestion map uses the global router's GCell grid as the database
stores it, with the wider last GCell at the die's top and right edges.
Where the database has no grid, GCells of 15 pitches of the third routing
layer are laid from the die's corner. The capacity of a GCell is the
number of tracks that run through it on each counted routing layer in the
layer's preferred direction, less those taken by supply wires and vias,
macro obstructions and pins, and routing blockages. Capacity and usage are
summed over the horizontal layers and over the vertical layers, and
``congestion_limit`` applies to each direction. Routed wires are counted
as the global router counts them. A wire that crosses a GCell edge uses
one track there, counted half in the GCell on each side.

A candidate is scored by the change in demand that it makes in each
GCell. Both sides of the change are estimated in the same way. The pins of
each net that the edit changes are joined, before and after the edit, by
a minimum spanning tree over their GCells, and each connection takes one
of its two L routes. The route that runs through more of the GCells used
by the routed wires of the changed nets is taken, because their tracks
are freed for it, and otherwise the route whose fullest GCell is emptier.
A connection that the edit keeps therefore cancels, and a buffer placed on
the routed path of the net that it splits adds no demand. A candidate is
rejected (CONGESTION) when a GCell to which it adds demand ends above
``congestion_limit``. On nets of more than 64 pins only the connections of
the pins that change are estimated.

An undone edit takes off the demand that it added. The maps are built
again after every routed round and keep no demand of earlier edits, so the
demand of such an edit is estimated again in the same way. Edits are
undone newest first, and each one's demand is estimated just before its
own inverse is applied. A buffer on the new net of an earlier buffer is
then already gone, and its route is not taken off twice.

New and resized cells are legalized by detailed placement with every other
cell locked. The tool checks afterwards that no unchanged cell moved.
Fillers near the new and resized cells are removed before legalization,
and the gaps are filled again afterwards with the removed filler masters
and every other filler master placed in the block, so that a gap of any
width that the block's fillers can fill is filled. A gap that none of them
fits fails the round (DPL-0002), and the round is restored.

11 Routing, checkpoint and restore
==================================

The database at the start of each round is written as a checkpoint. Routing
holds every untouched net: in a scratch session read from the DEF, the
untouched nets are made special with their wires as special wiring, only the
changed nets are routed, and their wiring is spliced into the database.
Where the changed nets cannot route clean, non-dont-touch neighbours at the
markers are released and routed with them. Dont-touch nets are never
released. After every route, every dont-touch net's wires are compared with
the start and must match exactly (ECO-0403 otherwise).

The router does not hold a routed corner to the corner spacing of special
wiring, so its own count of violations says nothing about the held
neighbours. After every scratch route, and once more after the splice, the
routed nets are therefore checked with the router's checker
(``drt::check_drc``) in a session of its own, prepared as the sign-off
prepares a design: every net is ordinary routed wiring with no guide and no
dont-touch flag, up to the top routing layer, and each wire is rewritten
with one path for each segment, via and patch, because the checker misreads
a path that goes on through a via. A marker counts when it names a routed
net and shows at each of three check tile sizes, because the checker
reports false markers where a tile edge parts a via from its wire. The
markers of a scratch route's check count as the router's own, so that a
non-dont-touch neighbour that they name is released for the next attempt.
A neighbour named by a corner-spacing marker, a dont-touch net included,
is not released, because
releasing it only moves the conflict to that neighbour's own held
neighbours. The next attempt routes the same nets with that neighbour's
wires read as ordinary wiring marked FIXED, which the router keeps and
holds its routes to by every rule, corner spacing included. Its wires are
never spliced, so a dont-touch net keeps its own and the comparison with
the start still holds. Only such
neighbours are held this way, because the router computes pin access for
every pin of a fixed net, which takes minutes when every net of a full die
is fixed. They gather over the attempts of a window, and an attempt with
such neighbours sees the whole die, because a neighbour that crosses the
window's edge could only be held as special wiring in the window. Markers
left after the last attempt are a route failure, as described below.

The checker reads the whole design again for every run, so the check
session keeps only what lies near the routed wires. Supply rails are cut
there, and a supply via array (a rail's stitching via can hold thousands of
cuts) is replaced by its parts whose cuts lie near them, each cut in its
own place. A cut end of a rail lies at least the margin away from every
routed wire, which is several times the longest rule distance of the kit.
The figures of the check are given in the following table.

=============================== ==================== ==============================================
Figure                          Value                Note
=============================== ==================== ==============================================
Check tile sizes                17.0, 21.3, 13.1 um  the sign-off's sizes for ASAP7
Margin around routed wires      0.5 um               instances, signal paths and rails kept
Margin for supply vias          0.2 um               supply vias kept
Threads                         ``route_threads``    option of section 4
=============================== ==================== ==============================================

On another kit the sign-off's own tile sizes must be set in
``eco::route::tile_sizes``.

When a route fails, only the edits at the markers are undone, their sites
are recorded and refused for the rest of the run, and the remaining edits
are routed again. Markers left after the last attempt, and markers that
only the check of the spliced design finds, are such a failure. A marker
that names a net of an edit goes to that edit. A marker that names only
released neighbours goes to every edit with a pin within the window margin
(5 um) of it, or to the nearest edit when none is that close, because
releasing that edit's nets is what rerouted the neighbours. Before the
remaining edits are routed again, every neighbour released by the failed
route gets back the wires that it had before that route, and the nets of
every edit undone in the round so far are routed with the remaining ones,
because their last wires may have been laid around a neighbour that now
has its old wires again. The cells of the undone edits are legalized again
with the remaining ones and their places go into the change list, because
undoing an edit does not take a cell back from where the legalizer moved
it. This is repeated up to three times in a round.

A check that cannot run (no design, no report, an unread report line, a
marker count that differs from the report) stops the route with ECO-0402.
A failure that this does not clear, an antenna failure or an extraction
failure restores the checkpoint in the master and restarts the scene
sessions. Within ``eco_run``, a round whose markers remain after the retries is
undone whole in this way, its repairs are lost, and the run goes on with
the next round from the checkpoint. Any other ECO-0402, such as a check
that cannot run, stops the run.

The database and DEF are written straight after routing, before
extraction.

12 Extraction and rounds
========================

Every corner is extracted with the rules that the sign-off uses, and the
scenes are reloaded with the new SPEF. The scene sessions are closed while
the master routes and extracts. The first round fixes almost everything on
estimates; later rounds fix what extraction showed. After ``routed_rounds``
routed rounds, a last round uses only Vt swaps to footprint twins. No delay
cell can be inserted in that round, so its setup edits may spend no hold
slack (``setup_hold_cost_ps`` counts as 0). On a kit without Vt twins, up
to ``extra_rounds`` further routed rounds are run instead, each with only
the edits that the last extraction calls for.

Every round after the first reviews the edits of the round before on the
new extraction, on every kit. An edit that made its violation worse is
undone. Worse means a slack below the one that the edit's first target had
in a scene just before the edit. Vt swaps to footprint twins are not
reviewed: a swap keeps its cell's place, pins and wires, so the extraction
holds no error of its own estimate, a target of it that reads worse got so
through other edits, and undoing the swap would make it worse still. The
nets of an undone edit are routed with the round's own edits, and a
restore of the round's checkpoint brings the undone edits back. The
Vt-only round is not routed, so it undoes nothing and keeps the worsened
edits, which the report's notes count.

13 Report
=========

``report.txt`` is for reading and ``report.json`` for tools. For each scene
they give, before and after, the counts and worst figures of slew,
capacitance, fanout, hold and setup, total negative setup slack and cell
area, then the area spent by kind, the time of each round's decisions,
every violation left and the hold edits next to macros. For each round
whose edits were extracted, the report gives the count, median and 95th
percentile of the estimated-to-extracted error at the loads of its edited
nets, hold and setup slack each in ps and slew in percent of the limit
(section 8.6).

The figures after, and the violations left, come from fresh scene
sessions: ``eco_write`` writes the database as it stands, restarts every
scene on it and the last extraction's SPEF, and times it there. Where a
fresh figure differs from the old session's by more than
``scene_tolerance_ps`` (or a count differs), the report's notes name the
scene and both figures.

Every violation left has one reason code from the following table. A
violation with no reason is a defect of the tool.

======================== ===========================================================================
Code                     Meaning
======================== ===========================================================================
UNFIXABLE_HOLD           proved unfixable (section 9); the figures follow
NO_ADMISSIBLE_POINT      no admissible point on its paths; the dont-touch objects follow
DONT_TOUCH               the violating object is dont-touch and no Vt twin helps
NO_SITE                  no legal site within the radius for any candidate
CONGESTION               every candidate pushed a GCell over the limit
AREA_BUDGET              the budget was spent
REJECTED_IN_SCENE        every candidate broke the acceptance rule; the scene and the rule follow
NO_IMPROVING_MOVE        no move improved it (setup)
ROUTE_FAILED             its edits could not be routed clean
======================== ===========================================================================

ROUTE_FAILED stands wherever an edit for the violation failed to route.
Otherwise, where the moves for one violation met different outcomes,
DONT_TOUCH stands if any move met it, then REJECTED_IN_SCENE if any
candidate was refused in a scene, then AREA_BUDGET if any move found the
budget spent. NO_SITE and CONGESTION stand only where every move met them.
A setup violation whose moves found the budget spent is given AREA_BUDGET.

The detail of REJECTED_IN_SCENE is a scene, a space and the token of the
rule that refused a candidate there (``func:SS setup_floor``). A refusal
that belongs to no one scene gives the scene of the violation, the token
and, for most, a short text (``func:SS extraction worse after
extraction``). A setup violation keeps NO_IMPROVING_MOVE with only the
scene, or that text, as its detail. Each token names a part of the
acceptance rule (section 8.3) or another check that refuses an edit, as
listed in the following table.

==================== ===================================================================================
Token                Rule that refused the edit
==================== ===================================================================================
new_electrical       a net that the edit touches gained a slew, capacitance or fanout violation
no_gain              the edit did not improve its own target in a scene where it violates
setup_floor          a hold or electrical edit took a setup path through it below its floor (section
                     8.3), or no delay chain fits within the setup slack at the hold pin
last_resort_floor    a last-resort edit, or its batch, went below the last-resort floor
hold_cost            a setup edit took a hold path through it below ``-setup_hold_cost_ps``
hold_charge          a setup edit whose hold cost the final hold pass did not recover was undone
batch_wns            the batch took a scene's worst negative setup slack below its limit
batch_tns            a setup batch lowered the total negative slack of a slow scene
tns_budget           a last-resort batch spent more than the run's ``electrical_tns_cost_pct``
new_violator         a last-resort batch added a setup violator or lost total negative slack in a
                     typical or fast scene
extraction           the review of the next round (section 12) found the edit worse after extraction
plan                 the hold proof's plan (section 9) needs delay cells, or a resize beyond the Vt
                     twins, in the Vt-only round, or more delay at a point than the longest chain gives
chain_limit          no delay chain of up to four cells covers the hold need at the pin
database             the database refused an edit line (ECO-0302)
no_candidate         no candidate was evaluated
==================== ===================================================================================

The detail of a slew, capacitance, fanout or hold violation ends with
the moves tried and the outcome of each, in the order tried (``tried:
upsize NO_SITE, buffer REJECTED_IN_SCENE func:SS setup_floor``). The
detail of a REJECTED_IN_SCENE entry is given there only where it starts
with a scene. Repeats are counted and at most eight entries given. A
last-resort edit is named by its move with ``last_resort:`` in front
(``last_resort:split:BUFx2``).

Hold edits next to a macro are listed with the usage of their GCell, so
that hold fixes beside the SRAMs can be judged against
``congestion_limit``. An edit is listed when its instance stands within
``macro_near_um`` of a placed macro, or when it drives a macro input or
the driver of one. Its GCell is the one under the instance's centre. The
usage at the start comes from the map built on the routed start, and the
usage now from the routed wires of the database as it is written. Where
the edit's new net has not been routed, the estimate of the live map is
given instead. ``report.txt`` lists these edits in its fifth section, with
usage as tracks used over tracks available. In ``report.json`` they form
the array ``macro_fixes``, beside ``macro_near_um`` and
``congestion_limit``, and each entry has the fields of the following
table.

=============================== ====================================================================
Field                           Meaning
=============================== ====================================================================
id                              number of the edit in the change list
verb                            buffer, clone, diode or resize
instance, master                the edit's instance and its master now
endpoints                       hold endpoints that the edit serves
x_um, y_um                      lower-left corner of the instance (um)
gcell                           column and row of the GCell
macro, distance_um              nearest placed macro and the gap to it (um)
link                            ``drives`` (a macro input), ``feeds`` (the driver of one) or empty
start_h_used, start_h_cap       horizontal tracks used and available at the start
start_v_used, start_v_cap       vertical tracks used and available at the start
start_ratio                     larger of the two usage fractions at the start
now_h_used, now_h_cap           horizontal tracks used and available now
now_v_used, now_v_cap           vertical tracks used and available now
now_ratio                       larger of the two usage fractions now
now_from                        ``routed`` or ``estimate``
=============================== ====================================================================

14 Budgets
==========

The main sizes are derived in the compute tile's specification. The tool's
own limits are these. The area budget is 3% of the start's measured
standard-cell area. Memory is one database and one SPEF for each scene
session, about 3 GB each at 48,000 cells, so six scenes and the master
take about 21 GB while deciding, and the sessions are closed while the
router runs. A round's decisions must take minutes; reroutes are excluded.

15 Bars and measurement
=======================

15.1 Bars
---------

The bars are judged on the whole block after extraction, by tools in a fresh
process. They are listed in the following table.

============================= ===========================================================================
Bar                           Figure
============================= ===========================================================================
Max slew, max capacitance     zero violations in every scene
Hold                          zero violating endpoints in every scene, apart from at most ten listed with a proof
Setup                         slow-corner TNS cut by at least 70% from the start, worst slack no worse, compared exactly
Area                          cell area growth at most 3%
Other violations              no worse than a rerun with no edits (section 15.4)
Agreement                     the tool's figures for the start and for the result within ``scene_tolerance_ps`` of the measurement
Runtime                       decisions of one round at most 10 minutes at 48,000 cells, reroutes excluded
============================= ===========================================================================

15.2 Measurement
----------------

The measurement script (``scripts/measure.tcl``) runs in a fresh openroad
process for each scene. It reads the scene's Liberty and the routed
database, replaces the database by its flat form read back from DEF, as
the sign-off reads a layout, and reads the SDC and the SPEF. On the flat
design the plain SPEF read grounds each coupling capacitor on both of its
nets, so no capacitance is lost, and the parasitic check of section 6 must
pass on every net. The script fails if any register or macro clock pin has
no clock, then gives WNS, TNS, hold violators and worst hold, slew,
capacitance and fanout violators and cell area. With ``-p`` it reads the
hierarchical database plainly instead, which the parasitic check must
reject (the hierarchical coupling loss of section 6).

Every slew, capacitance and fanout violator is also written out with its
pin, net, figure and limit, and the scene fails if the check reports list
a different number of pins than the timer counts, or hold a line that does
not parse. A violator is dont-touch for one of the reasons in the
following table, which are the rules of section 8.5.

======================================== =================================================================
Reason                                   Net of the violating pin
======================================== =================================================================
``clock net (MODES)``                    a net of the clock network of any mode, found as the tool finds it
``pin of macro INST``                    connects to a pin of a macro
``dont-touch instance INST``             connects to a pin of an instance that the configuration names
``dont-touch net``                       named by the configuration
``unconnected pin``                      none, as at the output of a clock tree's dummy load
======================================== =================================================================

A clock net of one mode is dont-touch in every scene, so ``measure.sh``
joins the clock nets of all modes before it writes each scene's list
(``MODE_CORNER_dont_touch.tsv``) and counts it in the table's
``dont_touch_count`` column. A block port alone makes no net dont-touch,
because the tool can resize the driver of an output port or buffer the
loads of an input port.

15.3 Freeze gate
----------------

A start whose violators lie on dont-touch nets can never meet the slew and
capacitance bars, because the tool never edits those nets. ``make freeze``
runs ``scripts/freeze.tcl`` on the full start's measurement. It fails
unless every scene of the configuration has a list, the list parses and
agrees with the table's count, and no list holds a row. Only then does it
write the freeze manifest (``scripts/manifest.sh write``). With ``-check``
it judges a measurement and writes nothing.

15.4 Other violations
---------------------

The result is compared with the no-edit rerun (section 8.6) on the figures
in the following table. A measured slack or count may be worse than the
rerun's by no more than the rerun's own shift from the start in the same
scene, which is taken as its noise, and a worst slack that stays positive
counts as no violation. Sign-off is not run on the start, so its figures
have no noise allowance.

================================ ======================================= =========================================
Figure                           Source                                  Allowed against the rerun
================================ ======================================= =========================================
Worst setup and hold slack       measurement, every scene                rerun's slack less its noise
Setup, hold and fanout violators measurement, every scene                rerun's count plus its noise
Router markers                   sign-off routing, ``router_violations`` no more than the rerun's
Opens, shorts, wires outside die sign-off routing items                  no more than the rerun's
Placement legality               sign-off placement, every item          every item passes
Antennas                         sign-off antenna                        clean, or not applicable on both
================================ ======================================= =========================================

Sign-off's routing, placement and antenna checks are run on the result's
and on the rerun's database, and ``bars.tcl`` takes their two
``report.json`` files after its other arguments. ``make bars`` does this
for either size. At full size the same steps can be run by hand, each
sign-off run in the background with its own output folder::

    signoff run signoff/compute_tile.toml --only routing,placement,antenna \
        -D final_odb=build/compute_tile/full/eco/out/eco.odb --out build/compute_tile/full/signoff/eco
    signoff run signoff/compute_tile.toml --only routing,placement,antenna \
        -D final_odb=build/compute_tile/full/noise/noise.odb --out build/compute_tile/full/signoff/noise
    tclsh scripts/bars.tcl full build/compute_tile/full/measure/start/measure.tsv \
        build/compute_tile/full/eco/measure/measure.tsv build/compute_tile/full/eco/out/report.json \
        build/compute_tile/full/measure/noise/measure.tsv designs/compute_tile/eco_full.tcl \
        build/compute_tile/full/signoff/eco/report.json build/compute_tile/full/signoff/noise/report.json

A missing or unreadable report, a check that sign-off did not run or that
ended in an error, a missing item or figure, or two reports of the same
database misses the bar or stops ``bars.tcl``. Nothing that was not judged
counts as met.

15.5 Figures not obtained
-------------------------

Some figures of the other-violations bar are not obtained as such. They are
listed in the following table.

================================= ===========================================================================
Figure                            What stands in, and why
================================= ===========================================================================
Antenna violations                none; ASAP7 has no antenna rules, so sign-off reports the check as not
                                  applicable and the bar says so
DRC of the kit's deck             none; the tool writes no GDS, so only the router's checker is run
Spacing between supply wires      none; sign-off's routing check leaves it to the DRC deck
Non-default rule spacing          the LEF's spacing, to which sign-off holds those nets
Router markers at tile edges      left out by sign-off as false markers of the bare checker
Placement violation counts        pass or fail of each sign-off item, not a count
Hold and setup slack              the measurement script, not sign-off's slack check
================================= ===========================================================================

16 Errors
=========

The errors are listed in the following table. Each leaves the database as
it was before the command.

========== ==================================================================
Code       Meaning
========== ==================================================================
ECO-0101   configuration: unknown command or option, bad value, missing file
ECO-0102   netlist and database disagree
ECO-0103   a corner or mode is incomplete
ECO-0104   the written netlist does not match the database
ECO-0201   parasitic check failed
ECO-0206   a load is cut off from its driver in the module hierarchy
ECO-0301   change list for another database (checksum)
ECO-0302   change list line does not parse or names a missing object
ECO-0401   legalization moved an unchanged cell
ECO-0402   route failed and could not be cleared
ECO-0403   a dont-touch wire changed
ECO-0404   extraction failed
ECO-0501   scene session failed to start or load
ECO-0502   scene protocol error or time-out
========== ==================================================================
