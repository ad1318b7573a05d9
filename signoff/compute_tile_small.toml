# ===========================================================================
#  compute_tile_small.toml  sign-off of the reduced compute tile
# ===========================================================================
include = "signoff/compute_tile.limits.toml"
design  = "designs/compute_tile_small.json"
cells   = 3800

# The final layout defaults to the flow's. The tool's result is judged with
# -D final_odb=FILE -D final_gds=FILE against the routed start database.
[vars]
work      = "build/compute_tile/small"
result    = "$work/results/asap7/compute_tile_small/base"
final_odb = "$result/6_final.odb"
final_gds = "$result/6_final.gds"
start_db  = "$work/start/start.odb"

[files]
synth = "$result/1_2_yosys.v"
odb   = "$final_odb"
gds   = "$final_gds"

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
