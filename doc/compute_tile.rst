.. ===========================================================================
.. compute_tile.rst    compute tile test block specification
.. ===========================================================================

================================
Compute tile specification
================================

1 Design
========

The compute tile is an int8 multiply-accumulate array fed from weight and
activation SRAMs, on ASAP7 with RVT, LVT and SLVT cells. It is the first
test block of dingwall-eco. A bus interface loads the SRAMs and reads the
results, configuration registers start a run, and a clock mux runs the
array from the array clock or from that clock divided by two.

The array is output stationary. A run of LEN steps reads word index
BASE + k at step k, that is word (BASE + k) mod 256 of every SRAM of bank
(BASE + k)/256. It splits the activation words into ROWS signed bytes a[r]
and the weight words into COLS signed bytes w[c], and every cell adds
a[r] * w[c] into its accumulator. Byte b of SRAM j is lane 4j + b. The word
index wraps at 1024 (512 in the reduced tile), and an index in a bank at
or above BANKS gives zero operands.

The controller forms the word index with an adder in the cycle in which
the SRAMs sample it, and stops issuing when the formed index equals
BASE + LEN - 1. A bus access goes through the same adder with its own word
as the base and a step of zero.

The units are listed in the following table.

=============================== ============= ==================================================
Unit                            Clock         Function
=============================== ============= ==================================================
Bus interface (u_bus)           clk_bus       requests and responses, asynchronous FIFOs with Gray pointers
Configuration registers (u_cfg) clk_cfg       CTRL, LEN, STATUS and BASE; a run's settings held for the array
Array controller (u_ctrl)       clk_core      run sequencer, SRAM access, result reads
MAC array (u_array)             clk_core      ROWS x COLS cells, operand and product registers, ACC_W-bit accumulators
SRAM banks (u_mem)              clk_core      BANKS banks of fakeram7_256x32
Clock control (u_clk)           clk_array     divide-by-two flop, divided-clock buffer, clock mux, phase flop
=============================== ============= ==================================================

2 Parameters
============

The parameters and their values are listed in the following table. Each
bank holds ceil(ROWS/4) activation SRAMs and ceil(COLS/4) weight SRAMs.

========= ========= ======== ============================================
Parameter Full tile Reduced  Meaning
========= ========= ======== ============================================
ROWS      12        1        activation lanes
COLS      4         1        weight lanes
BANKS     3         1        SRAM banks, 256 steps each
ACC_W     32        32       accumulator width, wrapping
SRAMs     12        2        fakeram7_256x32 macros
========= ========= ======== ============================================

The full tile synthesized to 46,709 cells, 5,731 um2 of standard cells and
4,128 um2 of SRAM (RVT mapping, flow settings of section 8) before the
register and reset mend of sections 4 and 6, and to 47,225 cells after it. A cell
of the array is 836 cells, so ROWS x COLS = 48 cells give about 40,000 and
the interfaces, controller and operand registers the rest. An 8 x 8 array
would have been 60,000 cells, and the SRAM packing needs multiples of four
lanes to fill its words, so 12 x 4 is the size nearest 48,000.

The reduced tile runs in CI. One bank needs one activation and one weight
SRAM whatever the lane counts, so two SRAMs is its least, and a single
cell keeps its flow short. It synthesizes to 3,780 cells and 537.5 um2 of
standard cells.

3 Ports
=======

The ports are listed in the following table.

================ ==== ===== ============== ==================================================
Port             Dir  Width Clock          Function
================ ==== ===== ============== ==================================================
clk_array        in   1                    array clock
clk_bus          in   1                    bus clock
clk_cfg          in   1                    configuration clock, at least four array periods
rst_array_n      in   1     async assert   array domain reset
rst_bus_n        in   1     async assert   bus domain reset
rst_cfg_n        in   1     async assert   configuration domain reset
div_mode         in   1     static         1 runs the array from clk_array / 2; changes only while
                                           rst_array_n is low and clk_array is stopped low after its
                                           fourth rising edge in that reset (section 6)
