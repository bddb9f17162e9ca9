# ============================================================================
# Makefile  --  synthesis, floorplan and placement of admiral
# ============================================================================

include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include tools/handoff.mk

BUILD    ?= build
RTL      ?= rtl/admiral_pkg.sv $(filter-out rtl/admiral_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
LEFS     := $(PLATFORM)/lef/sg13g2_stdcell.lef \
            $(SRAM_LEF)/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
            $(SRAM_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
LEF_ARGS := $(addprefix --lef ,$(LEFS))
PAD_LEF  := $(PLATFORM)/lef/sg13g2_io.lef

SYNTH_DIR     := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PLACE_DIR     := $(BUILD)/place
CTS_DIR       := $(BUILD)/cts
ROUTE_DIR     := $(BUILD)/route
REPAIR_DIR    := $(BUILD)/repair
FINAL_DIR     := $(BUILD)/final

CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/libraries.tcl flow/settings.tcl tools/flow.mk
POST_PLACE  := flow/scenes.tcl flow/queries.tcl

# Timing reports of each sign-off mode at the slow and the fast corner
SCENE_REPORTS = $(foreach mode,func shift bist,$(foreach corner,slow fast,$(1)/timing_$(mode)_$(corner).txt))

.PHONY: synth floorplan place cts global-route route repair gds check-floorplan check-floorplan-final test-check-floorplan FORCE

synth: $(SYNTH_DIR)/admiral.v
floorplan: $(FLOORPLAN_DIR)/scan.odb $(FLOORPLAN_DIR)/floorplan.png
place: $(PLACE_DIR)/place.odb $(PLACE_DIR)/place.png $(PLACE_DIR)/timing_func.txt
cts: $(CTS_DIR)/clock_tree.odb $(call SCENE_REPORTS,$(CTS_DIR))
global-route: $(ROUTE_DIR)/global_route.odb $(call SCENE_REPORTS,$(ROUTE_DIR)/global)
route: $(ROUTE_DIR)/route.odb $(call SCENE_REPORTS,$(ROUTE_DIR))
repair: $(REPAIR_DIR)/eco.odb $(call SCENE_REPORTS,$(REPAIR_DIR)) $(FINAL_DIR)/admiral.png
gds: $(FINAL_DIR)/admiral.gds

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
	$(call inputs_hash,flow/global_place.tcl scripts/scan_order.py scripts/flowsettings.py flow/scan_stitch.tcl \
	  flow/detail_place.tcl flow/queries.tcl $(FLOW_COMMON) $(CONSTRAINTS))

$(CTS_DIR)/inputs.sha256: FORCE
	$(call inputs_hash,flow/clock_tree.tcl $(POST_PLACE) $(FLOW_COMMON) $(CONSTRAINTS))

$(ROUTE_DIR)/inputs.sha256: FORCE
	$(call inputs_hash,flow/global_route.tcl flow/detail_route.tcl $(POST_PLACE) $(FLOW_COMMON) $(CONSTRAINTS))

$(REPAIR_DIR)/inputs.sha256: FORCE
	$(call inputs_hash,flow/eco.tcl $(POST_PLACE) $(FLOW_COMMON) $(CONSTRAINTS))

$(FINAL_DIR)/inputs.sha256: FORCE
	$(call inputs_hash,flow/merge_gds.py flow/fill_active.py flow/fill_metal.py tools/flow.mk)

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

# Chain membership and order from the global placement, then the stitch
$(PLACE_DIR)/scan_order.txt: $(PLACE_DIR)/global_place.odb
	python3 scripts/scan_order.py --def $(PLACE_DIR)/global_place.def --settings flow/settings.tcl $(LEF_ARGS) \
	  --output $@.new > $(PLACE_DIR)/scan_order.log 2>&1 || (tail -20 $(PLACE_DIR)/scan_order.log; false)
	mv $@.new $@

$(PLACE_DIR)/scan_stitch.odb: $(PLACE_DIR)/global_place.odb $(PLACE_DIR)/scan_order.txt
	$(call layout,flow/scan_stitch.tcl,$(PLACE_DIR),scan_stitch.log,IN_DB=$< SCAN_ORDER=$(PLACE_DIR)/scan_order.txt)

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/scan_stitch.odb
	$(call layout,flow/detail_place.tcl,$(PLACE_DIR),place.log,IN_DB=$<)

$(PLACE_DIR)/timing_func.txt: $(PLACE_DIR)/place.odb flow/report_timing.tcl
	$(call layout,flow/report_timing.tcl,$(PLACE_DIR),timing_func.log,IN_DB=$< MODE=func)

$(CTS_DIR)/clock_tree.odb: $(PLACE_DIR)/place.odb $(CTS_DIR)/inputs.sha256
	$(call layout,flow/clock_tree.tcl,$(CTS_DIR),clock_tree.log,IN_DB=$<)

$(ROUTE_DIR)/global_route.odb: $(CTS_DIR)/clock_tree.odb $(ROUTE_DIR)/inputs.sha256
	$(call layout,flow/global_route.tcl,$(ROUTE_DIR),global_route.log,IN_DB=$<)

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/global_route.odb
	$(call layout,flow/detail_route.tcl,$(ROUTE_DIR),route.log,IN_DB=$<)

# Repair on extracted parasitics with incremental routes; the stage also
# writes the final database and DEF, from which the GDS and sign-off start
$(REPAIR_DIR)/eco.odb: $(ROUTE_DIR)/route.odb $(REPAIR_DIR)/inputs.sha256
	@mkdir -p $(FINAL_DIR)
	$(call layout,flow/eco.tcl,$(REPAIR_DIR),eco.log,IN_DB=$< FINAL_DIR=$(FINAL_DIR))

$(FINAL_DIR)/admiral.odb $(FINAL_DIR)/admiral.def: $(REPAIR_DIR)/eco.odb
	@test -f $@

# GDS: the repaired DEF with the kit's cell layouts, then seal ring, Activ
# and GatPoly fill, no-fill shapes over the clock wires, the kit's metal
# fill, and metal fill of our own where the kit's leaves density windows short
$(FINAL_DIR)/merged.gds: $(FINAL_DIR)/admiral.def $(FINAL_DIR)/inputs.sha256
	$(call merge_gds,$<,$@)

$(FINAL_DIR)/sealed.gds: $(FINAL_DIR)/merged.gds
	$(call seal_ring,$<,$@,$$(awk '$$2 == "die_size" {print $$3}' $(FLOORPLAN_DIR)/size.tcl))

$(FINAL_DIR)/active.gds: $(FINAL_DIR)/sealed.gds
	$(call active_fill,$<,$@)

# Failure case of the merge: a placed cell that no layout holds
.PHONY: test-merge-gds
test-merge-gds:
	@mkdir -p $(FINAL_DIR)/merge_bad
	! $(call merge_gds,tests/cases/merge_missing_cell/admiral.def,$(FINAL_DIR)/merge_bad/missing.gds)
	grep '^ERROR cells without a layout: sg13g2_missing_1' $(FINAL_DIR)/merge_bad/missing.log

# Clock wires get no-fill shapes before either metal fill
$(FINAL_DIR)/no_fill.sha256: FORCE
	$(call inputs_hash,flow/no_fill.tcl flow/no_fill.py)

$(FINAL_DIR)/no_fill.txt: $(FINAL_DIR)/admiral.odb $(FINAL_DIR)/no_fill.sha256
	$(call layout,flow/no_fill.tcl,$(FINAL_DIR),no_fill.log,IN_DB=$< OUT_FILE=$@)

$(FINAL_DIR)/blocked.gds: $(FINAL_DIR)/active.gds $(FINAL_DIR)/no_fill.txt
	$(KLAYOUT) -zz -r flow/no_fill.py -rd input_file=$< -rd wires_file=$(word 2,$^) -rd output_file=$@ \
	  > $(@:.gds=.log) 2>&1 || (tail -20 $(@:.gds=.log); false)

# Failure cases: a database before the clock tree, a wire that the GDS does
# not hold, and a line on an unknown layer
NO_FILL_BAD := $(FINAL_DIR)/no_fill_bad

.PHONY: test-no-fill
test-no-fill: $(FINAL_DIR)/active.gds $(FINAL_DIR)/no_fill.txt $(FLOORPLAN_DIR)/scan.odb
	@mkdir -p $(NO_FILL_BAD)
	! IN_DB=$(FLOORPLAN_DIR)/scan.odb OUT_FILE=$(NO_FILL_BAD)/no_tree.txt $(LAYOUT) flow/no_fill.tcl \
	  > $(NO_FILL_BAD)/no_tree.log 2>&1
	grep 'no clock nets in .*scan.odb' $(NO_FILL_BAD)/no_tree.log
	awk 'NR == 1 {$$3 += 5; $$5 += 5} {print}' $(FINAL_DIR)/no_fill.txt > $(NO_FILL_BAD)/moved.txt
	! $(KLAYOUT) -zz -r flow/no_fill.py -rd input_file=$< -rd wires_file=$(NO_FILL_BAD)/moved.txt \
	  -rd output_file=$(NO_FILL_BAD)/moved.gds > $(NO_FILL_BAD)/moved.log 2>&1
	grep '^ERROR .* of listed wire is not drawn' $(NO_FILL_BAD)/moved.log
	(head -10 $(FINAL_DIR)/no_fill.txt; echo 'clock Metal9 1 1 2 2') > $(NO_FILL_BAD)/layer.txt
	! $(KLAYOUT) -zz -r flow/no_fill.py -rd input_file=$< -rd wires_file=$(NO_FILL_BAD)/layer.txt \
	  -rd output_file=$(NO_FILL_BAD)/layer.gds > $(NO_FILL_BAD)/layer.log 2>&1
	grep "^ERROR .*:11: unreadable line 'clock Metal9 1 1 2 2'" $(NO_FILL_BAD)/layer.log

$(FINAL_DIR)/kit_fill.gds: $(FINAL_DIR)/blocked.gds
	$(call metal_fill,$<,$@)

$(FINAL_DIR)/admiral.gds: $(FINAL_DIR)/kit_fill.gds
	$(call own_metal_fill,$<,$@)

# Timing of one mode and corner: placement estimates after the tree, global
# routes, and extraction after detailed routing
$(CTS_DIR)/timing_%.txt: $(CTS_DIR)/clock_tree.odb flow/report_scene.tcl
	$(call layout,flow/report_scene.tcl,$(CTS_DIR),report_$*.log,IN_DB=$< $(call scene_of,$*) PARASITICS=placement)

$(ROUTE_DIR)/global/timing_%.txt: $(ROUTE_DIR)/global_route.odb flow/report_scene.tcl
	@mkdir -p $(@D)
	$(call layout,flow/report_scene.tcl,$(@D),report_$*.log,IN_DB=$< $(call scene_of,$*) PARASITICS=global)

$(ROUTE_DIR)/timing_%.txt: $(ROUTE_DIR)/route.odb flow/report_scene.tcl
	$(call layout,flow/report_scene.tcl,$(ROUTE_DIR),report_$*.log,IN_DB=$< $(call scene_of,$*) PARASITICS=extraction)

$(REPAIR_DIR)/timing_%.txt: $(REPAIR_DIR)/eco.odb flow/report_scene.tcl
	$(call layout,flow/report_scene.tcl,$(REPAIR_DIR),report_$*.log,IN_DB=$< $(call scene_of,$*) PARASITICS=extraction)

# Input bus after repair: slack and hold delay of each bit, and the clk_vin
# insertion split into pad and tree, on the extraction of the timing report
INPUT_BUS_REPORTS = $(foreach mode,func bist shift,$(foreach corner,slow fast,$(REPAIR_DIR)/input_bus_$(mode)_$(corner).txt))

.PHONY: input-bus
input-bus: $(INPUT_BUS_REPORTS)

$(REPAIR_DIR)/input_bus_%.txt: $(REPAIR_DIR)/timing_%.txt flow/report_input_bus.tcl
	$(call layout,flow/report_input_bus.tcl,$(REPAIR_DIR),input_bus_$*.log,IN_DB=$(REPAIR_DIR)/eco.odb $(call scene_of,$*) SPEF=$(REPAIR_DIR)/$*.spef)

# MODE_CORNER of a report's name as the variables of its script
scene_of = MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1)))

