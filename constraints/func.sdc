# ============================================================================
# func.sdc  --  functional mode constraints
# ============================================================================

set mode func
source constraints/admiral.sdc
