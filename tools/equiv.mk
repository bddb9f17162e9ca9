# ============================================================================
# equiv.mk  --  eqcheck of layout netlists against RTL and release
# ============================================================================

# Reference: gatesyn's word-level reading of the RTL. Candidate: the netlist
# that laypnr writes from a layout, scan swapped and stitched. Only exit 0
# passes: 1 is a difference, 2 no answer within the budget.
EQUIV_BUDGET_S := 900
EQUIV_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
EQUIV_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS     := $(EQUIV_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# $(call equivalence_netlist,OUT_DIR,NAME,DATABASE,HELD_LOW): OUT_DIR/in/NAME.v
define equivalence_netlist
IN_DB=$(3) NETLIST=$(1)/in/$(2).v HOLD_LOW='$(4)' laypnr -threads 4 -exit tools/equiv_netlist.tcl \
  > $(1)/$(2).log 2>&1 || (tail -20 $(1)/$(2).log; false)
test $$(grep -c '^held low:' $(1)/$(2).log) -eq $(words $(4))
endef

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. EXIT is the
# status that passes, 0 unless a wrong layout is meant to fail.
# $(call equivalence_run,OUT_DIR,JOB,EXIT)
define equivalence_run
cp tools/equiv_pads.v $(1)/in/pads.v
sed -e 's|@PLATFORM@|$(EQUIV_PLATFORM)|g' -e 's|@KIT@|$(EQUIV_KIT)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
  $(2) > $(1)/job.yaml
folder=$$(realpath $(1)) && cd "$$folder" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep -m 1 'Verdict' "$$folder/run.log"; test $$status -eq $(or $(3),0)
endef

# $(call equivalence,OUT_DIR,DATABASE,SOURCES[,EXIT])
define equivalence
mkdir -p $(1)/in
$(call equivalence_netlist,$(1),netlist,$(2))
gatesyn ref --top admiral --threads 4 --all-boxes $(addprefix --lib ,$(EQUIV_LIBS)) \
  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(3) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; false)
$(call equivalence_run,$(1),tools/equiv_job.yaml,$(4))
endef

# ============================================================================
# Final netlist against the RTL
# ============================================================================

# The prerequisites name folders that the Makefile sets after it includes
# this file, so they are expanded a second time, once make has read it all.
.SECONDEXPANSION:

.PHONY: equiv-final test-equiv-final

EQUIV_FINAL_DIR = $(BUILD)/equiv_final
EQUIV_WRONG_DIR = $(BUILD)/equiv_final_wrong

equiv-final: $$(FINAL_DIR)/admiral.odb
	$(call equivalence,$(EQUIV_FINAL_DIR),$(FINAL_DIR)/admiral.odb,$(RTL))

# Failure case: the same netlist against RTL that reads CTRL bit 5 back as
# 0, which must end NOT-EQUIVALENT (exit 1)
EQUIV_WRONG_PATCH := tests/faults/ctrl_out_6bit_readback_lost.patch

test-equiv-final: $$(FINAL_DIR)/admiral.odb
	rm -rf $(EQUIV_WRONG_DIR)/rtl
	mkdir -p $(EQUIV_WRONG_DIR)/rtl
	cp $(RTL) $(EQUIV_WRONG_DIR)/rtl/
	patch -p1 -s -d $(EQUIV_WRONG_DIR) < $(EQUIV_WRONG_PATCH)
	$(call equivalence,$(EQUIV_WRONG_DIR)/proof,$(FINAL_DIR)/admiral.odb,$(addprefix $(EQUIV_WRONG_DIR)/,$(RTL)),1)