# Hold at the SRAM inputs before repair
$(PLACE_DIR)/sram_hold_func.txt: $(PLACE_DIR)/place.odb flow/report_sram_hold.tcl
	$(call layout,flow/report_sram_hold.tcl,$(PLACE_DIR),sram_hold.log,IN_DB=$< MODE=func)

.PHONY: sram-hold
sram-hold: $(PLACE_DIR)/sram_hold_func.txt

%.png: %.odb
	$(call picture,$*.def,$@)

# The README's picture of the final layout, committed with the run record
.PHONY: layout-picture
layout-picture: $(FINAL_DIR)/admiral.odb flow/image.tcl
	RESOLUTION=5.0 $(call picture,$(FINAL_DIR)/admiral.def,$(FINAL_DIR)/admiral_small.png)
	cp $(FINAL_DIR)/admiral_small.png doc/images/admiral_layout.png

# ============================================================================
# Floorplan and scan targets
# ============================================================================

check-floorplan: $(PLACE_DIR)/place.odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/place.def --settings flow/settings.tcl $(LEF_ARGS) --lef $(PAD_LEF)

# The same targets on the routed layout
check-floorplan-final: $(FINAL_DIR)/admiral.odb
	python3 scripts/check_floorplan.py --def $(FINAL_DIR)/admiral.def --settings flow/settings.tcl $(LEF_ARGS) --lef $(PAD_LEF)

# The check must fail, by its own findings, on a layout that misses the
# targets, and on one chain whose ends lie far from its pads
test-check-floorplan:
	@mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_miss/placed.def --settings flow/settings.tcl \
	  $(LEF_ARGS) --lef $(PAD_LEF) > $(BUILD)/floorplan_miss.txt; test $$? -eq 1
	grep '^FAIL' $(BUILD)/floorplan_miss.txt
	sed -e 's/^set scan_chains .*/set scan_chains 1/' -e 's/^set scan_wire_total .*/set scan_wire_total 5/' \
	  flow/settings.tcl > $(BUILD)/scan_order_miss.tcl
	python3 scripts/check_floorplan.py --def tests/cases/scan_order_miss/placed.def --settings $(BUILD)/scan_order_miss.tcl \
	  $(LEF_ARGS) --lef $(PAD_LEF) > $(BUILD)/scan_order_miss.txt; test $$? -eq 1
	grep '^pass  scan chains: lengths \[4\]' $(BUILD)/scan_order_miss.txt
	grep '^FAIL  scan heads: .*\[2475\] um' $(BUILD)/scan_order_miss.txt
	grep '^FAIL  scan tails: .*\[4403\] um' $(BUILD)/scan_order_miss.txt
	grep '^FAIL  scan wiring: flop to flop 10.8 mm' $(BUILD)/scan_order_miss.txt
	grep '^FAIL  scan longest hop: 4210 um .*at most 1500' $(BUILD)/scan_order_miss.txt

