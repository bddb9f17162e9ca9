# ============================================================================
# equiv.mk  --  eqcheck of the placed netlist against the RTL
# ============================================================================

# Reference: gatesyn's word-level reading of the RTL. Candidate: the placed
# netlist that laypnr writes, scan swapped and stitched. Only exit 0 passes:
# 1 is a difference, 2 no answer within the budget.
EQUIV_BUDGET_S := 900
EQUIV_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
EQUIV_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS     := $(EQUIV_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
                  $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/.
# $(call equivalence,OUT_DIR,DATABASE,SOURCES)
define equivalence
mkdir -p $(1)/in
IN_DB=$(2) NETLIST=$(1)/in/netlist.v laypnr -threads 4 -exit tools/equiv_netlist.tcl > $(1)/netlist.log 2>&1 \
  || (tail -20 $(1)/netlist.log; false)
gatesyn ref --top admiral --threads 4 --all-boxes $(addprefix --lib ,$(EQUIV_LIBS)) \
  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(3) > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; false)
cp tools/equiv_pads.v $(1)/in/pads.v
sed -e 's|@PLATFORM@|$(EQUIV_PLATFORM)|g' -e 's|@KIT@|$(EQUIV_KIT)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
  tools/equiv_job.yaml > $(1)/job.yaml
folder=$$(realpath $(1)) && cd "$$folder" && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
  grep 'Verdict' "$$folder/eqcheck.log"; test $$status -eq 0
endef
