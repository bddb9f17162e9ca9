# ============================================================================
# shift.sdc  --  scan shift mode constraints
# ============================================================================

set mode shift
source constraints/admiral.sdc
