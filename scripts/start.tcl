# ===========================================================================
#  start.tcl                netlist and corner SPEFs of a routed database
# ===========================================================================
# Usage: openroad -exit scripts/start.tcl with START_DB, START_DIR and
# RCX_RULES in the environment.

read_db $::env(START_DB)

# ---------------------------------------------------------------------------
#  Netlist
# ---------------------------------------------------------------------------
write_verilog $::env(START_DIR)/start.v

# ---------------------------------------------------------------------------
#  Extraction
# ---------------------------------------------------------------------------
# ASAP7 has one rule set, so each corner's SPEF comes from the same rules,
# written once for each corner that the tool and the measurement read.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {SS TT FF} {
    write_spef $::env(START_DIR)/$corner.spef
}