# ============================================================================
# Netlist simulation: scan shift, reset from unknown, memory BIST
# ============================================================================

# The placed database for now; the routed one once it exists
NETLIST_DB ?= $(PLACE_DIR)/place.odb
SIM_DIR    := $(BUILD)/sim

KIT_VIEWS       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS     := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v
KIT_SRAM_MODELS := $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
                   $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                   $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
PIN_MODELS      := $(filter-out %_udp.v %_behavioral_bm_bist.v %_ideal.v,$(CELL_MODELS) $(KIT_SRAM_MODELS))

# BIST runs on the testbench's SRAM models, which check the access rules,
# and on the kit's where those are missing. The reset check keeps the kit's,
# which start unknown.
BIST_SRAM_MODELS ?= $(or $(wildcard tb/models/RM_IHPSG13_*.v),$(KIT_SRAM_MODELS))

SIM_NETLIST := $(SIM_DIR)/admiral.v
SCAN_FILES  := $(CELL_MODELS) $(KIT_SRAM_MODELS) tests/netlist/scan_shift_tb.sv -f $(SIM_DIR)/chains.f
RESET_FILES := $(CELL_MODELS) $(KIT_SRAM_MODELS) tests/netlist/reset_tb.sv
BIST_FILES  := $(CELL_MODELS) $(BIST_SRAM_MODELS) tests/netlist/bist_tb.sv

.PHONY: scan-sim reset-sim bist-sim test-netlist-sim

$(SIM_NETLIST): $(NETLIST_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call layout,scripts/write_netlist.tcl,$(SIM_DIR),write_netlist.log,IN_DB=$< NETLIST=$@)

$(SIM_DIR)/chains.f: $(SIM_NETLIST) scripts/scan_chains.py scripts/gate_netlist.py
	python3 scripts/scan_chains.py --netlist $< --models $(PIN_MODELS) --plusargs $@ --report $(SIM_DIR)/chains.txt

scan-sim: $(SIM_DIR)/chains.f
	$(call simulate,scan_shift_tb,$(SIM_DIR)/scan.log,$(SIM_NETLIST) $(SCAN_FILES))
	grep 'SCAN PASS' $(SIM_DIR)/scan.log

# clk_vin at 20 MHz, where the reset is shortest against it, and at 100 MHz
reset-sim: $(SIM_NETLIST)
	$(call simulate,reset_tb,$(SIM_DIR)/reset_vin20.log,$< $(RESET_FILES) +vin_period_ns=50)
	grep 'RESET PASS' $(SIM_DIR)/reset_vin20.log
	$(call simulate,reset_tb,$(SIM_DIR)/reset_vin100.log,$< $(RESET_FILES) +vin_period_ns=10)
	grep 'RESET PASS' $(SIM_DIR)/reset_vin100.log

bist-sim: $(SIM_NETLIST)
	$(call simulate,bist_tb,$(SIM_DIR)/bist.log,$< $(BIST_FILES))
	grep 'BIST PASS' $(SIM_DIR)/bist.log

# Each check must fail, by its own finding, on a netlist copy with one fault:
# a scan flop without scan enable, a chain link tied off, a reset
# synchronizer without reset, and one SRAM read bit stuck at 1
FAULTS := $(SIM_DIR)/faults

test-netlist-sim: $(SIM_DIR)/chains.f
	@mkdir -p $(FAULTS)
	python3 scripts/netlist_fault.py --netlist $(SIM_NETLIST) --models $(PIN_MODELS) \
	  --tie 'u_core.u_clk_rst.rst_dp_q*' SCE 0 --output $(FAULTS)/scan_enable.v
	$(call simulate_failing,scan_shift_tb,$(FAULTS)/scan_enable.log,$(FAULTS)/scan_enable.v $(SCAN_FILES))
	grep 'SCAN FAIL' $(FAULTS)/scan_enable.log
	python3 scripts/netlist_fault.py --netlist $(SIM_NETLIST) --models $(PIN_MODELS) \
	  --tie 'u_core.u_clk_rst.rst_dp_q*' SCD 0 --output $(FAULTS)/scan_link.v
	! python3 scripts/scan_chains.py --netlist $(FAULTS)/scan_link.v --models $(PIN_MODELS) \
	  --plusargs $(FAULTS)/scan_link.f --report $(FAULTS)/scan_link.txt
	grep '^FAIL' $(FAULTS)/scan_link.txt
	python3 scripts/netlist_fault.py --netlist $(SIM_NETLIST) --models $(PIN_MODELS) \
	  --tie 'u_core.u_clk_rst.u_core_reset.*' RESET_B 1 --output $(FAULTS)/reset_sync.v
	$(call simulate_failing,reset_tb,$(FAULTS)/reset_sync.log,$(FAULTS)/reset_sync.v $(RESET_FILES))
	grep 'RESET FAIL' $(FAULTS)/reset_sync.log
	python3 scripts/netlist_fault.py --netlist $(SIM_NETLIST) --models $(PIN_MODELS) \
	  --stuck 'u_core.u_coef_memory.u_vertical_sram.u_macro' A_DOUT 3 1 --output $(FAULTS)/sram_read.v
	$(call simulate_failing,bist_tb,$(FAULTS)/sram_read.log,$(FAULTS)/sram_read.v $(BIST_FILES))
	grep 'BIST FAIL' $(FAULTS)/sram_read.log

# Line scheduler time-out on the RTL: line starts 40 ms apart keep it clear
# through a 120 ms frame, and it is set 50 ms after the last one
TIMEOUT_FILES := rtl/admiral_pkg.sv rtl/line_scheduler.sv tests/timeout/timeout_tb.sv

.PHONY: timeout-sim test-timeout-sim

timeout-sim: $(TIMEOUT_FILES)
	@mkdir -p $(SIM_DIR)
	$(call simulate,timeout_tb,$(SIM_DIR)/timeout.log,$(TIMEOUT_FILES))
	grep 'TIMEOUT PASS' $(SIM_DIR)/timeout.log

# The check must fail when the line starts are more than 50 ms apart
test-timeout-sim: $(TIMEOUT_FILES)
	@mkdir -p $(SIM_DIR)
	$(call simulate_failing,timeout_tb,$(SIM_DIR)/timeout_gap.log,$(TIMEOUT_FILES) +gap_cycles=5000001)
	grep 'TIMEOUT FAIL' $(SIM_DIR)/timeout_gap.log

# ============================================================================
# Resets from random start states
# ============================================================================

# The testbench's reset run on the RTL from eight random starts
SEED_DIR    := $(BUILD)/sim/seeds
SEEDS       ?= 1 2 3 4 5 6 7 8
BENCH_FILES := -I. $(CELL_MODELS) $(wildcard tb/models/RM_IHPSG13_*.v) $(RTL) tb/admiral_tb.sv

.PHONY: reset-seeds test-reset-seeds

reset-seeds:
	@mkdir -p $(SEED_DIR)
	for seed in $(SEEDS); do \
	  $(call simulate_random,$$seed,$(SEED_DIR)/resets_$$seed.log,$(BENCH_FILES) +test=resets) || exit 1; \
	  grep 'BENCH PASS' $(SEED_DIR)/resets_$$seed.log || exit 1; \
	done

# The runs must fail on an RTL copy whose BIST_EN register has no reset, at the
# first seed that starts with BIST_EN high
SEED_FAULTS := $(SEED_DIR)/faults

