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
# Release 1.3 against its RTL and, with OUT_6BIT held clear, against 1.2
# ============================================================================

# Registers that carry OUT_6BIT, and the dither counters behind them
EQUIV_HOLD_CONTROL  := u_core.u_reg_file.out_6bit_reg u_core.u_timing_gen.dither_on
EQUIV_HOLD_COUNTERS := u_core.u_timing_gen.dither_x u_core.u_timing_gen.dither_y \
                       $(foreach bit,0 1,u_core.u_timing_gen.dither_frame[$(bit)]) \
                       $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11,u_core.u_timing_gen.frame_delay[$(bit)])

# Register by register, every register that release 1.3 adds is tied low,
# so each one left has its namesake in release 1.2 and a difference is
# named where it starts. The counters then stand still, which could hide
# one that reaches the normal path, so a second proof leaves them running.
# $(call hold_strict,OUT_DIR,RELEASE_DATABASE,DATABASE[,EXIT])
define hold_strict
mkdir -p $(1)/in
$(call equivalence_netlist,$(1),release,$(2))
$(call equivalence_netlist,$(1),netlist,$(3),$(EQUIV_HOLD_CONTROL) $(EQUIV_HOLD_COUNTERS))
$(call equivalence_run,$(1),tools/equiv_hold_strict_job.yaml,$(4))
endef

# Only the registers that carry the bit tied low, the dither counters free
# $(call hold_free,OUT_DIR,RELEASE_NETLIST,DATABASE)
define hold_free
mkdir -p $(1)/in
cp $(2) $(1)/in/release.v
$(call equivalence_netlist,$(1),netlist,$(3),$(EQUIV_HOLD_CONTROL))
$(call equivalence_run,$(1),tools/equiv_hold_job.yaml)
endef

# The prerequisites name folders that the Makefile sets after it includes
# this file, so they are expanded a second time, once make has read it all.
.SECONDEXPANSION:

.PHONY: equiv-final equiv-hold test-equiv-eco test-equiv-eco-mode test-equiv-eco-held

EQUIV_FINAL_DIR = $(BUILD)/equiv_final
EQUIV_HOLD_DIR  = $(BUILD)/equiv_hold

equiv-final: $$(FINAL_DIR)/admiral.odb
	$(call equivalence,$(EQUIV_FINAL_DIR),$(FINAL_DIR)/admiral.odb,$(RTL))

equiv-hold: $$(BASE_DIR)/admiral.odb $$(FINAL_DIR)/admiral.odb
	$(call hold_strict,$(EQUIV_HOLD_DIR)/strict,$(BASE_DIR)/admiral.odb,$(FINAL_DIR)/admiral.odb)
	$(call hold_free,$(EQUIV_HOLD_DIR)/free,$(EQUIV_HOLD_DIR)/strict/in/release.v,$(FINAL_DIR)/admiral.odb)

# ============================================================================
# Wrong patches
# ============================================================================

# Each wrong patch is applied to the release 1.2 layout as the change stage
# applies the real one. The edit must change the given number of lines, so
# a patch that no longer matches fails here instead of passing unchanged.
EQUIV_TEST_DIR = $(BUILD)/equiv_eco_test

# $(call wrong_patch,OUT_DIR,SED_PROGRAM,LINES): OUT_DIR/patched.odb
define wrong_patch
mkdir -p $(1)
sed -E '$(2)' $(CHANGE_DIR)/patch.tcl > $(1)/patch.tcl
test $$(diff $(CHANGE_DIR)/patch.tcl $(1)/patch.tcl | grep -c '^>') -eq $(3) \
  || (echo 'wrong patch: not $(3) changed lines'; false)
$(call layout,flow/eco_patch.tcl,$(1),eco_patch.log,IN_DB=$(BASE_DIR)/admiral.odb PATCH_TCL=$(1)/patch.tcl)
endef

# 6-bit mode only: out_6bit_reg loads SPI data bit 4 instead of bit 5. It
# must differ from the RTL, and match release 1.2 with the bit held clear.
# A fault in the dither arithmetic itself ends without an answer against the
# RTL, because no trace from reset reaches an active output line in 6-bit
# mode, so this fault lies where an SPI write and read-back show it.
EQUIV_WRONG_MODE = s/(pin \{u_core\.u_spi_slave\.req_data\[)5(\])/\14\2/

# Wrong with the bit clear as well: vout_r[3] and vout_r[4] take each
# other's next state, so it must differ from release 1.2.
EQUIV_WRONG_HELD = /\{\{u_core\.u_timing_gen\.vout_r\[3\]\$$/{N;s/(\{D \{[^}]*\}\})(\}\n  \{\{u_core\.u_timing_gen\.vout_r\[4\]\$$[^ ]* )(\{D \{[^}]*\}\})/\3\2\1/}

test-equiv-eco: test-equiv-eco-mode test-equiv-eco-held

test-equiv-eco-mode: $$(BASE_DIR)/admiral.odb $$(CHANGE_DIR)/patch.tcl
	$(call wrong_patch,$(EQUIV_TEST_DIR)/mode,$(EQUIV_WRONG_MODE),1)
	$(call equivalence,$(EQUIV_TEST_DIR)/mode/final,$(EQUIV_TEST_DIR)/mode/patched.odb,$(RTL),1)
	$(call hold_strict,$(EQUIV_TEST_DIR)/mode/strict,$(BASE_DIR)/admiral.odb,$(EQUIV_TEST_DIR)/mode/patched.odb)
	$(call hold_free,$(EQUIV_TEST_DIR)/mode/free,$(EQUIV_TEST_DIR)/mode/strict/in/release.v,$(EQUIV_TEST_DIR)/mode/patched.odb)

# The proof register by register is the part of equiv-hold that names
# this difference, and make stops there.
test-equiv-eco-held: $$(BASE_DIR)/admiral.odb $$(CHANGE_DIR)/patch.tcl
	$(call wrong_patch,$(EQUIV_TEST_DIR)/held,$(EQUIV_WRONG_HELD),2)
	$(call hold_strict,$(EQUIV_TEST_DIR)/held/strict,$(BASE_DIR)/admiral.odb,$(EQUIV_TEST_DIR)/held/patched.odb,1)