bus_req_valid    in   1     clk_bus        request valid
bus_req_write    in   1     clk_bus        1 write, 0 read
bus_req_addr     in   16    clk_bus        address (section 4)
bus_req_wdata    in   32    clk_bus        write data
bus_req_ready    out  1     clk_bus        request taken when valid and ready
bus_rsp_valid    out  1     clk_bus        read response valid, in request order
bus_rsp_ready    in   1     clk_bus        response taken when valid and ready
bus_rsp_rdata    out  32    clk_bus        read data
cfg_write        in   1     clk_cfg        register write, taken when cfg_ready
cfg_addr         in   4     clk_cfg        register address
cfg_wdata        in   32    clk_cfg        write data
cfg_rdata        out  32    clk_cfg        registered read data of cfg_addr
cfg_ready        out  1     clk_cfg        low while the cfg or array domain is in reset
array_busy       out  1     clk_core       high while a run is in progress
array_phase      out  1     clk_array      divided clock's phase (below)
================ ==== ===== ============== ==================================================

array_busy changes on clk_array in the func mode and on the divided clock
clk_div in the div mode, and is timed to that clock (section 5).
array_phase gives clk_div's phase at the boundary. It is high in every
second clk_array cycle, exactly those that end on a rising edge of
clk_div, so in the div mode a receiver on clk_array samples array_busy at
the edges that end a cycle with array_phase high. The divider runs in
both modes, and so does array_phase, which the func mode does not need.
array_phase comes from a register on clk_array and is timed to
clk_array. The array reset stops the divider low at the third or fourth
clk_array edge after it asserts, through two flops of no reset, so that a
high phase of clk_div is never cut short. array_phase reads 1 from that
edge until the first rising edge of clk_div after the reset, which comes
at the fifth clk_array edge after its release, while array_busy is 0.

4 Address map and registers
===========================

The bus address map is given in the following table. Writes have no
response, and every read has exactly one.

================= ============================= ================================================
Address           Write                         Read
================= ============================= ================================================
addr[15] = 0      SRAM addr[13:10], word [7:0]  the SRAM word; 0 for an SRAM index out of range
addr[15] = 1      accepted and dropped          acc[r][c] at addr[11:0] = r * COLS + c
================= ============================= ================================================

The bus SRAM index is bank x (A + W) + i for a bank's activation SRAM i
and bank x (A + W) + A + i for its weight SRAM i, where A = ceil(ROWS/4)
and W = ceil(COLS/4). Address bits outside the listed fields are ignored
(addr[14] and addr[9:8] of an SRAM access, addr[14:12] of an accumulator
access). A write to an SRAM index out of range is dropped. A read of an
accumulator index r x COLS + c at or above ROWS x COLS returns 0.

The controller serves the request FIFO only while no run is in progress,
and pops a read only when the response FIFO has room. A run has no fixed
order against bus requests still in the request FIFO when its start
arrives. Software that writes a run's operands waits for the response to
a later read before it writes the start.

The configuration registers are listed in the following table.

======= ======== ====== =======================================================
Address Name     Reset  Fields
======= ======== ====== =======================================================
0       CTRL     0      bit 0 start (write 1), bit 1 clear accumulators at start
1       LEN      1      run length, 1 to BANKS x 256
2       STATUS   0      bit 0 busy, bit 1 done (set at the end of a run, cleared by a taken start)
3       BASE     0      word index of a run's first step, 0 to BANKS x 256 - 1
======= ======== ====== =======================================================

Addresses 4 to 15 read 0 and ignore writes. STATUS is read-only, and CTRL
reads clear in bit 1 and 0 in its other bits. A write of LEN or BASE
outside its range is dropped. A write is taken at the clk_cfg edge that
samples cfg_write with cfg_ready high, and a read in the next cycle
returns the written value.

A start is a CTRL write with bit 0 set. It is taken or ignored at the edge
that samples the write, against STATUS.busy as a read at that edge returns
it. An ignored start neither clears done nor starts a run, though its
write of CTRL.clear stands. A taken start gives exactly one run, with the
LEN and BASE that stood when it was taken and the CTRL.clear written with
it. These registers can be written again in the next cycle without
reaching that run.

STATUS.busy reads 1 from the first read after a taken start until the run
ends, and the first read that shows the run's done shows busy 0. From the
first cycle with cfg_ready high after a reset, STATUS.busy also reads 1
while a run that this side did not start goes on. STATUS.done is set only
by the end of a run whose start this side took, so the end of a run that
rst_cfg_n left going is not reported.

5 Clocks and modes
==================

The clocks are unrelated. The periods are listed in the following table.

