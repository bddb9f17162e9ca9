# ============================================================================
# flow.sdc  --  synthesis and layout constraints, scan enable free
# ============================================================================

set mode flow
source constraints/admiral.sdc