test-reset-seeds:
	@mkdir -p $(SEED_FAULTS)
	sed "/if (!rst_n) begin/,/end else begin/{/^ *bist_en *<= 1'b0;$$/d}" rtl/mbist.sv > $(SEED_FAULTS)/mbist.sv
	! cmp -s rtl/mbist.sv $(SEED_FAULTS)/mbist.sv
	for seed in $(SEEDS); do \
	  $(call simulate_random,$$seed,$(SEED_FAULTS)/resets_$$seed.log,$(subst rtl/mbist.sv,$(SEED_FAULTS)/mbist.sv,$(BENCH_FILES)) +test=resets) \
	    && grep -q 'BENCH PASS' $(SEED_FAULTS)/resets_$$seed.log || { echo "seed $$seed failed"; exit 0; }; \
	done; \
	echo "every seed passed"; exit 1

# ============================================================================
# Equivalence, early sign-off and CI
# ============================================================================

EQUIV_DIR := $(BUILD)/equiv
EARLY_DIR := $(BUILD)/signoff/admiral.early

.PHONY: equiv early check

# The placed netlist, the last one that CI builds, against the RTL
equiv: $(PLACE_DIR)/place.odb
	$(call equivalence,$(EQUIV_DIR),$(PLACE_DIR)/place.odb,$(RTL))

# Constraints of every mode held to the locked limits, on the placed layout
early: $(PLACE_DIR)/place.odb
	signoff run signoff/admiral.toml -j 4 --early $(PLACE_DIR)/place.def --out $(EARLY_DIR)

# Every landing's test steps
check:
	BUILD=$(BUILD) scripts/check.sh

# ============================================================================
# Hand-off views
# ============================================================================

# The routed database and GDS of this build; either may point elsewhere
HANDOFF_DB  ?= $(FINAL_DIR)/admiral.odb
HANDOFF_GDS ?= $(FINAL_DIR)/admiral.gds
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOG := $(HANDOFF_DIR)/logs

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/admiral_$(corner).spef)
HANDOFF_LIB     := $(HANDOFF_SPEF:.spef=.lib)
HANDOFF_SDC     := $(foreach mode,func shift bist,$(HANDOFF_DIR)/admiral_$(mode).sdc)
HANDOFF_TEXT    := $(HANDOFF_DIR)/admiral.lef $(HANDOFF_DIR)/admiral.v $(HANDOFF_DIR)/admiral_pg.v \
                   $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC)
HANDOFF_VIEWS   := $(HANDOFF_DIR)/admiral.gds $(HANDOFF_TEXT)

# Every view names its commit and run in a header. The GDS is copied as
# signed off, so its hash stands in the manifest instead.
HANDOFF_RUN      ?=
HANDOFF_STAMP    := $(HANDOFF_LOG)/stamp.txt
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.sha256

# Inputs without setup or hold in the functional views: scan_en and the test
# straps are held by case analysis, and no logic reads vin_hs.
HANDOFF_UNCLOCKED := scan_en test_mode vin_hs

.PHONY: handoff test-check-handoff

handoff: $(HANDOFF_MANIFEST)

$(HANDOFF_LOG)/inputs.sha256: FORCE
	$(call inputs_hash,$(wildcard flow/handoff*) flow/scenes.tcl tools/handoff.mk $(FLOW_COMMON) $(CONSTRAINTS))

$(HANDOFF_STAMP): $(HANDOFF_LOG)/inputs.sha256 FORCE
	python3 scripts/handoff_stamp.py --layout $(HANDOFF_DB) --inputs $< --run '$(HANDOFF_RUN)' --output $@

$(HANDOFF_DIR)/admiral.gds: $(HANDOFF_GDS) $(HANDOFF_STAMP)
	cp $< $@

# Abstract, netlists and the parasitics of every corner in one session
$(HANDOFF_DIR)/admiral.lef: $(HANDOFF_DB) $(HANDOFF_STAMP)
	$(call layout,flow/handoff.tcl,$(HANDOFF_LOG),views.log,IN_DB=$< VIEW_DIR=$(HANDOFF_DIR) STAMP=$(HANDOFF_STAMP))

$(HANDOFF_DIR)/admiral.v $(HANDOFF_DIR)/admiral_pg.v $(HANDOFF_SPEF): $(HANDOFF_DIR)/admiral.lef
	@test -f $@

# Each mode's constraints as the timer reads them
$(HANDOFF_DIR)/admiral_%.sdc: $(HANDOFF_DB) $(HANDOFF_STAMP)
	$(call layout,flow/handoff_sdc.tcl,$(HANDOFF_LOG),sdc_$*.log,IN_DB=$< VIEW_DIR=$(HANDOFF_DIR) MODE=$* STAMP=$(HANDOFF_STAMP))

# Timing models of the functional mode, one corner in each session
$(HANDOFF_DIR)/admiral_%.lib: $(HANDOFF_DIR)/admiral_%.spef $(HANDOFF_DIR)/admiral_func.sdc
	$(call layout,flow/handoff_model.tcl,$(HANDOFF_LOG),model_$*.log,IN_DB=$(HANDOFF_DB) VIEW_DIR=$(HANDOFF_DIR) \
	  CORNER=$(firstword $(subst _, ,$*)) MODE_SDC=$(HANDOFF_DIR)/admiral_func.sdc STAMP=$(HANDOFF_STAMP))

# Every view read back: the abstract against the GDS outline and the timing
# models' pins, the netlist with each mode's constraints and each corner's
# parasitics; then the abstract's and models' pins and arcs against the
# netlist's ports, and every header against the stamp
$(HANDOFF_LOG)/read_back.txt: $(HANDOFF_VIEWS) scripts/check_handoff_views.py
	$(call read_back_gds,$(HANDOFF_DIR)/admiral.gds,$(HANDOFF_DIR)/admiral.lef,$(HANDOFF_LOG)/read_gds.log)
	$(call read_back,flow/handoff_check_abstract.tcl,$(HANDOFF_LOG),read_abstract.log,VIEW_DIR=$(HANDOFF_DIR))
	$(call read_back,flow/handoff_check_netlist.tcl,$(HANDOFF_LOG),read_netlist.log,VIEW_DIR=$(HANDOFF_DIR))
	python3 scripts/check_handoff_views.py --netlist $(HANDOFF_DIR)/admiral.v --lef $(HANDOFF_DIR)/admiral.lef \
	  --liberty $(HANDOFF_LIB) --unclocked $(HANDOFF_UNCLOCKED) --stamp $(HANDOFF_STAMP) --stamped $(HANDOFF_TEXT) \
	  > $(HANDOFF_LOG)/check_views.txt || (grep -E '^(FAIL|ERROR)' $(HANDOFF_LOG)/check_views.txt; false)
	grep -h -E '^(gds|abstract|liberty|netlist|sdc|spef) ' $(HANDOFF_LOG)/read_gds.log \
	  $(HANDOFF_LOG)/read_abstract.log $(HANDOFF_LOG)/read_netlist.log > $@
	grep -E '^note|passed, ' $(HANDOFF_LOG)/check_views.txt >> $@
	cat $@

# The stamp and the hash of every view, readable by sha256sum -c
$(HANDOFF_MANIFEST): $(HANDOFF_LOG)/read_back.txt
	sed 's/^/# /' $(HANDOFF_STAMP) > $@.new
	echo '# gds $(HANDOFF_GDS)' >> $@.new
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) >> $(abspath $@.new)
	mv $@.new $@

# The check must fail, by its own findings, on views that disagree with their
# netlist: a bus a bit short, a turned pin, an output without an arc, an
# unlisted input without checks, a fast view as slow as the slow one, and a
# view without its header
HANDOFF_CASE := tests/cases/handoff_mismatch