=========== ============ =====================================================
Clock       Period (ps)  Source
=========== ============ =====================================================
clk_array   700          port clk_array (475 in the reduced configuration, section 8.4)
clk_div     1400         u_clk/u_div_buf/Y, clk_array divided by two (div mode)
clk_bus     700          port clk_bus
clk_cfg     3300         port clk_cfg
=========== ============ =====================================================

In the func mode (div_mode = 0) the mux passes clk_array to clk_core. In
the div mode (div_mode = 1) it passes the divided clock, which is defined on
the buffer after the divider flop because the tree builder cannot take a
clock source on a flop output. array_busy is timed to clk_array in the func
mode and to clk_div in the div mode. Both modes are constrained by one SDC,
constraints/tile.sdc, selected by TILE_MODE.

The array clock period is set so that the stock flow's routed, extracted
result has a slow-corner worst setup slack between 5% and 10% of the period
below zero with mostly RVT cells.

6 Resets
========

Each domain has its own active-low reset, asserted asynchronously and
released through a two-flop reset synchronizer in its domain. Each reset
is held asserted for at least one clk_cfg period. No port accepts a
transfer while the logic behind it is in reset. A reset of one domain
alone has the effects listed in the following table.

============= ===================================================================================
Reset         Effect
============= ===================================================================================
rst_array_n   stops a run and drops a start on its way to it, clears the accumulators and
              controller, flushes both sides of both FIFOs, holds bus_req_ready and cfg_ready low;
              cfg registers and SRAM contents kept; STATUS.busy reads 0 and STATUS.done is unchanged
              once cfg_ready is high again
rst_bus_n     flushes both sides of both FIFOs, a request popped but not yet served among them;
              a run continues; a read whose response was not yet delivered is lost
rst_cfg_n     cfg registers to reset values, STATUS.done cleared; a run continues and its end is
              not reported; a start on its way to the array runs at most once
============= ===================================================================================

The SRAMs have no reset, so the registers that drive their pins have no
asynchronous reset either, and their pins change only at clk_core edges.
The array reset clears these registers by the fourth clk_core edge after
it asserts, through two flops of no reset, and holds the rest of the
controller in reset until they are cleared. A bus write in flight as
rst_array_n asserts is therefore done whole or not at all. In the div mode
the divider stops before the port is cleared (section 3), and a write that
was set up before the reset is done at the next rising edge of clk_div,
during the reset or after it.

The clock mux is an AND-OR gate and is not glitch-free. In the div mode
the SRAM pins can hold a run's read enables, and the enables of a write
set up before the reset, until the divider runs again after the release,
so a change of div_mode while clk_array runs could clock such an SRAM,
and the port registers with it, with a pulse cut short. div_mode
therefore changes only while rst_array_n is low and clk_array is stopped
low, and clk_array stops only after its fourth rising edge in that reset,
by which the divider has stopped low (section 3). Both clock inputs of the
mux are then low, so clk_core has no edge while the select changes, in
either direction and whatever stands at the SRAM pins. Its next rising
edge begins a whole high phase: clk_array's first after it starts again
in the func mode, clk_div's first after the release in the div mode.
clk_array stops and starts again with whole high phases.

7 Crossings
===========

The clock-domain crossings are listed in the following table. Each is
bounded in the SDC by a maximum delay with clock latency ignored, and has
no hold check.

=================================== ================ ==============================================
Crossing                            Scheme           Bound
=================================== ================ ==============================================
request FIFO pointers               Gray, 2 flops    min of bus and array periods
response FIFO pointers              Gray, 2 flops    min of bus and array periods
FIFO words                          qualified        the Gray pointer that follows them
start toggle                        toggle, 2 flops  array period
run started and run ended flags     Gray, 2 flops    array period
run settings (LEN, BASE, clear)     held, 2 flops    array period; held from the start until the next start
array ready flags                   2 flops          array period
resets into reset synchronizers     reset            500 ps
=================================== ================ ==============================================

A taken start loads the run settings into registers of their own on
clk_cfg, which are held until the next taken start, so that the array
loads them two cycles after the start arrives. The run flags toggle at a
run's start and at its end, so that exactly one changes at a time, and
STATUS.busy and done follow them on clk_cfg.

