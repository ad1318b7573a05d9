# ===========================================================================
#  compute_tile_small.toml  sign-off of the reduced compute tile
# ===========================================================================
include = "signoff/compute_tile.limits.toml"
design  = "designs/compute_tile_small.json"
cells   = 17000

# The routed result defaults to the flow's, and the tool's result is judged
# with -D result=FOLDER. The frozen start is the routed start database.
[vars]
work     = "build/compute_tile/small"
result   = "$work/results/asap7/compute_tile_small/base"
start_db = "$work/start/6_final.odb"

[files]
synth = "$work/results/asap7/compute_tile_small/base/1_2_yosys.v"
odb   = "$result/6_final.odb"
gds   = "$result/6_final.gds"

# ---------------------------------------------------------------------------
#  Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["designs/compute_tile/constraints/tile.sdc"]
vars = { TILE_MODE = "func" }

[[mode]]
name = "div"
sdc  = ["designs/compute_tile/constraints/tile.sdc"]
vars = { TILE_MODE = "div" }

# ---------------------------------------------------------------------------
#  Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["designs/compute_tile/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
#  Frozen start
# ---------------------------------------------------------------------------
[frozen]
start = "$start_db"
keep  = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