test-check-handoff:
	@mkdir -p $(BUILD)
	python3 scripts/check_handoff_views.py --netlist $(HANDOFF_CASE)/admiral.v --lef $(HANDOFF_CASE)/admiral.lef \
	  --liberty $(HANDOFF_CASE)/admiral_slow.lib $(HANDOFF_CASE)/admiral_fast.lib --unclocked test_en \
	  --stamp $(HANDOFF_CASE)/stamp.txt --stamped $(HANDOFF_CASE)/admiral.lef $(HANDOFF_CASE)/admiral_slow.lib \
	  $(HANDOFF_CASE)/admiral_fast.lib > $(BUILD)/handoff_mismatch.txt; test $$? -eq 1
	grep -c '^FAIL' $(BUILD)/handoff_mismatch.txt
	grep -q '^FAIL  admiral.lef bus widths: 1 differ: data_out' $(BUILD)/handoff_mismatch.txt
	grep -q '^FAIL  admiral.lef directions: 1 differ: ready' $(BUILD)/handoff_mismatch.txt
	grep -q '^FAIL  admiral_slow.lib output arcs: .* none into data_out\[1\]' $(BUILD)/handoff_mismatch.txt
	grep -q '^FAIL  admiral_slow.lib input checks: .* none on data_in\[0\]' $(BUILD)/handoff_mismatch.txt
	grep -q '^FAIL  clock-to-output admiral_fast.lib against admiral_slow.lib: .* not faster on ready' $(BUILD)/handoff_mismatch.txt
	grep -q '^FAIL  header admiral_fast.lib' $(BUILD)/handoff_mismatch.txt

# ============================================================================
# Pad order
# ============================================================================

# The pad-order document from the settings and the routed layout's bond
# pads; the script fails on an order that breaks the specification's pad
# rules and where the layout leaves the settings' order
PAD_DEF      ?= $(FINAL_DIR)/admiral.def
PAD_RTL      := rtl/admiral.sv rtl/pad_in.sv rtl/pad_out.sv rtl/pad_supply.sv
PAD_ARGS     := --top rtl/admiral.sv --pad-in rtl/pad_in.sv --pad-out rtl/pad_out.sv --pad-supply rtl/pad_supply.sv
PAD_ORDER    := $(HANDOFF_DIR)/pad_order.rst

.PHONY: pad-order check-pad-order test-pad-order

$(HANDOFF_LOG)/pad_order.sha256: FORCE
	$(call inputs_hash,scripts/pad_order.py scripts/flowsettings.py flow/settings.tcl $(PAD_RTL))

$(PAD_ORDER): $(PAD_DEF) $(HANDOFF_LOG)/pad_order.sha256
	python3 scripts/pad_order.py --settings flow/settings.tcl $(PAD_ARGS) --def $(PAD_DEF) \
	  --command 'make pad-order' --output $@

pad-order: $(PAD_ORDER)
	cmp -s $< doc/pad_order.rst || cp $< doc/pad_order.rst

# The settings' order held to the rules, without a layout
check-pad-order:
	@mkdir -p $(BUILD)
	python3 scripts/pad_order.py --settings flow/settings.tcl $(PAD_ARGS) --output $(BUILD)/pad_order_settings.rst

# The check must fail, by its own findings, on an order that breaks the rules
test-pad-order:
	@mkdir -p $(BUILD)
	python3 scripts/pad_order.py --settings tests/cases/pad_order_miss/settings.tcl $(PAD_ARGS) \
	  --output $(BUILD)/pad_order_miss.rst > $(BUILD)/pad_order_miss.txt; test $$? -eq 1
	grep '^FAIL' $(BUILD)/pad_order_miss.txt

# ============================================================================
# TopMetal2 wide-line spacing
# ============================================================================

# The PDK's rule TM2.bR on the final GDS. The sign-off drc run reads the
# PDK's deck, which reports no marker here where two wide lines face each
# other, so this check measures the rule itself (signoff/pending).
TM2_RULES  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
TM2_GDS    ?= $(FINAL_DIR)/admiral.gds
TM2_REPORT ?= $(FINAL_DIR)/tm2_space.txt
TM2_CASES  := $(BUILD)/test_tm2_space

.PHONY: tm2-space test-tm2-space

tm2-space: $(TM2_GDS)
	python3 scripts/check_tm2_space.py check --gds $(TM2_GDS) --top admiral --rules $(TM2_RULES) --report $(TM2_REPORT)

# Each small layout must give its own number of markers, a layout that
# breaks the rule must fail the check, and a missing GDS is no pass
test-tm2-space:
	rm -rf $(TM2_CASES) && mkdir -p $(TM2_CASES)
	python3 scripts/check_tm2_space.py cases --out $(TM2_CASES) > $(TM2_CASES)/cases.list
	while read name expected; do \
	  python3 scripts/check_tm2_space.py check --gds $(TM2_CASES)/$$name.gds --top tm2_case --rules $(TM2_RULES) \
	    > $(TM2_CASES)/$$name.txt; status=$$?; \
	  grep -qx "markers: $$expected" $(TM2_CASES)/$$name.txt || { echo "FAIL $$name: not $$expected markers"; exit 1; }; \
	  test $$status -eq $$([ $$expected -eq 0 ] && echo 0 || echo 1) || { echo "FAIL $$name: exit $$status"; exit 1; }; \
	  echo "PASS $$name: $$expected markers, exit $$status"; \
	done < $(TM2_CASES)/cases.list
	test $$(wc -l < $(TM2_CASES)/cases.list) -eq 5
	python3 scripts/check_tm2_space.py check --gds $(TM2_CASES)/none.gds --top tm2_case --rules $(TM2_RULES); test $$? -eq 2

# ============================================================================
# Sign-off
# ============================================================================

# Every result rebuilt to GDS and the hand-off views, then the sign-off
# command and the project's own checks; the target fails if any fails
.PHONY: signoff

signoff:
	BUILD=$(BUILD) scripts/signoff.sh

# ============================================================================
# Power comparison and IR hot spots
# ============================================================================

# The power virus, with the configuration's own workload, against the two
# busiest legal modes, each in a sign-off power and IR run of its own, side by side
POWER_CONFIG      ?= signoff/admiral.toml
POWER_DIR         ?= $(BUILD)/signoff/power
VIRUS_WORKLOAD    ?=
FULL1600_WORKLOAD ?= +test=virus +case=full1600 +vin_htotal=1760
BUSY1440_WORKLOAD ?= +test=virus +case=busy1440 +vin_htotal=2080

.PHONY: power-compare ir-hotspots test-ir-hotspots

power-compare:
	python3 scripts/power_compare.py --config $(POWER_CONFIG) --out $(POWER_DIR) -j 4 \
	  --case 'virus=$(VIRUS_WORKLOAD)' --case 'full1600=$(FULL1600_WORKLOAD)' --case 'busy1440=$(BUSY1440_WORKLOAD)' \
	  --output $(POWER_DIR)/power_compare.rst

# IR regions of one sign-off run, on the layout that it judged. IR_RUN may
# also be a run of the power comparison ($(POWER_DIR)/busy1440), and
# IR_EARLIER an earlier run for the drop of each region before.
IR_RUN     ?= $(BUILD)/signoff/admiral
IR_DEF     ?= $(FINAL_DIR)/admiral.def
IR_EARLIER ?=

