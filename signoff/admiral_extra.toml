# ============================================================================
# admiral_extra.toml  --  chip level with the kit's extra DRC rules
# ============================================================================

# The same settings as signoff/admiral.toml, for a drc run with the kit's
# extra rules on the closed GDS (over an hour on this die)
include = ["signoff/admiral.limits.toml", "signoff/admiral_common.toml"]

[decks]
extra_rules = true
