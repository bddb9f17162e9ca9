# ============================================================================
# admiral.toml  --  sign-off configuration of the chip level
# ============================================================================

include = ["signoff/admiral.limits.toml", "signoff/admiral_common.toml"]

# The kit's extra rules take over an hour on a die of 3 mm, so they are left
# out as at a release; every run prints so.
[decks]
extra_rules = false