ir-hotspots:
	python3 scripts/ir_hotspots.py --run $(IR_RUN) --def $(IR_DEF) --lef $(filter $(SRAM_LEF)/%,$(LEFS)) \
	  $(if $(IR_EARLIER),--earlier $(IR_EARLIER)) --output $(IR_RUN)/ir_hotspots.rst

# Clock cells, their power and drop in each TopMetal mesh cell of one
# sign-off run
.PHONY: clock-clusters hotspot-list

CLOCK_CLUSTERS ?= $(IR_RUN)/clock_clusters.rst

clock-clusters:
	python3 scripts/clock_clusters.py --run $(IR_RUN) --def $(IR_DEF) --lef $(filter $(SRAM_LEF)/%,$(LEFS)) \
	  $(if $(IR_EARLIER),--earlier $(IR_EARLIER)) --output $(CLOCK_CLUSTERS)

# Hand-off list of the virus's hot spots before the grid fixes of run 10,
# with the drop of a later sign-off run and its busy1440 comparison run.
# HOTSPOT_AFTER names that run by number and commit.
HOTSPOT_RUN    ?= $(BUILD)/signoff/admiral
HOTSPOT_BUSY   ?= $(POWER_DIR)/busy1440
HOTSPOT_BEFORE ?= run 06 (82ae605)
HOTSPOT_AFTER  ?= run 16 (f2d17c3)
HOTSPOT_FIX    ?= run 10 (a40db23)

hotspot-list:
	python3 scripts/hotspot_list.py --before runs/08_ir_hotspots.rst runs/11_ir_regions_virus.rst \
	  --busy-before runs/11_ir_regions_busy1440.rst --run $(HOTSPOT_RUN) --busy-run $(HOTSPOT_BUSY) \
	  --lef $(filter $(SRAM_LEF)/%,$(LEFS)) --before-name '$(HOTSPOT_BEFORE)' --after-name '$(HOTSPOT_AFTER)' \
	  --fix-name '$(HOTSPOT_FIX)' --clock-trial runs/15_clock_spread_trial.rst --output doc/hotspots.rst

# The list must fail on a run whose nodes miss the hot spots
.PHONY: test-hotspot-list

test-hotspot-list:
	@mkdir -p $(BUILD)
	python3 scripts/hotspot_list.py --before runs/08_ir_hotspots.rst runs/11_ir_regions_virus.rst --run $(IR_CASE) \
	  --def $(IR_CASE)/layout.def --before-name before --after-name after --fix-name fix \
	  --output $(BUILD)/hotspots_missed.rst > $(BUILD)/hotspots_missed.txt; test $$? -eq 1
	grep '30 over the limit or without a node' $(BUILD)/hotspots_missed.txt

# The script must fail on a drop over the limit, on a voltage file without
# its Voltage column and on a missing current file
IR_CASE    := tests/cases/ir_over_limit
IR_BAD     := $(BUILD)/ir_missing_column
IR_MISSING := $(BUILD)/ir_missing_file

test-ir-hotspots:
	@mkdir -p $(IR_BAD)/ir $(IR_BAD)/power
	python3 scripts/ir_hotspots.py --run $(IR_CASE) --def $(IR_CASE)/layout.def \
	  --output $(BUILD)/ir_over_limit.rst > $(BUILD)/ir_over_limit.txt; test $$? -eq 1
	grep '^FAIL VDD' $(BUILD)/ir_over_limit.txt
	cut -d, -f1-5 $(IR_CASE)/ir/VDD.voltage.csv > $(IR_BAD)/ir/VDD.voltage.csv
	cp $(IR_CASE)/ir/VDD.current.csv $(IR_BAD)/ir/
	cp $(IR_CASE)/power/instances.tsv $(IR_BAD)/power/
	python3 scripts/ir_hotspots.py --run $(IR_BAD) --def $(IR_CASE)/layout.def \
	  2> $(IR_BAD)/result.txt; test $$? -eq 2
	grep '^ERROR .*no column Voltage' $(IR_BAD)/result.txt
	@mkdir -p $(IR_MISSING)/ir $(IR_MISSING)/power
	cp $(IR_CASE)/ir/VDD.voltage.csv $(IR_MISSING)/ir/
	cp $(IR_CASE)/power/instances.tsv $(IR_MISSING)/power/
	python3 scripts/ir_hotspots.py --run $(IR_MISSING) --def $(IR_CASE)/layout.def \
	  2> $(IR_MISSING)/result.txt; test $$? -eq 2
	grep '^ERROR .*VDD.current.csv: missing' $(IR_MISSING)/result.txt

# ============================================================================
# Reference model
# ============================================================================

.PHONY: model vectors

# The line-memory window over every supported input timing
model:
	python3 model/window.py

# The bench cases, written again from the model
vectors:
	python3 model/vectors.py

# ============================================================================
# Hand-off reports: timing and IR drop of a sign-off run
# ============================================================================

# The sign-off run and the power comparison that the reports read; either
# may point elsewhere, such as a kept run
REPORT_RUN   ?= $(BUILD)/signoff/admiral
REPORT_POWER ?= $(BUILD)/signoff/power
REPORT_DIR   := $(BUILD)/reports
REPORT_TIMER := openroad -no_splash -no_init -threads 1 -exit
REPORT_LABEL ?=
REPORT_COMMIT = $(shell git describe --always --dirty --abbrev=7)

.PHONY: timing-report ir-report

# A report is made again when the run folder changes
$(REPORT_DIR)/run.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(abspath $(REPORT_RUN)) $(abspath $(REPORT_POWER)) $(REPORT_LABEL)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call report_session,SCRIPT,OUT_DIR,LOG,VARIABLES)
define report_session
@mkdir -p $(2)
$(4) OUT_DIR=$(2) $(REPORT_TIMER) $(1) > $(2)/$(3) 2>&1 || (tail -20 $(2)/$(3); false)
! grep -E '$(UNMATCHED_LAYOUT)|^\[ERROR' $(2)/$(3)
endef

# Timing: one session for each mode and corner, with that corner's SPEF
TIMING_DIR    := $(REPORT_DIR)/timing
TIMING_SCENES := $(foreach mode,func shift bist,$(foreach corner,slow fast,$(TIMING_DIR)/timing_$(mode)_$(corner).tsv))

signoff_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
scene_spef     = $(REPORT_RUN)/parasitics/$(call signoff_corner,$(word 2,$(subst _, ,$(1)))).spef

TIMING_INPUTS := $(REPORT_RUN)/layout/final.odb $(foreach corner,slow fast,$(call scene_spef,x_$(corner)))

$(TIMING_SCENES): $(TIMING_DIR)/timing_%.tsv: $(TIMING_INPUTS) $(REPORT_DIR)/run.txt flow/timing_report.tcl flow/queries.tcl flow/scenes.tcl \
  $(CONSTRAINTS)
	$(call report_session,flow/timing_report.tcl,$(@D),timing_$*.log,$(call scene_of,$*) \
	  RUN_DB=$(REPORT_RUN)/layout/final.odb SPEF=$(call scene_spef,$*))

$(TIMING_DIR)/timing.rst: $(TIMING_SCENES) $(REPORT_DIR)/run.txt scripts/timing_report.py signoff/admiral_common.toml \
  signoff/admiral.limits.toml
	python3 scripts/timing_report.py --run $(REPORT_RUN) --commit $(REPORT_COMMIT) --command 'make timing-report' \
	  $(if $(REPORT_LABEL),--label '$(REPORT_LABEL)') \
	  --limits signoff/admiral.limits.toml --config signoff/admiral_common.toml --sdc $(CONSTRAINTS) \
	  --scenes $(TIMING_SCENES) --output $@ --excerpt $(TIMING_DIR)/worst_paths.rst

