# ============================================================================
# bist.sdc  --  memory BIST mode constraints
# ============================================================================

set mode bist
source constraints/admiral.sdc
