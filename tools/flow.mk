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

# GDS: KLayout with the kit's technology; seal ring and metal fill from the
# kit's own scripts, run where they lie
KLAYOUT     := klayout
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_ENV     := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

# $(call merge_gds,DEF,GDS)
define merge_gds
$(KLAYOUT) -zz -r flow/merge_gds.py -rd def_file=$(1) -rd gds_file=$(2) > $(2:.gds=.log) 2>&1 || (tail -20 $(2:.gds=.log); false)
endef

# $(call seal_ring,GDS_IN,GDS_OUT,DIE_SIZE)
define seal_ring
$(KIT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd input=$(1) -rd output=$(2) \
  -rd width=$(3) -rd height=$(3) > $(2:.gds=.log) 2>&1 || (tail -20 $(2:.gds=.log); false)
endef

# $(call active_fill,GDS_IN,GDS_OUT): Activ and GatPoly fill of our own
define active_fill
$(KLAYOUT) -zz -r flow/fill_active.py -rd input_file=$(1) -rd output_file=$(2) > $(2:.gds=.log) 2>&1 || (tail -20 $(2:.gds=.log); false)
endef

# $(call metal_fill,GDS_IN,GDS_OUT): the kit's Activ and poly fill did not
# end within half an hour on a die of this size, so it fills metal only,
# after active_fill
define metal_fill
$(KIT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(2) -rd no_activ $(1) \
  > $(2:.gds=_fill.log) 2>&1 || (tail -20 $(2:.gds=_fill.log); false)
endef

# $(call own_metal_fill,GDS_IN,GDS_OUT): Metal1 to Metal5 fill of our own in
# the gaps of the kit's, where its density windows stay under 30 %
define own_metal_fill
$(KLAYOUT) -zz -r flow/fill_metal.py -rd input_file=$(1) -rd output_file=$(2) > $(2:.gds=.log) 2>&1 || (tail -20 $(2:.gds=.log); false)
endef