timing-report: $(TIMING_DIR)/timing.rst
	cmp -s $< doc/timing.rst || cp $< doc/timing.rst

# IR drop: the grid from the routed database, the drop from the run's IR
# check and from each workload of the power comparison
IR_REPORT_DIR := $(REPORT_DIR)/ir
IR_CASES      := busy1440 full1600
IR_INPUTS     := $(REPORT_RUN)/report.json $(foreach rail,VDD VSS,$(REPORT_RUN)/ir/$(rail).voltage.csv) \
                 $(foreach case,$(IR_CASES),$(REPORT_POWER)/$(case)/report.json)

$(IR_REPORT_DIR)/grid_shapes.tsv: $(REPORT_RUN)/layout/final.odb $(REPORT_DIR)/run.txt flow/grid_report.tcl
	$(call report_session,flow/grid_report.tcl,$(@D),grid.log,RUN_DB=$(REPORT_RUN)/layout/final.odb)

$(IR_REPORT_DIR)/ir_report.rst: $(IR_REPORT_DIR)/grid_shapes.tsv $(IR_INPUTS) scripts/ir_report.py signoff/admiral.limits.toml
	python3 scripts/ir_report.py --run $(REPORT_RUN) --power $(REPORT_POWER) $(addprefix --case ,$(IR_CASES)) \
	  --grid $< --limits signoff/admiral.limits.toml --commit $(REPORT_COMMIT) --command 'make ir-report' \
	  $(if $(REPORT_LABEL),--label '$(REPORT_LABEL)') \
	  --images $(IR_REPORT_DIR)/images --output $@

