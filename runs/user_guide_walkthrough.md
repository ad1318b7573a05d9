# User guide walkthrough on the reduced compute tile

The user guide was followed as a new block owner would, at commit 958d1af,
from the guide alone. Only part of the walk could be run, because the
reduced tile's flow stops in synthesis at that commit.

## What was run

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

## Found and mended in the guide

| Point                                                                 | Mend                                          |
|-----------------------------------------------------------------------|-----------------------------------------------|
| The guide did not say how the compute tile's start is built            | section 2.1 gives the make command and folder |
| "kept with its design files" did not name the configuration files      | section 3.4 names them                        |
| Only the first configuration fault is reported                         | section 7 says so                             |
| A malformed checksum gives ECO-0302, and ECO-0301 also covers the design name | section 7 says so                      |
| `eco_repair` before `eco_load` gives ECO-0103 whatever its mode        | section 7 says so                             |

Every error provoked above matched the guide's code and advice.

## Not run

No start was built, so the configuration of section 3.4, `eco_run`, the
round-by-round commands, the report and its reason codes, the replay on a
fresh start and the checks of section 5.4 were not run. The figures of
sections 5.1 and 8.1 were not checked against a run.
