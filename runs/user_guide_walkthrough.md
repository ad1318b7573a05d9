# User guide walkthrough on the reduced compute tile

The user guide was followed twice as a new block owner would, from the
guide alone. The first walk, at commit 958d1af, could follow only part of
it, because the reduced tile's flow then stopped in synthesis. The second
walk, at commit 50e14f8, followed the configuration, run, report, replay
and error sections on the reduced tile's stock start.

## First walk, commit 958d1af

### What was run

| Step                                        | Command                                              | Outcome                         |
|---------------------------------------------|------------------------------------------------------|---------------------------------|
| Build the reduced start                     | `NUM_CORES=3 nice -n 10 make VARIANT=small flow start` | failed in synthesis (below)   |
| Configuration with a missing database file  | `eco_load` on a hand-written file                    | ECO-0101, file, line and path named |
| Configuration with an unknown option        | `eco_load`                                           | ECO-0101, line 4 named          |
| `eco_replay` with no database loaded        | `eco_replay`                                         | ECO-0302                        |
| `eco_write` without `-dir`, and before load | `eco_write`                                          | ECO-0101, then ECO-0302         |
| Round commands before load                  | `eco_repair`, `eco_place_route`, `eco_extract`       | ECO-0103 each                   |
| Change list for another design and checksum | `eco_replay` on the full start (read only)           | ECO-0301 each                   |
| Change list with a short checksum           | `eco_replay`                                         | ECO-0302                        |

The flow stopped as follows.

    read_sdc .../results/asap7/compute_tile_small/base/1_2_yosys.sdc
    Error: 1_2_yosys.sdc, 22 couldn't read file ".../base/small.sdc": no such file or directory

`tile.sdc` sources `small.sdc` from the folder of the script being read.
The flow reads a copy of `tile.sdc` from its results folder, where
`small.sdc` is not present, so the reduced tile cannot be built at this
commit. This is a fault of the constraints, not of the guide, and was not
changed here.

### Found and mended in the guide

| Point                                                                 | Mend                                          |
|-----------------------------------------------------------------------|-----------------------------------------------|
| The guide did not say how the compute tile's start is built            | section 2.1 gives the make command and folder |
| "kept with its design files" did not name the configuration files      | section 3.4 names them                        |
| Only the first configuration fault is reported                         | section 7 says so                             |
| A malformed checksum gives ECO-0302, and ECO-0301 also covers the design name | section 7 says so                      |
| `eco_repair` before `eco_load` gives ECO-0103 whatever its mode        | section 7 says so                             |

Every error provoked above matched the guide's code and advice.

### Not run

No start was built, so the configuration of section 3.4, `eco_run`, the
round-by-round commands, the report and its reason codes, the replay on a
fresh start and the checks of section 5.4 were not run. The figures of
sections 5.1 and 8.1 were not checked against a run.

## Second walk, commit 50e14f8

### Inputs and configuration

The reduced start was built by `make VARIANT=small flow start measure`
(NUM_CORES=4) and copied whole into a separate build folder, so that every
run below read and wrote only the copy. The start carries 4 failing setup
endpoints at func:SS (-39.5 ps, TNS -104.1 ps) and no hold, slew,
capacitance or fanout violation.

A configuration was written from sections 2 and 3 of the guide, beside the
copied `start/` folder, with SDC and dont-use paths through an
environment variable (`{$TILE_HOME/designs/compute_tile/...}`). Each
corner lists the `AO`, `INVBUF`, `OA`, `SEQ` and `SIMPLE` libraries of
RVT, LVT and SLVT and `fakeram7_256x32.lib`, the buffer and delay lists
are those of the guide's example, and the options are `threads 3` and
`route_threads 3`. Compared afterwards with
`designs/compute_tile/eco_small.tcl`, it differed only in the points of
the following table. Its result has the same figures as the run of
`eco_small.tcl` recorded at commit 41ecf22.

| Item              | Walk's configuration                  | `eco_small.tcl`                        |
|-------------------|---------------------------------------|----------------------------------------|
| Paths             | `start/` beside the file, SDC and dont-use list through `$TILE_HOME` | `../../build/...`, `constraints/`, `flow/` |
| Buffers           | BUFx2 and BUFx4, R and L (4)          | BUFx2, x3, x4, x6f in R, L and SL (12) |
| Delay cells       | HB1xp67 R and L, HB2xp67 R (3)        | HB1 to HB4xp67 in R and L (8)          |
| Liberty order     | SEQ before SIMPLE                     | SIMPLE before SEQ                      |
| threads, route    | 3, 3                                  | 6, 8, with `site_radius_um 10`         |

### Run, report and check

The run used section 4.1's script under
`nice -n 10 openroad -no_init -no_splash -exit run.tcl` and ended with
exit code 0 in 4 min 56 s.

    dingwall-eco: 6 scenes loaded, parasitic check passed
    dingwall-eco: round 1 decided in 35.847 s
    dingwall-eco: round 2 decided in 25.973 s
    eco: edits of round 2 kept in round 3 although worse after extraction, because undoing them would need a reroute: 1
    dingwall-eco: round 3 decided in 3.293 s
    dingwall-eco: wrote out

The report and the measurement of section 5.4 (`start.tcl` with
`START_HIERARCHY=check`, then `measure.sh -j 3`) gave the following
figures. They match the figures of the tool's run recorded at commit
41ecf22.

| Scene   | Figure                  | Start    | Report   | Measurement |
|---------|-------------------------|----------|----------|-------------|
| func:SS | setup endpoints         | 4        | 3        | 3           |
| func:SS | worst setup slack (ps)  | -39.500  | -23.833  | -23.833     |
| func:SS | TNS (ps)                | -104.075 | -60.019  | -60.018     |
| FF      | worst hold slack (ps)   | 3.068    | 3.068    | 3.062       |
| every   | cell area (um2)         | 581.246  | 581.363  | 581.3629    |

