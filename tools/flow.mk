# ============================================================================
# flow.mk  --  tool commands of the synthesis and layout stages
# ============================================================================

# Synthesis: gatesyn; layout: laypnr; pictures: OpenROAD, since laypnr draws none
SYNTHESIS := gatesyn
LAYOUT    := laypnr -threads 4 -exit
PICTURE   := QT_QPA_PLATFORM=offscreen openroad -threads 4 -exit

# A constraint that matches nothing is only a warning in both tools, so the
# logs are searched for it and the stage fails.
UNMATCHED_SYNTHESIS := SDC-002

# A cell between a pad and its port (OUT-018) leaves the pad ring unplaceable,
# so synthesis fails on it too.
PAD_PORT_SYNTHESIS := OUT-018
UNMATCHED_LAYOUT    := WARNING STA-03[5-6][0-9]\].* not found|WARNING STA-0471\]

# $(call synthesize,OUT_DIR,SOURCES)
define synthesize
$(SYNTHESIS) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1
! grep -E '$(UNMATCHED_SYNTHESIS)' $(1)/synth.log
! grep -E '$(PAD_PORT_SYNTHESIS)' $(1)/synth.log
endef

# $(call layout,SCRIPT,OUT_DIR,LOG,VARIABLES)
define layout
$(4) OUT_DIR=$(2) $(LAYOUT) $(1) > $(2)/$(3) 2>&1 || (tail -20 $(2)/$(3); false)
! grep -E '$(UNMATCHED_LAYOUT)' $(2)/$(3)
endef

# $(call picture,DEF,PNG)
define picture
DEF=$(1) IMAGE=$(2) $(PICTURE) flow/image.tcl > $(2:.png=_image.log) 2>&1
endef

TOOL_VERSIONS = $(SYNTHESIS) --version; laypnr --version; openroad -version
