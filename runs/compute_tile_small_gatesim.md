# Reduced compute tile: gate-level simulation

Run: sign-off's gatesim check (`signoff run signoff/compute_tile_small.toml
--only gatesim -j 3`) on the reduced tile's flow results, which are the
synthesized netlist 1_2_yosys.v and the final database 6_final.odb. The
project's testbench was then run on the RTL and on both netlists. The runs
started at commit 3ce62e9, and the fixes are in commits 808d732 to cdfeeb0.
They showed that the failures lay in the testbench. The design, the SRAM
model and the flow were not at fault.

## 1. Cause

Sign-off starts every register, memory and testbench variable from three
random states and from all ones. Until this run the smoke bench had been
run from zero states only. Two testbench faults hid behind that.

The first fault is that `busy_rises` counted every rising edge of
`array_busy` from time zero. Where the busy flip-flop starts at 1, the
counter sees a rise before the reset clears it, and every later run count
is one too high. A trace of the synthesized netlist (func, seed 1) showed
`busy_rises` at 1 at time 0 and a single real rise of `array_busy` at
808 ns. The final netlist's flip-flop starts low from the same seed, which
is why only the synthesized netlist failed the other five tests.

The second fault is in first_access, which wrote words 0 to 3 of SRAM 0
only, while its closing one-step run also reads word 0 of the weight SRAM.
The expected result took that word from the testbench's image, which had
never been written. Under a random start the image and the SRAM hold
different values. From all ones both hold ffffffff, so that start passed.
The full tile's first_access had the same fault on SRAMs 1 to 3.

A third fault appeared only in the RTL. The testbench drove the resets low
at time 0 from their start value, which makes no edge when that value is
already 0. The asynchronous resets then act only at a clock edge, and in
div mode the array clock comes from the divider, which is itself held in
reset. The array's reset synchronizer never sees a clock, so `array_busy`
keeps its start value. Sign-off's netlist models give a reset that is
active from the start an edge at power-on, so the netlists did not show
this.

The following table gives what was seen before the fix.

| Run | Start states | Result |
|---|---|---|
| Sign-off, synthesized netlist | seeds 1 to 3, ones | 0 of 6 tests pass from every start |
| Sign-off, final netlist | seeds 1 to 3, ones | 5 of 6, first_access fails from seeds 1 to 3 |
| RTL, old testbench, by hand | seeds 1 to 3 | first_access fails from seeds 1 to 3, div from seed 1 |
| RTL, old power-on reset only, by hand | seeds 1 to 3 | div fails from seed 1 ("array_busy high during an array reset", 253 ps) |

Report lines from sign-off's run before the fix:

    fail synth/test=func: fails from seed1: ... start while busy: 2 runs seen, 1 started
    fail synth/test=first_access: fails from seed1, seed2, seed3: ... start after rst_cfg_n: 2 runs seen, 1 started
    fail final/test=first_access: fails from seed1, seed2, seed3: ... read data 00000c40, expected fffff008

The RTL from seed 1 gave "read data 000011f0, expected fffff008" in
first_access. The expected value is the same as the netlist's, and the
read data differs because the SRAM's start contents differ.

## 2. Suspects ruled out

The following suspects were checked and ruled out:

- **Zero-delay clock races.** In both of sign-off's flat netlists, every
  array-domain flip-flop (569) and both SRAM clock pins hang on the one
  net out of `u_clk/u_mux`. The three flip-flops on `clk_array` are the
  divider and its reset synchronizer, which feed only the mux. The
  project's own gate-level run keeps every tree buffer and SRAM clock
  buffer of the final database as a zero-delay cell and passes, because
  Verilator settles the clock logic before it triggers the flip-flops.
- **The SRAM model.** It registers its read at its clock edge like a
  flip-flop and has no X state in Verilator. The unwritten word was its
  only part in the failures.
- **The testbench's stimulus timing.** The testbench drives on falling
  edges. No failure was traced to it.
- **Registers without reset in the RTL.** None was involved. Every
  failure was traced to the three faults above.
- **Cell models.** Sign-off builds them from Liberty. The project's own
  gate-level run reads the kit's Liberty too. The three kit-cell models in
  tb/ serve RTL runs only.

## 3. Fix

Only the testbench changed. The resets now start released and fall 1 ps
in, ahead of the first clock edge. `busy_rises` is cleared when the
power-on array reset is released. first_access writes words 0 to 3 of
every SRAM. Every expected value now comes through `image_word`, which
fails the run on a word that the testbench never wrote. That check was
seen to fail on the old first_access from a zero start, on both tops:

    %Error: compute_tile_tb.sv:75: Assertion failed in compute_tile_tb.fail: expected value taken from unwritten word 0 of SRAM 1

`run.sh` now runs each test from five start states, which are zeros, all
ones and seeds 1 to 3. The new `gates.sh` runs the same 30 runs on gate
netlists, with cell models read from the kit's typical-corner Liberty in
all three flavours. It simulates a routed database through a flat netlist
of its own. A netlist with nets that are read but not driven is refused.

## 4. Results

The following table gives the runs after the fix, at commit cdfeeb0.

| Run | Before | After |
|---|---|---|
| Sign-off gatesim, synthesized netlist | 0 of 6 tests | 6 of 6 from every start |
| Sign-off gatesim, final netlist | 5 of 6 tests | 6 of 6 from every start |
| Sign-off design and bench | not run | 14 of 14 and 11 of 11 items |
| `run.sh`, RTL, both tops | 12 of 12 runs (zeros only) | 60 of 60 runs |
| `gates.sh`, 1_2_yosys.v | not available | 30 of 30 runs |
| `gates.sh`, 6_final.odb | not available | 30 of 30 runs |
| `gates.sh`, 6_final.v | not available | refused, 36 nets read with no driver |

Report lines:

    PASS  gatesim      12 of 12 items passed, 111 s
            pass synth/test=first_access: passes from seed1, seed2, seed3, ones
            pass final/test=first_access: passes from seed1, seed2, seed3, ones
    PASS compute_tile_small first_access  seed3    0.01 s
    PASS 6_final.odb        first_access  seed3    0.02 s
    FAIL 6_final.v func zeros (netlist check failed, 36 nets read with no driver, ...)

## 5. The flow's hierarchical final netlist

The hierarchical netlist 6_final.v that the flow writes does not match its
own database. In `bus_if` the output `bus_rsp_rdata[31:0]` has no driver.
The synthesized netlist drives it from `rsp_data` through 32 BUFx2 cells.
Those cells are still in 3_2_place_iop.odb and are gone in
3_3_place_gp.odb, whose log reads "[INFO RSZ-0026] Removed 826 buffers".
From that stage on, OpenROAD writes `bus_if` without the feedthrough
assignments. Simulated as it stands, 6_final.v returns 00000000 for every
bus read. The timer on 6_final.odb still times `bus_rsp_rdata[0]` from
`u_rsp_fifo` (179 ps of slack), and the flat netlist of the same database
passes every run, so the database holds the connection and only its
hierarchical Verilog loses it. The other four nets that the check finds are
benign. Two are address bit 14 in the request FIFO, which is not decoded,
and two are the clock tree's dummy loads at the top. The netlist that was
written after the tool's run on the reduced tile has the same gap in
`bus_if`. The retired full tile's 6_final.v, start.v and eco.v have the
assignments. This is not fixed here, because it lies in OpenROAD's writer
and in the hierarchy repair, which this work did not change.

## 6. Not checked

- Coverage, mutants, power and IR drop were not run after the testbench
  change.
- No gate-level run of the full tile was made, because no full-size
  results were built for this work.
- Only Verilator was used. No event-driven or four-state simulation was
  run, so delta-cycle races that such a simulator might show in an
  unfolded clock tree were not looked for.
- The hierarchical netlist from the tool's result was only inspected, not
  simulated.
