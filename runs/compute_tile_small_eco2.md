# Reduced compute tile at 560 ps: the back-out fix and the new setup pass

Start: the reduced tile of commit 9d55a82 with the flow's stock hold margin
(commit 04da3ea), one array cell on two SRAMs in a 50.5 x 48.1 um core at
560 ps, measured flat in six scenes. It carries 4 setup endpoints at func
SS (-39.5 ps, TNS -104.1 ps) and no hold or slew violation, so the start
check reports the two missing kinds of work as listed misses.

## Back-out restore

In CI at commit 04da3ea the tool stopped after 26 s, and on the full start
at commit 958d1af after 11 minutes, both in their first round:

    ECO-0201: scene func:SS: step 2 of 4 (restore): restored parasitics short of the SPEF:
        u_tile/u_array/g_row\[0\].g_col\[0\].u_cell/_0170_ restored 0.0000 fF, SPEF 0.1148 fF

The scene logs, with the steps of each edits request printed, showed the
cause. A kept resize leaves the timer reduced models on the cell's nets
but no wire network, so their wire total reads 0 fF from then on. A later
batch saved such a net before a pin swap, and its back-out put that state
back and read 0 fF against the record. A net back on its record's pins
now takes the record itself (commit 42a4341).

## Tool runs

Both runs are `make VARIANT=small eco bars` on the same start and no-edit
rerun, the second with the setup pass that works worst path first and
reviews the last round's edits after every extraction (merge 4ea0647).

| Figure | Start | Rerun | Tool at 42a4341 | Tool with the new setup pass |
|---|---|---|---|---|
| func SS WNS (ps) | -39.5 | -39.5 | -40.9 | -23.8 |
| func SS TNS (ps), endpoints | -104.1, 4 | -104.1, 4 | -102.3 | -60.0, 3 |
| Hold, slew, capacitance violations | 0 | 0 | 0 | 0 |
| Area (um2) | 581.246 | 581.246 | 581.275 (+0.01%) | 581.363 (+0.02%) |
| Edits in the change list | | | 3 resize, 2 pin swaps | 15 resize, 4 pin swaps |
| Decisions, rounds 1 to 3 (s) | | | 11.6, 9.6, 9.3 | 31.9, 25.2, 5.7 |
| Wall time, peak memory | | | 2 min 24 s, 1.6 GB | 3 min 41 s, 2.3 GB |
| Bars met | | | 6 of 8 (setup, other) | 7 of 8 (setup) |

    MISS bar setup: func/SS TNS -104.1 -> -60.0 ps (42% cut), WNS -39.5 -> -23.8 ps
    PASS bar other: no worse than the no-edit rerun in slack and violators of every scene;
         routing markers 0 -> 0; placement legal; antenna not applicable

The new setup pass improves the worst slack by 15.7 ps and cuts TNS by
42%, short of the 70% bar. It was merged (commit 5e053d3) after the unit
tests passed on it, 209 results with the 4 listed misses. Its decisions
take three times as long on this tile. It has not run at full size, and
the full run of the same session used the tool of commit 42a4341.
