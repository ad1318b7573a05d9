# ===========================================================================
#  compute_tile.toml        sign-off of the full compute tile
# ===========================================================================
include = "signoff/compute_tile.limits.toml"
design  = "designs/compute_tile/design.json"
cells   = 48000

# The final layout defaults to the flow's. The tool's result is judged with
# -D final_odb=FILE -D final_gds=FILE against the routed start database.
[vars]
work      = "build/compute_tile/full"
result    = "$work/results/asap7/compute_tile/base"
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
