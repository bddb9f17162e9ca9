# ============================================================================
# handoff.mk  --  tool commands of the hand-off views
# ============================================================================

# The views are written by laypnr from its routed database, with the
# layout macro of flow.mk, and read back by OpenROAD and KLayout, as a
# receiving flow reads them.
HANDOFF_READER := openroad -no_splash -threads 4 -exit

# $(call read_back,SCRIPT,OUT_DIR,LOG,VARIABLES): a name that matches
# nothing fails the check, as in the layout stages
define read_back
$(4) OUT_DIR=$(2) $(HANDOFF_READER) $(1) > $(2)/$(3) 2>&1 || (tail -20 $(2)/$(3); false)
! grep -E '$(UNMATCHED_LAYOUT)|^\[ERROR' $(2)/$(3)
endef

# $(call read_back_gds,GDS,LEF,LOG)
define read_back_gds
$(KLAYOUT) -zz -r flow/handoff_check_gds.py -rd gds_file=$(1) -rd lef_file=$(2) > $(3) 2>&1 || (tail -20 $(3); false)
endef
