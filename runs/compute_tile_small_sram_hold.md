# Reduced compute tile: hold at the SRAM inputs

Start: the reduced tile at commit cc64b78 (flow stamp 9eb35679), one array
cell on two SRAMs in a 50.5 x 48.1 um core at 560 ps, with the stock hold
margin of 0 ps. Its start has no hold violation at an SRAM input in any
scene, and the start check lists that as a miss. Three flow changes were
tried to find a legitimate cause for one. All three missed, and only the
first, which restores the stock last-gasp setup pass, is kept (commit
348b1e6).

## Cause

Every SRAM input (chip enable, write enable, 8 address and 32 write-data
bits on each SRAM) is driven straight from a register of the array
controller, and each SRAM clock pin hangs one BUFx12f below a register
leaf. At the fast corner the SRAM clock arrives about 50 ps after the
launching registers' clock, so each path needs about 91 ps of data delay
(library hold 50 ps, uncertainty 10 ps, skew 31 ps after reconvergence)
against 36 to 46 ps of clock-to-output. The worst path after extraction
shows this budget.

    clock network delay (propagated)   121.39  launch, sram_we register
    hold1491/Y (HB4xp67_ASAP7_75t_R)    35.33
    clock network delay (propagated)   170.50  capture, g_ram[1] clk
    clock reconvergence pessimism      -17.71
    library hold time                   50.00
    slack (MET)                          3.06

The hold repair after the tree started at -42.1 ps on 84 endpoints, all
of them SRAM inputs, and ended at +5.43 ps with 83 buffers. On every
SRAM-input path it left 1.95 hold buffers and 56.7 ps of buffer delay on
average (35.2 to 65.0 ps). The repair after global routing found no hold
violation, with +5.16 ps worst on its estimates.

Extraction moved the SRAM-input slacks by -8.3 to +4.8 ps against the
global-route estimate, -0.3 ps on average. Both the SRAM clocks and the
launching clocks come out 10 to 14 ps earlier than estimated. On the
worst path the skew fell by 2.6 ps and the data path became 4.7 ps
faster, because the extracted loads are 11 to 25% below the estimated
ones (7.04 against 8.47 fF on the write-enable net). The largest losses
fall on the long shared write-data nets, which keep 30 to 48 ps of slack.
The tightest endpoints are the enable pins, which end a few ps above zero
because that is where the repair's last buffer stopped. The stock repair
thus leaves its closest SRAM input about 5 ps above zero before
extraction, and extraction takes off less than that there.

## Attempts

Each attempt is one run of `make VARIANT=small NUM_CORES=3 flow start`
at nice 10, followed by `scripts/start_check.sh`, on a machine with a
load average of 7 to 10 from other work. The worst slack comes from a flat
timing of the start at func FF with its SPEF, read as the start check
reads it.

1. The last-gasp setup pass is turned back on (SKIP_LAST_GASP removed
   from small.mk), as in the stock repair. It changed no hold buffer at
   an SRAM input, so the hold figures stay as before. It added about 14 s to
   the repair after the tree and 3 s to the one after global routing.
2. The reduced tile has two banks (BANKS 2, four SRAMs) in a 79.9 x 48.1
   um core, sized by the rule of the tile's specification, section 8.1,
   from 553.4 um2 of synthesized cells. The four SRAM columns with
   channels between them are the full tile's pattern, and the SRAM-input
   nets then cross the core, as in the full tile. The mean extraction
   shift grew to -3.3 ps. The closest endpoint came to +0.23 ps.
3. The reduced tile has the full tile's three banks (BANKS 3, six SRAMs)
   in a 109.1 x 48.1 um core, from 565.9 um2 of cells. The mean shift
   was -1.9 ps and the closest endpoint +1.48 ps.

The figures of the start after each run are listed below. Setup is at
func SS, the slew count covers nets that the tool may edit at SS, and the
wall time is that of the flow and start.

| Run | Worst SRAM-input hold, FF (ps) | SRAM-input hold violators | Setup endpoints, WNS, TNS (ps) | Editable slew, SS | Wall time |
|---|---|---|---|---|---|
| Start (stamp 9eb35679) | +3.06 | 0 | 4, -39.5, -104.1 | 0 | not rerun |
| 1, last gasp on | +3.09 | 0 | 4, -39.5, -104.4 | 0 | 23 min 38 s |
| 2, two banks | +0.23 | 0 | 1, -14.9, -14.9 | 0 | 21 min 7 s |
| 3, three banks | +1.48 | 0 | 0 | 53 | 27 min 11 s |

The start check finds no hold violation in any scene of any run, the
div mode included. Attempt 2 left the worst setup slack at 2.7% of the period,
outside the 5 to 10% window. Attempt 3 met setup at 560 ps and failed the
start check on it. Its 53 slew violations are all on one net of the
request FIFO (-22.7 ps), which would have given the electrical pass work.

On the kept start, with the listed miss taken out of the known misses,
the start check fails its hold item and exits with 1.

    FAIL hold violations at SRAM inputs, fast corner  0 endpoint-scenes

## What was not done

The start of the table is an earlier build of the same flow stamp,
copied rather than rebuilt. Attempts 2 and 3 were not run again at a period that
would put their setup in the window, and their RTL change was not run on
the smoke testbench, because both are undone. The tool, the measurement
and sign-off were not run on any of these starts. One cause that would
leave a real violation was not tried. An SRAM input fed through logic
that also carries a setup-critical long path keeps its hold violation,
because the repair refuses a hold buffer that would cost setup. It needs
a change to the full tile's frozen RTL.