ir-report: $(IR_REPORT_DIR)/ir_report.rst
	@mkdir -p doc/images
	for image in $(IR_REPORT_DIR)/images/*.png; do cmp -s $$image doc/images/$$(basename $$image) || cp $$image doc/images/; done
	cmp -s $< doc/ir_report.rst || cp $< doc/ir_report.rst

# Each report must fail on a bad input: the timer on a missing database, the
# timing writer on a record that is not a number, and the IR writer on an IR
# item that it cannot read
REPORT_BAD := $(REPORT_DIR)/bad

.PHONY: test-reports

test-reports:
	@mkdir -p $(REPORT_BAD)/run/ir
	MODE=func CORNER=slow RUN_DB=$(REPORT_BAD)/missing.odb SPEF=$(REPORT_BAD)/missing.spef OUT_DIR=$(REPORT_BAD) \
	  $(REPORT_TIMER) flow/timing_report.tcl > $(REPORT_BAD)/timer.log 2>&1; test $$? -ne 0
	grep 'missing input' $(REPORT_BAD)/timer.log
	printf 'scene\tfunc\tslow\tdb\tspef\nslack\tsetup\tmet\n' > $(REPORT_BAD)/timing_func_slow.tsv
	python3 scripts/timing_report.py --run $(REPORT_BAD)/run --commit test --command test --limits signoff/admiral.limits.toml \
	  --config signoff/admiral_common.toml --sdc $(CONSTRAINTS) --scenes $(REPORT_BAD)/timing_func_slow.tsv \
	  --output $(REPORT_BAD)/timing.rst 2> $(REPORT_BAD)/timing.txt; test $$? -eq 2
	grep "^ERROR .*not a number: 'met'" $(REPORT_BAD)/timing.txt
	printf 'die\t0\t0\t100\t100\ncore\t10\t10\t90\t90\nnet\tVDD\tPOWER\nwire\tVDD\tTopMetal1\tSTRIPE\t20\t10\t26\t90\nvia\tVDD\tvia6\tTopMetal1\tTopMetal2\t3x3\t23\t50\n' \
	  > $(REPORT_BAD)/grid_shapes.tsv
	printf '{"checks": {"power": {"figures": {"power_mw": {"value": 1.0}}}, "ir": {"items": [{"name": "drop/VDD", "text": "low"}]}}}\n' \
	  > $(REPORT_BAD)/run/report.json
	python3 scripts/ir_report.py --run $(REPORT_BAD)/run --power $(REPORT_BAD) --grid $(REPORT_BAD)/grid_shapes.tsv \
	  --limits signoff/admiral.limits.toml --commit test --command test --images $(REPORT_BAD)/images \
	  --output $(REPORT_BAD)/ir_report.rst 2> $(REPORT_BAD)/ir.txt; test $$? -eq 2
	grep '^ERROR .*unparsed ir item drop/VDD' $(REPORT_BAD)/ir.txt

# ============================================================================
# Metal fill coupling
# ============================================================================

# The routed database holds no metal fill, so sign-off's parasitics leave its
# capacitance out. The fill of the final GDS is added to a copy of the
# sign-off run's database as ground wiring and extracted as sign-off
# extracts, and every mode and corner is timed with both parasitics.
FILL_RUN      ?= $(BUILD)/signoff/admiral
FILL_GDS      ?= $(FINAL_DIR)/admiral.gds
FILL_DIR      := $(BUILD)/fill_coupling
FILL_NET      := VSS
FILL_SCENES   := $(foreach mode,func shift bist,$(foreach corner,slow fast,$(mode)_$(corner)))
FILL_TIMER    := openroad -no_splash -threads 4 -exit
FILL_SCRIPTS  := flow/fill_coupling.tcl flow/libraries.tcl flow/scenes.tcl flow/settings.tcl $(CONSTRAINTS)
spef_slow     := slow_1p08V_125C
spef_fast     := fast_1p32V_m40C

# Sign-off extracts once for every corner that shares the rules, and names
# the script after the first of them
FILL_EXTRACTION := $(FILL_RUN)/parasitics/$(spef_slow).tcl

# $(call fill_spef,MODE_CORNER): the sign-off parasitics of the scene's corner
fill_spef = $(FILL_RUN)/parasitics/$(spef_$(word 2,$(subst _, ,$(1)))).spef

# $(call fill_timer,SCRIPT,LOG,VARIABLES)
define fill_timer
$(3) OUT_DIR=$(FILL_DIR) $(FILL_TIMER) $(1) > $(FILL_DIR)/$(2) 2>&1 || (tail -20 $(FILL_DIR)/$(2); false)
endef

.PHONY: fill-coupling test-fill-coupling
.PRECIOUS: $(FILL_DIR)/before_%.txt $(FILL_DIR)/after_%.txt $(FILL_DIR)/filled_%.spef

# Fill rectangles, once the GDS is shown to hold the run's wiring
$(FILL_DIR)/shapes.txt: $(FILL_GDS) $(FILL_RUN)/layout/final.def flow/fill_shapes.py
	@mkdir -p $(@D)
	$(KLAYOUT) -zz -r flow/fill_shapes.py -rd gds_file=$< -rd def_file=$(word 2,$^) -rd shapes_file=$@.new \
	  > $(FILL_DIR)/shapes.log 2>&1 || (tail -20 $(FILL_DIR)/shapes.log; false)
	mv $@.new $@

$(FILL_DIR)/settings.tcl: $(FILL_EXTRACTION) scripts/fill_coupling.py
	@mkdir -p $(@D)
	python3 scripts/fill_coupling.py settings --script $< --output $@

# The extraction without fill must give sign-off's parasitics again
$(FILL_DIR)/plain.spef: $(FILL_RUN)/layout/final.odb $(FILL_DIR)/settings.tcl flow/fill_extract.tcl
	$(call fill_timer,flow/fill_extract.tcl,plain.log,IN_DB=$< SETTINGS=$(FILL_DIR)/settings.tcl SPEF=$@.new)
	mv $@.new $@

$(FILL_DIR)/filled.spef: $(FILL_RUN)/layout/final.odb $(FILL_DIR)/settings.tcl $(FILL_DIR)/shapes.txt flow/fill_extract.tcl
	$(call fill_timer,flow/fill_extract.tcl,filled.log,IN_DB=$< SETTINGS=$(FILL_DIR)/settings.tcl \
	  SHAPES=$(FILL_DIR)/shapes.txt FILL_NET=$(FILL_NET) SPEF=$@.new)
	mv $@.new $@

$(FILL_DIR)/added.tsv: $(FILL_DIR)/plain.spef $(FILL_DIR)/filled.spef scripts/fill_coupling.py
	python3 scripts/fill_coupling.py added --signoff $(call fill_spef,x_slow) --plain $< --filled $(FILL_DIR)/filled.spef \
	  --output $@

# Each corner's copy takes sign-off's capacitance scale of that corner
$(FILL_DIR)/filled_%.spef: $(FILL_DIR)/filled.spef $(FILL_DIR)/added.tsv
	python3 scripts/fill_coupling.py spef --raw $< --like $(call fill_spef,x_$*) --output $@

$(FILL_DIR)/before_%.txt: $(FILL_RUN)/layout/final.odb $(FILL_SCRIPTS)
	@mkdir -p $(@D)
	$(call fill_timer,flow/fill_coupling.tcl,before_$*.log,IN_DB=$< $(call scene_of,$*) PASS=before SPEF=$(call fill_spef,$*))

$(FILL_DIR)/after_%.txt: $(FILL_DIR)/before_%.txt $(FILL_DIR)/filled_slow.spef $(FILL_DIR)/filled_fast.spef
	$(call fill_timer,flow/fill_coupling.tcl,after_$*.log,IN_DB=$(FILL_RUN)/layout/final.odb $(call scene_of,$*) \
	  PASS=after SPEF=$(FILL_DIR)/filled_$(word 2,$(subst _, ,$*)).spef)

# The verdict is read again on every call, so a failed report never stands
# as an up-to-date target
FILL_REPORT = python3 scripts/fill_coupling.py report --added $(FILL_DIR)/added.tsv --shapes $(FILL_DIR)/shapes.txt \
  --settings $(FILL_DIR)/settings.tcl --run $(FILL_RUN) --gds $(FILL_GDS)

fill-coupling: $(foreach scene,$(FILL_SCENES),$(FILL_DIR)/after_$(scene).txt) $(FILL_DIR)/added.tsv
	$(FILL_REPORT) --dir $(FILL_DIR) --output $(FILL_DIR)/fill_coupling.rst

# Each part of the step must stop on a bad input: extraction settings that
# differ from sign-off's, a fill line that is not a rectangle, a GDS without
# the run's wiring, a capacitance that is not a number, an extraction that
# does not repeat sign-off's, a scene whose slack with fill is negative, a
# scene without its scan input paths, and a run that is not there
FILL_BAD := $(FILL_DIR)/bad

test-fill-coupling: $(FILL_DIR)/shapes.txt $(FILL_DIR)/filled.spef $(FILL_DIR)/added.tsv \
  $(foreach scene,$(FILL_SCENES),$(FILL_DIR)/after_$(scene).txt)
	@mkdir -p $(FILL_BAD)/results
	sed 's/^extract_parasitics .*/& -coupling_threshold 0.5/' $(FILL_EXTRACTION) > $(FILL_BAD)/extraction.tcl
	python3 scripts/fill_coupling.py settings --script $(FILL_BAD)/extraction.tcl --output $(FILL_BAD)/settings.tcl \
	  2> $(FILL_BAD)/settings.txt; test $$? -eq 2
	grep "^ERROR .*differs from the one this step repeats, at 'extract_parasitics .*-coupling_threshold 0.5'" \
	  $(FILL_BAD)/settings.txt
	(head -100 $(FILL_DIR)/shapes.txt; echo 'Metal3 2000 1000 1000 3000') > $(FILL_BAD)/shapes.txt
	! IN_DB=$(FILL_RUN)/layout/final.odb SETTINGS=$(FILL_DIR)/settings.tcl SHAPES=$(FILL_BAD)/shapes.txt \
	  FILL_NET=$(FILL_NET) SPEF=$(FILL_BAD)/filled.spef $(FILL_TIMER) flow/fill_extract.tcl > $(FILL_BAD)/extract.log 2>&1
	grep 'line 101: not a layer and a rectangle' $(FILL_BAD)/extract.log
	awk '!moved && /^ *NEW Metal3 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)$$/ {$$5 += 5000; moved = 1} {print}' \
	  $(FILL_RUN)/layout/final.def > $(FILL_BAD)/moved.def
	! $(KLAYOUT) -zz -r flow/fill_shapes.py -rd gds_file=$(FILL_GDS) -rd def_file=$(FILL_BAD)/moved.def \
	  -rd shapes_file=$(FILL_BAD)/moved.txt > $(FILL_BAD)/moved.log 2>&1
	grep "^ERROR Metal3: .* of the database's wiring is not in" $(FILL_BAD)/moved.log
	sed '0,/^\*D_NET \([^ ]*\) .*/s//*D_NET \1 lots/' $(FILL_DIR)/filled.spef > $(FILL_BAD)/filled.spef
	python3 scripts/fill_coupling.py added --signoff $(call fill_spef,x_slow) --plain $(FILL_DIR)/plain.spef \
	  --filled $(FILL_BAD)/filled.spef --output $(FILL_BAD)/added.tsv 2> $(FILL_BAD)/unread.txt; test $$? -eq 2
	grep "^ERROR .*cannot read '\*D_NET .* lots'" $(FILL_BAD)/unread.txt
	python3 scripts/fill_coupling.py added --signoff $(call fill_spef,x_slow) --plain $(FILL_DIR)/filled.spef \
	  --filled $(FILL_DIR)/filled.spef --output $(FILL_BAD)/added.tsv 2> $(FILL_BAD)/repeat.txt; test $$? -eq 2
	grep "^ERROR .*so the extraction does not repeat sign-off's" $(FILL_BAD)/repeat.txt
	cp $(FILL_DIR)/before_*.txt $(FILL_DIR)/after_*.txt $(FILL_BAD)/results/
	sed 's/^worst\tmax\t.*/worst\tmax\t-0.5/' $(FILL_DIR)/after_func_slow.txt > $(FILL_BAD)/results/after_func_slow.txt
	$(FILL_REPORT) --dir $(FILL_BAD)/results --output $(FILL_BAD)/negative.rst > $(FILL_BAD)/negative.txt; test $$? -eq 1
	grep '^FAIL func slow setup .* -> -0.500 ns' $(FILL_BAD)/negative.txt
	cp $(FILL_DIR)/after_func_slow.txt $(FILL_BAD)/results/
	grep -v '^scan' $(FILL_DIR)/after_shift_fast.txt > $(FILL_BAD)/results/after_shift_fast.txt
	$(FILL_REPORT) --dir $(FILL_BAD)/results --output $(FILL_BAD)/no_scan.rst 2> $(FILL_BAD)/no_scan.txt; test $$? -eq 2
	grep '^ERROR .*after_shift_fast.txt: no scan input paths' $(FILL_BAD)/no_scan.txt
	! $(MAKE) --no-print-directory BUILD=$(FILL_BAD) FILL_RUN=$(FILL_BAD)/no_run fill-coupling > $(FILL_BAD)/no_run.txt 2>&1
	grep 'No rule to make target .*no_run/' $(FILL_BAD)/no_run.txt
