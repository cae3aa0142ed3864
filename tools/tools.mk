# synthesis: gatesyn; place and route: laypnr; simulation: poppy; equivalence: eqcheck
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# pictures come from OpenROAD, which the layout tool does not replace for drawing, and the GDS from KLayout
PICTURE_TOOL ?= openroad
GDS_TOOL ?= klayout

# threads are pinned so that runs repeat exactly
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# $(call synthesize,TOP,OUT_DIR,SDC,FILES,BLACKBOX,BLACKBOX_LIB)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(THREADS) LSD_BLACKBOX=$(5) LSD_BLACKBOX_LIB=$(6) \
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; exit 1)

# $(call layout,DESIGN,SCRIPT,LOG,EXTRA_ENV)
layout = FLOW_DESIGN=$(1) FLOW_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(THREADS) \
	FLOW_HOOKS=tools/layout_hooks.tcl $(4) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| (tail -40 $(BUILD)/$(1)/$(3).log; exit 1)

# $(call picture,DEF,PNG)
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	PICTURE_LEFS="$(3)" $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(BUILD)/$(notdir $(2)).log 2>&1 \
	|| (tail -20 $(BUILD)/$(notdir $(2)).log; exit 1)

# the project's own simulations of the bench on RTL: four-state, with its own models of the kit cells
SIM_THREADS ?= 4
# $(call simulate,OUT_DIR,FILES,PLUSARGS)
simulate = mkdir -p $(1) && $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top lsd_tb \
	$(2) $(3) +period_ns=0.714 > $(1)/sim.log 2>&1; status=$$?; tail -4 $(1)/sim.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(1)/sim.log)" = "BENCH PASS" ]

# $(call simulate_fault,OUT_DIR,FILES,PLUSARGS): the bench on an RTL copy with a fault, which must end on a record
# that differs from the case's, not on a crash, a time-out or a check of another kind
simulate_fault = mkdir -p $(1) && $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top lsd_tb \
	$(2) $(3) +period_ns=0.714 > $(1)/sim.log 2>&1; status=$$?; grep -A3 ' differs:$$' $(1)/sim.log | head -4; \
	tail -1 $(1)/sim.log; [ $$status -ne 0 ] && grep -q ' differs:$$' $(1)/sim.log && grep -qx 'BENCH FAIL' $(1)/sim.log

# $(call merge,DEF,GDS,CELL_GDS,EXTRA_LEFS)
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
merge = $(GDS_TOOL) -zz -r flow/gds_merge.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lefs="$(PLATFORM_LEFS) $(4)" -rd def=$(1) -rd gds="$(3)" -rd empty='fakeram.*' -rd out=$(2) \
	> $(2).log 2>&1 || (tail -20 $(2).log; exit 1)

# activity for power: the bench built two-state with its dut's activity dumped as SAIF to +dump
# $(call activity,OUT_DIR,TOP,FILES,PLUSARGS,SAIF)
activity = mkdir -p $(1) && $(SIM_TOOL) verilate --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
	-Wno-fatal --build-jobs $(SIM_THREADS) --top $(2) -Mdir $(1) $(3) > $(1)/build.log 2>&1 \
	|| (tail -20 $(1)/build.log; exit 1); $(1)/V$(2) $(4) +dump=$(5) +period_ns=0.714 > $(1)/sim.log 2>&1; \
	status=$$?; grep -E '^(FIGURE|lsd_)' $(1)/sim.log | tail -4; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1)/sim.log && ! grep -q 'BENCH FAIL' $(1)/sim.log

# equivalence of each level's last netlist with its RTL, the synthesis stages as hints
EQUIV_THREADS ?= 3
EQUIV_OUT ?= build/equivalence
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
# $(call equivalence,LEVEL,OUT_DIR,OPTIONS)
equivalence = tools/equivalence $(1) $(BUILD)/$(1)/final.v $(BUILD)/$(1)/stages $(2) --synth-tool $(SYNTH_TOOL) \
	--equiv-tool $(EQUIV_TOOL) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) $(3)

.PHONY: equivalence-stripe equivalence-top equivalence-rejects-bad-netlist

equivalence-stripe:
	$(call equivalence,lsd_stripe,$(EQUIV_OUT)/lsd_stripe)

# the hardened partition is a box on both sides, its instances paired by name and compared at the pins of its
# Liberty view, through which the synthesis stages are read as well
equivalence-top:
	$(call equivalence,lsd_top,$(EQUIV_OUT)/lsd_top,--box lsd_stripe $(BUILD)/lsd_stripe/abstract/lsd_stripe_SS.lib)

# one AND2 of the partition's netlist turned OR2 must be reported as a difference, not merely left unproved
equivalence-rejects-bad-netlist:
	$(call equivalence,lsd_stripe,$(EQUIV_OUT)/lsd_stripe_bad_gate,--bad-gate); test $$? -eq 3

# the Makefile's first target stays the default
.DEFAULT_GOAL :=