A reset of one domain clears some registers that others sample, and the
array reset clears registers that the SRAM port samples. Each such
reset-domain crossing that remains is listed in the following table with
the reason why it is safe. Every other register that samples a register
of another domain's reset is cleared by that reset too, and no SRAM input
is driven by a register that a reset clears at once.

=============================== ============ ============================================================
Receiver                        Reset        Reason
=============================== ============ ============================================================
array arm flag                  rst_cfg_n    the start request enters this one register, and either value gives a whole
                                             start or none
held bus request                rst_bus_n    used only with its valid flag, which the same reset clears
SRAM enables and write enable   rst_bus_n,   sample the held request's valid flag, with address and data taken whatever
                                rst_array_n  it is, so each SRAM is written whole or not at all
SRAM port registers             rst_array_n  issuing, step and word_base sample the controller's load, its last word and
                                             the synchronized BASE, which the reset clears at once; a value torn at that
                                             edge gives SRAM reads only until the port is cleared, because a bus write
                                             never follows a load by one cycle and no request is popped once the reset
                                             has asserted
FIFO words                      rst_bus_n,   written under a pointer that the same reset clears, and read only once a
                                rst_array_n  later write pointer shows them
cfg write capture               rst_array_n  cfg_ready enters this one register, and either value takes the whole write
                                             or none
cfg synchronizers               rst_array_n  two-flop synchronizers of the array's ready and run flags; a run's end is
                                             taken only with ready_sync high at both edges of its report, so the reset's
                                             clearing of the end flag is not reported as an end
=============================== ============ ============================================================

8 Physical design
=================

8.1 Floorplan
-------------

The SRAMs keep a halo of 3 um on every side. Utilization is standard-cell
area over the core less the SRAMs and their halos, and the target is 65%.
The full tile's core is derived from its synthesized standard-cell area,
5,731 um2, grown by 27% to 7,278 um2. The first routed start grew by 22.5%
while half of its endpoints were hidden from the flow's repairs (section
8.2), so more growth is allowed for a flow that repairs them all:

* free area at 65%: 7,278 / 0.65 = 11,197 um2
* SRAM with halo: (8.36 + 6) x (42 + 6) = 689 um2, twelve of them 8,270 um2
* core: 11,197 + 8,270 = 19,467 um2, taken as 129.06 x 150.66 um (19,444 um2)

The height holds three SRAMs a column with channels between them, and four
columns stand across the width, the leftmost mirrored so that every column's
pins face the logic.

8.2 Flow
--------

The block goes through the stock ORFS flow with hierarchical synthesis and
OpenROAD's hierarchical mode, every stock repair step on, slow and fast
corners, the HB delay cells freed (flow/dont_use.txt, shared with the
tool), SRAM clock pins hung on the register tree after clock tree
synthesis, and clock wires estimated on M5. Synthesis maps to RVT cells
alone. Port budgets are taken from the built tree. The hold margin is the
flow's default of 0 ps, so that extraction leaves real hold violations for
the tool.

The SDC drives every input from a BUFx2, and buffer_ports leaves out the
clock ports and div_mode, which is under case analysis. On the first full
starts the clock port's net therefore ran from the die edge to the tree's
root buffer in the middle of the core, and div_mode and the select
inverter's output ran from the edge to the clock mux, at up to 163 ps of
slew at the slow corner against the 80 ps limit. These nets are
dont-touch for the tool. After the tree is built, the flow puts a
BUFx12f beside each clock port and beside div_mode, moves the select
inverter next to the mux, and drives the mux's divided-clock input
through a BUFx12f placed beside the divided-clock buffer. div_mode's
pins of the mux and the select inverter take a BUFx4f placed beside the
mux, so that the wire of up to 95 um from the pin runs between two
buffers and ends on no dont-touch cell (flow/ports.tcl). The
constraints are unchanged.

Nets on an SRAM signal pin and nets on a signal port are dont-touch for
the tool too. The repair after global routing meets their limits on its
estimates, and extraction adds a little: on the first full start with the
word adder of section 1, one SRAM address net was 4.09 ps over the slew
limit at SS. Before detailed routing the flow therefore runs
repair_design once more on the nets on SRAM signal pins alone, then on
the nets on signal ports alone, every other net held dont-touch for each
step, with a slew and capacitance margin of 20%, four times that miss.
The new cells are legalised and routed globally in the same step
(flow/macro_nets.tcl, flow/route_pre.tcl). On that start's global route
the SRAM step found 32 violations within the margin among 808 nets,
resized 19 cells and inserted 23 buffers on 13 nets.

