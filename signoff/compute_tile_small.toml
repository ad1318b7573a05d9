# ===========================================================================
#  compute_tile_small.toml  sign-off of the reduced compute tile
# ===========================================================================
include = "signoff/compute_tile.limits.toml"
name    = "compute_tile_small-$stage"
design  = "designs/compute_tile_small.json"
cells   = 3800

# The final layout defaults to the flow's. The tool's result is judged with
# -D stage=result -D final_odb=FILE -D final_gds=FILE against the routed
# start database. The stage is part of the name, so that signoff/pending
# keeps the start's open items apart from the result's.
[vars]
stage     = "start"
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

# ---------------------------------------------------------------------------
#  Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["cfg_rdata[9]", "cfg_rdata[10]", "cfg_rdata[11]", "cfg_rdata[12]",
          "cfg_rdata[13]", "cfg_rdata[14]", "cfg_rdata[15]", "cfg_rdata[16]",
          "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]",
          "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]",
          "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]",
          "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "read-back bits above the 9-bit LEN and BASE registers read as zero"