The three endpoints left carry NO_IMPROVING_MOVE, one of them with
func:SS as its detail. The change list holds 36 edits (7 Vt swaps, 8 size
changes, 4 pin swaps, 17 place edits) and 620 filler lines. Three of the
pin swaps exchange pins B and C of one cell back and forth in round 2.

### Replay

Section 6.1 was followed on a second fresh copy of the start. `eco_replay`
applied 36 edits in under two seconds and `check_placement` passed
without the filler steps that the guide gave, because the change list now
carries the fillers and the result's checksum. The replayed database's
checksum equals that of `eco.odb` (`a3fd45e2...7f97`), and the guide's
listing script gave the same 8,485 lines for both. The guide's quick check
failed: OpenROAD's `write_verilog` leaves out the 32 feedthrough assigns
that the tool's writer adds, so `diff` printed 33 lines. The netlist
written with `eco::netlist::write` from the replayed copy is the same as
`eco.v`. The result checksum check was seen to fail on two bad change
lists, one with its `-result` altered and one with a place edit moved by
54 units, each with ECO-0301 and the database left as it was.

### Errors provoked

Thirty-four bad inputs and commands were tried, each in a fresh openroad
process or after the previous one had failed. They are grouped in the
following table.

| Input or command                                          | Code     | As the guide said |
|-----------------------------------------------------------|----------|-------------------|
| misspelt command, unknown option                          | ECO-0101 | yes, line named   |
| missing SPEF file                                         | ECO-0101 | yes               |
| `congestion_limit 1.5`, `threads 0`, `decision_seconds 12.5` | ECO-0101 | yes           |
| no fast corner                                            | ECO-0103 | yes               |
| no `-rcx_rules` on any corner                             | ECO-0103 at load | no, guide said the load passes and `eco_extract` gives ECO-0404 |
| wrong `design`                                            | ECO-0102 | yes               |
| netlist with one master changed                           | ECO-0102 | yes               |
| dont-touch pattern that matches nothing                   | ECO-0101, no scene left | guide said the scenes stay open |
| SPEF with one `*D_NET` record removed                     | ECO-0201, `net175 has loads and no parasitics` | yes |
| `openroad` not on the PATH                                | ECO-0501 | yes               |
| empty rules file, round by round                          | ECO-0404, checkpoint restored, 6 scenes back | no, guide said the scenes stay closed |
| `eco_write` between `eco_place_route` and `eco_extract`   | ECO-0103 | not in the guide  |
| `eco_write` before `eco_load`                             | ECO-0103 | no, guide said ECO-0302 |
| `eco_repair`, `eco_place_route`, `eco_extract` before `eco_load` | ECO-0103 | yes        |
| `eco_write`, `eco_run` or `eco_load` without a required option | ECO-0101 | yes              |
| `eco_repair -mode fast`                                   | ECO-0101 | no, guide said an uncoded error after a new round |
| `eco_replay` with no database, short checksum, missing master, truncated or missing file | ECO-0302 | yes |
| change list replayed on `eco.odb`, or twice               | ECO-0301 | yes               |
| buffer list naming a master not in the database           | load passes, ECO-0302 at `eco_repair` | not in the guide |
| no `-buffer` or `-delay` list                             | load passes, uncoded "repair: the configuration allows no buffer or delay cell" | no, guide said the tool only resizes |

Every failing `eco_load` left no scene session, and every failing
`eco_repair` and `eco_replay` left the database's checksum unchanged.
After the failed extraction `eco_write` wrote a report of the start, with
no note that round 1 had been undone and with the round's decision time
and reasons still listed.

### Mended in the guide

| Point                                                          | Mend                                                    |
|----------------------------------------------------------------|---------------------------------------------------------|
| `start.tcl` stops when `START_DIR` does not exist               | sections 2.1 and 5.4 make the folder                    |
| Liberty versions, SDC and `clock_tree_built` not explained      | section 2.3                                             |
| Example's paths and cell lists did not match `eco_small.tcl`    | section 3.4 shows the file as it is                     |
| `decision_seconds`, `macro_near_um`, `rerun_*` options missing; `threads` described wrongly | section 3.3, with the pass shares |
| Missing `-rcx_rules`, empty or unknown insertable masters       | sections 2.4, 3.2, 7 and 8.3                            |
| No shell command for the run script                             | section 4.1                                             |
| Review of worse edits said to run only in extra rounds; round undo after a failed route | sections 4.1, 8.3 and 7 |
| Report has eight sections, not seven; old start's figures       | section 5.1                                             |
| NO_IMPROVING_MOVE detail and new notes not explained            | sections 5.2 and 5.3                                    |
| `measure.sh` reads the tile's own dont-touch lists; no `bars` command | section 5.4                                       |
| Fillers, result checksum and netlist writer in the replay       | sections 6.1 to 6.3                                     |
| ECO-0104 missing; wrong codes for `eco_write` and `eco_repair`; failed extraction and load described wrongly | section 7 |
| Figures of section 8.1 and outdated known issues                | sections 8.1 and 8.3                                    |

### Not followed

The bar check of section 5.4 (`scripts/bars.tcl`, which needs the no-edit
rerun and sign-off of both databases) and the sign-off checks were not
run. The memory figure of section 8.1 was not measured again. ECO-0104,
ECO-0206, ECO-0401, ECO-0402, ECO-0403 and ECO-0502 were not provoked,
because each needs a broken writer, a cut hierarchy, a failed legalization
or route, or a scene fault, which no cheap input gives. Nothing was run at
full size.