The divided-clock buffer and the select inverter are dont-touch in the
flow, so that its repairs keep them, and global_connect skips dont-touch
cells (ODB-0383). Their supply pins are connected before the tree is built
(flow/supplies.tcl).

In OpenROAD's hierarchical mode the tree builder splits clock leaf nets
into several module nets in one module, and the repair steps leave loads
on the module net of the net they were moved from. The timer follows the
module nets, so such registers lose their clock and such loads their
driver, and the flow's own repairs never see their paths. The flow
therefore joins the split clock nets and moves every cut load onto its
own net's module nets after the tree is built and again before detailed
routing (flow/hierarchy_join.tcl).

8.3 IR drop
-----------

The chip's static IR-drop limit is 5% of the supply. Drops of the levels
add, so the tile, one physical level, takes 2% and the chip's grid and bumps
above it 3%. At the typical corner (0.70 V) the tile's share is 14 mV.

8.4 Reduced tile
----------------

The reduced tile exists to give the tool's every pass work in CI within
minutes. Its core is sized by the rule of section 8.1, from 537.5 um2 of
synthesized standard cells:

* free area at 65%: 537.5 x 1.27 / 0.65 = 1,050 um2
* two SRAMs with halo: 2 x 689 = 1,378 um2
* core: 1,050 + 1,378 = 2,428 um2, taken as 50.544 x 48.06 um (2,429 um2)

The height is one SRAM and both halos (48 um), the least that the macro
placement accepts, so the two SRAMs stand at the left and right edges with
their pins facing the logic between them.

The array clock of 560 ps was set when every SRAM input was driven
straight from a register, and it then left the routed, extracted start's
worst slack at func SS about 7% of the period below zero. With the word
adder of section 1 the start met setup at 560 ps, +7.95 ps worst at func
SS, so its longest path took about 552 ps. The period was derived again
from that path as 552 / 1.07, about 516 ps, for a worst slack 7% below
zero, and set to 515 ps. The flow's repairs then worked harder, and the
routed, extracted start at 515 ps had 3 setup endpoints at func SS, the
worst at -12.6 ps (2.5% of the period), and the start of the register and
reset mend 4, the worst at -13.5 ps. The array reset mend changed the
registers that drive the SRAM pins, and at 515 ps its start met setup at
func SS with +5.07 ps, so its longest path took about 510 ps. The period
was derived again as 510 / 1.07, about 477 ps, and set to 475 ps. The
start at 475 ps has 5 setup endpoints at func SS, the worst at -20.5 ps
(4.3% of the period). The reduced tile needs setup violations for the
tool's setup pass, and the full tile's window of 5 to 10% is not required
of it.

Its flow differs from the full tile's in the floorplan, in a global
route setting, and in the tree step's script, which runs the full tile's
port edits under the reduced tile's hierarchy (flow/small.mk). In the
reduced core the port buffers stand up to 13 um from their pins, and
without the port-net repair of section 8.2 one port net was 3.9 ps over
the slew limit at SS after extraction. Every repair step runs as in the
stock flow, with a hold margin of 0 ps.

The stock hold repair adds a buffer on an endpoint's worst hold path only
at a driver whose failing loads keep more setup slack than the hold
deficit and than the hold buffer's own slow-corner delay into the
endpoint's net. For HB4xp67 into an SRAM pin that delay is about 130 ps
rising and 150 ps falling. The base and step registers and the word
adder's first gates lie on the end-of-run path with too little setup slack
for a hold buffer, so the repair pads an address path only further on,
where the propagate term enters the sum gate. At 560 ps one address pin
of the routed, extracted start was 1.3 ps short of hold at the fast
corner, where the repair had left 0.3 ps on its estimates. At 515 ps the
word adder start had no hold violation, its worst fast-corner hold slack
being +1.02 ps. Since the register and reset mend the bus request is
held a cycle in a register that drives the SRAM write data and address.
The start of the array reset mend at 515 ps met hold at the SRAM inputs
(+0.88 ps at the fast corner), and the start at 475 ps has 2 SRAM-input
hold endpoints there (-4.73 ps), the reduced tile's hold work for the
tool.
