# CI time of the test command, reduced tile at the stock hold margin

The run was `NUM_CORES=6 nice -n 10 .ci/run` from a fresh clone of commit
04da3ea with no build folder. The machine (15 cores) also carried a full-size
flow. The load average was 4.96 at the start and 13 to 17 during the flow.
The run ended on its own after 16 min 19 s of wall time (`/usr/bin/time`),
16 min 15 s by the step report, with exit status 2. It failed because the
start check and the tool run failed, so bars, faults-eco and faults did not
run, and the figure is not the time of a passing run.

The pieces that finished are given in the following table, in seconds from
the start of the run (from build/ci/steps.tsv).

| Piece       | Start | End  | Wall | Status |
|-------------|-------|------|------|--------|
| manifest    | 0     | 0    | 0    | pass   |
| bench       | 0     | 201  | 201  | pass   |
| unit        | 0     | 378  | 378  | pass, 4 listed misses |
| faults-unit | 378   | 556  | 178  | pass   |
| flow        | 0     | 745  | 745  | pass   |
| start       | 745   | 748  | 3    | pass   |
| measure     | 748   | 759  | 11   | pass   |
| start-check | 748   | 761  | 13   | fail   |
| eco         | 748   | 774  | 26   | fail   |
| faults-early| 745   | 820  | 75   | pass   |
| noise       | 748   | 975  | 227  | pass   |
| bars, faults-eco, faults | - | - | - | not run |

The reduced tile's stock flow takes 12 min 25 s and is the longest piece.
With the stock hold margin the start check reports 4 setup endpoints at
func SS, no hold violation at an SRAM input (a listed miss) and no slew
violation at SS, so that check fails. The tool run failed in 26 s. The cause was not
examined.
