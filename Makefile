# ============================================================================
# Makefile  --  synthesis, floorplan and placement of admiral
# ============================================================================

include tools/flow.mk

BUILD    ?= build
RTL      ?= rtl/admiral_pkg.sv $(filter-out rtl/admiral_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LEFS     := $(PLATFORM)/lef/sg13g2_stdcell.lef \
            $(SRAM_LEF)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
            $(SRAM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
LEF_ARGS := $(addprefix --lef ,$(LEFS))

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/libraries.tcl flow/settings.tcl tools/flow.mk

.PHONY: synth floorplan place check-floorplan test-check-floorplan FORCE

synth: $(SYNTH_DIR)/admiral.v
floorplan: $(FLOORPLAN_DIR)/scan.odb $(FLOORPLAN_DIR)/floorplan.png
place: $(PLACE_DIR)/place.odb $(PLACE_DIR)/place.png $(PLACE_DIR)/timing_func.txt

# ============================================================================
# Content hashes: a stage runs again only when its inputs' bytes change
# ============================================================================

# $(call inputs_hash,FILES)
define inputs_hash
@mkdir -p $(@D)
@cat $(1) | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call inputs_hash,$(RTL) tools/synth.tcl $(CONSTRAINTS))

$(FLOORPLAN_DIR)/inputs.sha256: FORCE
	$(call inputs_hash,flow/floorplan.tcl flow/scan_swap.tcl scripts/floorplan_size.py $(FLOW_COMMON) $(CONSTRAINTS))

$(PLACE_DIR)/inputs.sha256: FORCE
	$(call inputs_hash,flow/global_place.tcl flow/scan_stitch.tcl flow/detail_place.tcl $(FLOW_COMMON) $(CONSTRAINTS))

# ============================================================================
# Stages
# ============================================================================

$(SYNTH_DIR)/admiral.v: $(SYNTH_DIR)/inputs.sha256
	$(call synthesize,$(SYNTH_DIR),$(RTL))

$(FLOORPLAN_DIR)/size.tcl: $(SYNTH_DIR)/admiral.v $(FLOORPLAN_DIR)/inputs.sha256
	python3 scripts/floorplan_size.py --netlist $< --settings flow/settings.tcl $(LEF_ARGS) --tcl $@

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/size.tcl
	$(call layout,flow/floorplan.tcl,$(FLOORPLAN_DIR),floorplan.log,NETLIST=$(SYNTH_DIR)/admiral.v SIZE_TCL=$<)

$(FLOORPLAN_DIR)/scan.odb: $(FLOORPLAN_DIR)/floorplan.odb
	$(call layout,flow/scan_swap.tcl,$(FLOORPLAN_DIR),scan.log,IN_DB=$<)

$(PLACE_DIR)/global_place.odb: $(FLOORPLAN_DIR)/scan.odb $(PLACE_DIR)/inputs.sha256
	$(call layout,flow/global_place.tcl,$(PLACE_DIR),global_place.log,IN_DB=$<)

$(PLACE_DIR)/scan_stitch.odb: $(PLACE_DIR)/global_place.odb
	$(call layout,flow/scan_stitch.tcl,$(PLACE_DIR),scan_stitch.log,IN_DB=$<)

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/scan_stitch.odb
	$(call layout,flow/detail_place.tcl,$(PLACE_DIR),place.log,IN_DB=$<)

$(PLACE_DIR)/timing_func.txt: $(PLACE_DIR)/place.odb flow/report_timing.tcl
	$(call layout,flow/report_timing.tcl,$(PLACE_DIR),timing_func.log,IN_DB=$< MODE=func)

%.png: %.odb
	$(call picture,$*.def,$@)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check-floorplan: $(PLACE_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/place.def --settings flow/settings.tcl $(LEF_ARGS)

# The check must fail, by its own findings, on a layout that misses the targets
test-check-floorplan:
	@mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_miss/placed.def --settings flow/settings.tcl \
	  $(LEF_ARGS) > $(BUILD)/floorplan_miss.txt; test $$? -eq 1
	grep '^FAIL' $(BUILD)/floorplan_miss.txt
