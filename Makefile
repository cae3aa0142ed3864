include tools/tools.mk

BUILD := build/flow
STRIPE := $(BUILD)/lsd_stripe
TOP := $(BUILD)/lsd_top

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
STRIPE_FILES := $(call design_files,lsd_stripe)
TOP_FILES := $(call design_files,lsd_top)

LIBRARY_SCRIPTS := flow/lef.tcl flow/libraries.tcl
STRIPE_SETTINGS := flow/settings/lsd_stripe.tcl $(LIBRARY_SCRIPTS)
TOP_SETTINGS := flow/settings/lsd_top.tcl $(LIBRARY_SCRIPTS)
ABSTRACT := $(STRIPE)/abstract/lsd_stripe.lef $(foreach corner,SS TT FF,$(STRIPE)/abstract/lsd_stripe_$(corner).lib \
	$(STRIPE)/abstract/lsd_stripe_$(corner).clock)
VIEWS := $(ABSTRACT) $(foreach view,v spef sdc,$(STRIPE)/abstract/lsd_stripe.$(view))

.PHONY: all synth-stripe floorplan-stripe place-stripe cts-stripe route-stripe gds-stripe views abstract \
	synth-top floorplan-top place-top cts-top route-top gds-top revb cts global-route route gds \
	global-route-stripe global-route-top pictures pictures-stripe pictures-top \
	stripe top ci power-activity idle-power physical-checks flat-timing clock-tree flat-timing-missing-spef check-floorplan flat-timing-revb scan-shift-revb scan-shift-top physical-checks-revb idle-power-revb early-stripe early-top bench-stripe bench-top sim-long sim-four-state fault-runs fault-runs-clean clean-flow signoff integrity integrity-bad scan-shift
.DELETE_ON_ERROR:

all: gds-stripe views gds-top revb pictures

stripe: gds-stripe views
top: gds-top

# partition
synth-stripe: $(STRIPE)/synth.v
floorplan-stripe: $(STRIPE)/1_floorplan.odb
place-stripe: $(STRIPE)/4_place.odb
cts-stripe: $(STRIPE)/5_cts.odb
global-route-stripe: $(STRIPE)/6_1_global_route.odb
route-stripe: $(STRIPE)/final.odb
gds-stripe: $(STRIPE)/final.gds
views: $(VIEWS)
abstract: $(ABSTRACT)

$(STRIPE)/synth.v: designs/lsd_stripe.json $(STRIPE_FILES) tools/synth.tcl constraints/lsd_stripe.func.sdc
	mkdir -p $(STRIPE)
	$(call synthesize,lsd_stripe,$(STRIPE),constraints/lsd_stripe.func.sdc,$(STRIPE_FILES))

$(STRIPE)/1_floorplan.odb: $(STRIPE)/synth.v flow/floorplan_stripe.tcl $(STRIPE_SETTINGS)
	$(call layout,lsd_stripe,flow/floorplan_stripe.tcl,1_floorplan)

$(STRIPE)/2_pdn.odb: $(STRIPE)/1_floorplan.odb flow/pdn_stripe.tcl
	$(call layout,lsd_stripe,flow/pdn_stripe.tcl,2_pdn)

# hand-off views of the routed partition, one corner a session
$(STRIPE)/abstract/lsd_stripe.lef $(STRIPE)/abstract/lsd_stripe_SS.lib $(STRIPE)/abstract/lsd_stripe_SS.clock \
$(STRIPE)/abstract/lsd_stripe.v $(STRIPE)/abstract/lsd_stripe.spef $(STRIPE)/abstract/lsd_stripe.sdc &: $(STRIPE)/final.odb flow/views.tcl flow/report.tcl
	$(call layout,lsd_stripe,flow/views.tcl,7_views_SS,FLOW_CORNER=SS)

$(STRIPE)/abstract/lsd_stripe_%.lib $(STRIPE)/abstract/lsd_stripe_%.clock: $(STRIPE)/final.odb flow/views.tcl flow/report.tcl
	$(call layout,lsd_stripe,flow/views.tcl,7_views_$*,FLOW_CORNER=$*)

$(STRIPE)/final.gds: $(STRIPE)/final.odb flow/gds_merge.py
	$(call merge,$(STRIPE)/final.def,$@,$(CELL_GDS))

# top, over six copies of the routed partition
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/4_place.odb
cts-top: $(TOP)/5_cts.odb
global-route-top: $(TOP)/6_1_global_route.odb
route-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds
cts: cts-stripe cts-top
global-route: global-route-stripe global-route-top
route: route-stripe route-top
gds: gds-stripe gds-top

$(TOP)/synth.v: designs/lsd_top.json $(TOP_FILES) tools/synth.tcl constraints/lsd_top.func.sdc $(STRIPE)/abstract/lsd_stripe_SS.lib
	mkdir -p $(TOP)
	$(call synthesize,lsd_top,$(TOP),constraints/lsd_top.func.sdc,$(TOP_FILES),lsd_stripe,$(STRIPE)/abstract/lsd_stripe_SS.lib)

$(TOP)/1_floorplan.odb: $(TOP)/synth.v flow/floorplan_top.tcl $(TOP_SETTINGS) $(ABSTRACT)
	$(call layout,lsd_top,flow/floorplan_top.tcl,1_floorplan)

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/pdn_top.tcl flow/grid_top.tcl
	$(call layout,lsd_top,flow/pdn_top.tcl,2_pdn)

# revision B, an ECO on revision A's routed top: the north strip is given away and the north row moved down whole.
# After the placement the stages are revision A's own scripts, run in the revision B folder
REVB := $(TOP)/revb
revb_layout = $(call layout,lsd_top,$(1),revb/$(2),FLOW_DIR=$(REVB) PARTITION_DIR=$(STRIPE) FLOW_ECO=1)

revb: $(REVB)/final.gds $(REVB)/6_4_integrity.rpt
pictures-top: runs/lsd_top_revb_routed.png

$(REVB)/4_place.odb: $(TOP)/final.odb flow/revb_place.tcl flow/grid_top.tcl flow/report.tcl tools/layout_hooks.tcl \
	$(TOP_SETTINGS)
	mkdir -p $(REVB)
	$(call revb_layout,flow/revb_place.tcl,4_place)

$(TOP)/5_cts.odb: flow/port_balance.tcl flow/port_budgets.tcl
$(TOP)/6_3_eco_shift.odb: flow/port_balance.tcl

$(REVB)/5_cts.odb: $(REVB)/4_place.odb flow/cts.tcl flow/port_registers.tcl flow/port_balance.tcl flow/copy_balance.tcl \
	flow/port_budgets.tcl flow/scan_order.tcl flow/report.tcl tools/layout_hooks.tcl $(TOP_SETTINGS)
	$(call revb_layout,flow/cts.tcl,5_cts)

$(REVB)/6_1_global_route.odb: $(REVB)/5_cts.odb flow/global_route.tcl flow/report.tcl tools/layout_hooks.tcl
	$(call revb_layout,flow/global_route.tcl,6_1_global_route)

$(REVB)/6_2_detail_route.odb: $(REVB)/6_1_global_route.odb flow/detail_route.tcl flow/report.tcl tools/layout_hooks.tcl \
	$(TOP_SETTINGS)
	$(call revb_layout,flow/detail_route.tcl,6_2_detail_route)

$(REVB)/6_3_eco_shift.odb: $(REVB)/6_2_detail_route.odb flow/route_eco_shift.tcl flow/report.tcl tools/layout_hooks.tcl \
	constraints/lsd_top.shift.sdc flow/port_budgets.tcl flow/port_balance.tcl
	$(call revb_layout,flow/route_eco_shift.tcl,6_3_eco_shift)

$(REVB)/6_3_eco.odb: $(REVB)/6_3_eco_shift.odb flow/route_eco.tcl flow/report.tcl tools/layout_hooks.tcl flow/port_budgets.tcl
	$(call revb_layout,flow/route_eco.tcl,6_3_eco)

$(REVB)/final.odb: $(REVB)/6_3_eco.odb flow/finish.tcl flow/report.tcl flow/port_budgets.tcl
	$(call revb_layout,flow/finish.tcl,6_3_finish)

$(REVB)/6_4_integrity.rpt: $(REVB)/final.odb flow/integrity.tcl $(TOP_SETTINGS) constraints/lsd_top.func.sdc \
	constraints/lsd_top.shift.sdc
	$(call revb_layout,flow/integrity.tcl,6_4_integrity)

$(REVB)/final.gds: $(REVB)/final.odb $(STRIPE)/final.gds flow/gds_merge.py
	$(call merge,$(REVB)/final.def,$@,$(STRIPE)/final.gds $(CELL_GDS),$(STRIPE)/abstract/lsd_stripe.lef)

runs/lsd_top_revb_routed.png: $(REVB)/final.odb $(ABSTRACT) flow/picture.tcl
	mkdir -p runs
	$(call picture,$(REVB)/final.def,$@,$(STRIPE)/abstract/lsd_stripe.lef)

# the partition's own layout under each copy
$(TOP)/final.gds: $(TOP)/final.odb $(STRIPE)/final.gds flow/gds_merge.py
	$(call merge,$(TOP)/final.def,$@,$(STRIPE)/final.gds $(CELL_GDS),$(STRIPE)/abstract/lsd_stripe.lef)

# stages that both levels share
define shared_stages
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_pdn.odb flow/scan_swap.tcl
	$$(call layout,$(1),flow/scan_swap.tcl,3_scan)

$(BUILD)/$(1)/4_1_global.odb: $(BUILD)/$(1)/3_scan.odb flow/global_place.tcl flow/settings/$(1).tcl
	$$(call layout,$(1),flow/global_place.tcl,4_1_global)

$(BUILD)/$(1)/4_2_stitch.odb: $(BUILD)/$(1)/4_1_global.odb flow/scan_stitch.tcl
	$$(call layout,$(1),flow/scan_stitch.tcl,4_2_stitch)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_2_stitch.odb flow/detail_place.tcl flow/report.tcl tools/layout_hooks.tcl
	$$(call layout,$(1),flow/detail_place.tcl,4_place)

$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/4_place.odb flow/cts.tcl flow/port_registers.tcl flow/scan_order.tcl flow/report.tcl tools/layout_hooks.tcl flow/settings/$(1).tcl flow/libraries.tcl
	$$(call layout,$(1),flow/cts.tcl,5_cts)

$(BUILD)/$(1)/6_1_global_route.odb: $(BUILD)/$(1)/5_cts.odb flow/global_route.tcl flow/report.tcl tools/layout_hooks.tcl
	$$(call layout,$(1),flow/global_route.tcl,6_1_global_route)

$(BUILD)/$(1)/6_2_detail_route.odb: $(BUILD)/$(1)/6_1_global_route.odb flow/detail_route.tcl flow/report.tcl tools/layout_hooks.tcl \
	flow/settings/$(1).tcl
	$$(call layout,$(1),flow/detail_route.tcl,6_2_detail_route)

$(BUILD)/$(1)/6_3_eco_shift.odb: $(BUILD)/$(1)/6_2_detail_route.odb flow/route_eco_shift.tcl flow/report.tcl \
	tools/layout_hooks.tcl constraints/$(1).shift.sdc flow/port_budgets.tcl
	$$(call layout,$(1),flow/route_eco_shift.tcl,6_3_eco_shift)

$(BUILD)/$(1)/6_3_eco.odb: $(BUILD)/$(1)/6_3_eco_shift.odb flow/route_eco.tcl flow/report.tcl tools/layout_hooks.tcl \
	flow/port_budgets.tcl
	$$(call layout,$(1),flow/route_eco.tcl,6_3_eco)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/6_3_eco.odb flow/finish.tcl flow/report.tcl flow/port_budgets.tcl
	$$(call layout,$(1),flow/finish.tcl,6_3_finish)

$(BUILD)/$(1)/6_4_integrity.rpt: $(BUILD)/$(1)/final.odb flow/integrity.tcl flow/settings/$(1).tcl flow/libraries.tcl \
	constraints/$(1).func.sdc constraints/$(1).shift.sdc
	$$(call layout,$(1),flow/integrity.tcl,6_4_integrity)
endef
$(eval $(call shared_stages,lsd_stripe))
$(eval $(call shared_stages,lsd_top))

# layout pictures of each level, placed and routed
pictures: pictures-stripe pictures-top
pictures-stripe: runs/lsd_stripe_placed.png runs/lsd_stripe_routed.png
pictures-top: runs/lsd_top_placed.png runs/lsd_top_routed.png

runs/lsd_stripe_placed.png: $(STRIPE)/4_place.odb flow/picture.tcl
	mkdir -p runs
	$(call picture,$(STRIPE)/4_place.def,$@)

runs/lsd_top_placed.png: $(TOP)/4_place.odb $(ABSTRACT) flow/picture.tcl
	mkdir -p runs
	$(call picture,$(TOP)/4_place.def,$@,$(STRIPE)/abstract/lsd_stripe.lef)

runs/lsd_stripe_routed.png: $(STRIPE)/final.odb flow/picture.tcl
	mkdir -p runs
	$(call picture,$(STRIPE)/final.def,$@)

runs/lsd_top_routed.png: $(TOP)/final.odb $(ABSTRACT) flow/picture.tcl
	mkdir -p runs
	$(call picture,$(TOP)/final.def,$@,$(STRIPE)/abstract/lsd_stripe.lef)

# hand-off views of each level under build/handoff: the partition, and the top in both revisions; revision B's
# routed database and GDS are taken from build/flow/lsd_top/revb
HANDOFF := build/handoff
REVB := $(TOP)/revb
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(2),.gds .lef .v $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: handoff handoff-stripe handoff-top handoff-revb
handoff: handoff-stripe handoff-top handoff-revb
handoff-stripe: $(HANDOFF)/lsd_stripe/sha256.txt
handoff-top: $(HANDOFF)/lsd_top/sha256.txt
handoff-revb: $(HANDOFF)/lsd_top_revb/sha256.txt

# the top's views are the whole block as one cell, written as the partition's are, one corner a session
define top_views
$(1)/abstract/lsd_top.lef $(1)/abstract/lsd_top_SS.lib $(1)/abstract/lsd_top.v &: $(1)/final.odb $(ABSTRACT) \
	flow/views.tcl flow/report.tcl $(TOP_SETTINGS) constraints/lsd_top.func.sdc
	$$(call layout,lsd_top,flow/views.tcl,$(2)7_views_SS,FLOW_CORNER=SS FLOW_STAGE_DIR=$(1))

$(1)/abstract/lsd_top_%.lib: $(1)/final.odb $(ABSTRACT) flow/views.tcl flow/report.tcl $(TOP_SETTINGS) \
	constraints/lsd_top.func.sdc
	$$(call layout,lsd_top,flow/views.tcl,$(2)7_views_$$*,FLOW_CORNER=$$* FLOW_STAGE_DIR=$(1))
endef
$(eval $(call top_views,$(TOP),))
$(eval $(call top_views,$(REVB),revb/))

# $(call handoff_level,LEVEL,DESIGN,STAGE_DIR,LOG_PREFIX,LIBRARIES)
define handoff_level
$(3)/abstract/$(2).%.sdc: $(3)/final.odb $(3)/abstract/$(2)_SS.lib flow/mode_sdc.tcl flow/settings/$(2).tcl \
	constraints/$(2).%.sdc $(5)
	$$(call layout,$(2),flow/mode_sdc.tcl,$(4)7_sdc_$$*,FLOW_MODE=$$* FLOW_STAGE_DIR=$(3))

$(HANDOFF)/$(1)/$(2).gds: $(3)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(filter-out %.gds %.spef,$(call handoff_views,$(1),$(2))): $(HANDOFF)/$(1)/%: $(3)/abstract/%
	mkdir -p $$(@D)
	cp $$< $$@

# each corner's parasitics come from the session that wrote its Liberty
$(filter %.spef,$(call handoff_views,$(1),$(2))): $(HANDOFF)/$(1)/$(2)_%.spef: $(3)/abstract/$(2)_%.lib
	mkdir -p $$(@D)
	cp $(3)/abstract/views_$$*.spef $$@

$(HANDOFF)/$(1)/sha256.txt: $(call handoff_views,$(1),$(2))
	cd $$(@D) && sha256sum $$(notdir $$^) > $$(@F)
endef
$(eval $(call handoff_level,lsd_stripe,lsd_stripe,$(STRIPE),,$(LIBRARY_SCRIPTS)))
$(eval $(call handoff_level,lsd_top,lsd_top,$(TOP),,$(LIBRARY_SCRIPTS) $(ABSTRACT)))
$(eval $(call handoff_level,lsd_top_revb,lsd_top,$(REVB),revb/,$(LIBRARY_SCRIPTS) $(ABSTRACT)))

# checks
integrity: $(STRIPE)/6_4_integrity.rpt $(TOP)/6_4_integrity.rpt

# each level with a fault of each kind, for the routed check's bad-input run
integrity-bad: $(STRIPE)/final.odb $(TOP)/final.odb $(ABSTRACT) flow/integrity.tcl
	LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/check_routed --bad --threads 4 $(BUILD) build/ci_bad_integrity

check-floorplan: $(STRIPE)/4_place.odb $(TOP)/4_place.odb
	scripts/check_floorplan lsd_stripe $(STRIPE)/4_place.def
	scripts/check_floorplan lsd_top $(TOP)/4_place.def

early-stripe: $(STRIPE)/4_place.odb
	signoff run -j $(THREADS) signoff/lsd_stripe.toml --early $(STRIPE)/4_place.def --out build/signoff-early-lsd_stripe

early-top: $(TOP)/4_place.odb
	signoff run -j $(THREADS) signoff/lsd_top.toml --early $(TOP)/4_place.def --out build/signoff-early-lsd_top

bench-stripe:
	signoff run -j $(THREADS) signoff/lsd_stripe.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench-lsd_stripe

bench-top:
	signoff run -j $(THREADS) signoff/lsd_top.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench-lsd_top

# the project's own runs of the bench: the long regression, and a short four-state run for unknowns after reset
bench_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/lsd_top.json)
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv

sim-long:
	$(call simulate,build/sim/r8_step,$(call bench_files) $(SIM_MODELS),+test=case +case=r8_step +seed=17 +phase_ps=55)

sim-four-state:
	$(call simulate,build/sim/four_state,$(call bench_files) $(SIM_MODELS),+test=case +case=r7_frames +gaps=5 +seed=16 +phase_ps=777)

# the bench against one-line faults of the RTL, each in a copy under build/faults: the run of the case that should
# catch it must end on a record that differs. Two faults that the bench missed before the full-scale frame of
# r3_slopes and the last frame of r9_merges: Gx's sign taken from bit 9 in the second pixel of a pair, and the
# tracker's row register loaded whenever the loop stage holds a column-0 beat
FAULTS := build/faults
fault_files = $(patsubst $(1),$(2),$(call bench_files)) $(SIM_MODELS)
R3_RUN := +test=case +case=r3_slopes +gaps=2 +backpressure=random +seed=14 +phase_ps=612
R9_RUN := +test=case +case=r9_merges +backpressure=random +seed=19 +phase_ps=271

fault-runs:
	scripts/apply_fault rtl/grad_orient.sv 79 'in_gx[11*k+10]' 'in_gx[10*k+10]' $(FAULTS)/gx_sign/grad_orient.sv
	$(call simulate_fault,$(FAULTS)/gx_sign,$(call fault_files,rtl/grad_orient.sv,$(FAULTS)/gx_sign/grad_orient.sv),$(R3_RUN))
	scripts/apply_fault rtl/tracker.sv 537 "fire && l_beat.col == '0" "fire || l_beat.col == '0" $(FAULTS)/row_end/tracker.sv
	$(call simulate_fault,$(FAULTS)/row_end,$(call fault_files,rtl/tracker.sv,$(FAULTS)/row_end/tracker.sv),$(R9_RUN))

# the same check on the RTL as written, which must fail since the run passes
fault-runs-clean:
	$(call simulate_fault,$(FAULTS)/clean,$(call bench_files) $(SIM_MODELS),$(R3_RUN))

# activity of the workload run and of the idle harness, and the project's own checks on the routed levels
POWER := build/power
ACTIVITY ?= $(POWER)
PENDING ?= signoff/pending

power-activity:
	$(call activity,$(POWER)/workload,lsd_trace_tb,$(call bench_files) $(SIM_MODELS) tb/lsd_trace_tb.sv,+test=workload +case=workload +phase_ps=0,$(POWER)/workload.saif)
	$(call activity,$(POWER)/idle,lsd_idle_tb,$(TOP_FILES) tb/models/fakeram7_64x256.sv $(SIM_MODELS) tb/lsd_idle_tb.sv,,$(POWER)/idle.saif)

# given with power-activity in one make under -j, the check waits for the activity files that it reads
idle-power idle-power-revb: | $(filter power-activity,$(MAKECMDGOALS))

idle-power:
	LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/idle_power $(BUILD) $(ACTIVITY) $(ACTIVITY)/report $(PENDING)

physical-checks:
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/physical_checks $(BUILD)

# hold cells of each routed level by the register pin that their chain ends at, a report for the run records
HOLD_ENDPOINTS ?= build/hold_endpoints
.PHONY: hold-endpoints
hold-endpoints: $(STRIPE)/final.odb $(TOP)/final.odb $(REVB)/final.odb
	mkdir -p $(HOLD_ENDPOINTS)
	$(call layout,lsd_stripe,flow/hold_endpoints.tcl,hold_endpoints,HOLD_DB=$(STRIPE)/final.odb HOLD_OUT=$(HOLD_ENDPOINTS)/lsd_stripe.txt)
	$(call layout,lsd_top,flow/hold_endpoints.tcl,hold_endpoints,HOLD_DB=$(TOP)/final.odb HOLD_OUT=$(HOLD_ENDPOINTS)/lsd_top.txt)
	$(call layout,lsd_top,flow/hold_endpoints.tcl,revb/hold_endpoints,HOLD_DB=$(REVB)/final.odb HOLD_OUT=$(HOLD_ENDPOINTS)/lsd_top_revb.txt)
	cat $(HOLD_ENDPOINTS)/*.txt

# pins of revision B against revision A: west, east and south exact, north at the same x on the new edge;
# compare-pins-bad moves one west pin of revision A by three tracks, compare-pins-strip lowers revision A's north edge
# and north pins by the strip alone
.PHONY: compare-pins compare-pins-bad compare-pins-strip sync-paths sync-paths-revb sync-paths-bad
PINS := build/compare_pins
STRIP_SHARE := $(shell sed -n 's/^set strip_share //p' flow/settings/lsd_top.tcl)

compare-pins:
	scripts/compare_pins $(TOP)/final.def $(TOP)/revb/final.def $(PINS)/pins.tsv

compare-pins-bad:
	mkdir -p $(PINS)
	tests/edit_pins --move 'pix_tdata[0]' 0 0.144 $(TOP)/final.def $(PINS)/moved.def
	scripts/compare_pins $(TOP)/final.def $(PINS)/moved.def $(PINS)/moved.tsv > $(PINS)/moved.log; status=$$?; \
	cat $(PINS)/moved.log; [ $$status -eq 1 ] && grep -q '^FAIL pix_tdata\[0\]: moved$$' $(PINS)/moved.log \
	&& grep -q '^FAIL pins: 1 of ' $(PINS)/moved.log

compare-pins-strip:
	mkdir -p $(PINS)
	tests/edit_pins --strip-share $(STRIP_SHARE) $(TOP)/final.def $(PINS)/strip.def
	scripts/compare_pins $(TOP)/final.def $(PINS)/strip.def $(PINS)/strip.tsv

# flat timing of the whole chip on both levels' routed netlists and parasitics, and its clock figures
flat-timing: $(TOP)/final.odb $(VIEWS) flow/flat_timing.tcl flow/report.tcl
	LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/flat_timing --threads 4 $(BUILD) build/flat_timing

clock-tree: flat-timing
	scripts/clock_tree build/flat_timing

# scan shift through every chain of both routed levels; SCAN_SHIFT_FLAGS=--bad ties one scan input low
SCAN_SHIFT ?= build/scan_shift
SCAN_SHIFT_FLAGS ?=
scan_shift = SIM_TOOL="$(SIM_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/scan_shift --threads $(SIM_THREADS) \
	$(SCAN_SHIFT_FLAGS) $(1) $(BUILD) $(SCAN_SHIFT)/$(1)

scan-shift:
	$(call scan_shift,lsd_stripe); stripe=$$?; $(call scan_shift,lsd_top) && [ $$stripe -eq 0 ]

# the same checks on revision B: its routed top over the partition of revision A, in a flow folder of links
REVB_FLOW := build/flow_revb

# revision B's chains are revision A's, so its stitch report stands beside revision B's files
$(REVB_FLOW)/lsd_top: $(REVB)/final.odb
	rm -rf $(REVB_FLOW)
	mkdir -p $(REVB_FLOW)/lsd_top
	ln -sfn ../flow/lsd_stripe $(REVB_FLOW)/lsd_stripe
	for file in $(REVB)/*; do ln -sfn ../../flow/lsd_top/revb/$$(basename $$file) $(REVB_FLOW)/lsd_top/; done
	ln -sfn ../../flow/lsd_top/4_2_stitch.log $(REVB_FLOW)/lsd_top/4_2_stitch.log

flat-timing-revb: $(REVB_FLOW)/lsd_top $(VIEWS) flow/flat_timing.tcl flow/report.tcl
	LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/flat_timing --threads 4 $(REVB_FLOW) build/flat_timing_revb

scan-shift-revb: $(REVB_FLOW)/lsd_top
	$(MAKE) -s scan-shift-top BUILD=$(REVB_FLOW) SCAN_SHIFT=build/scan_shift_revb

scan-shift-top:
	$(call scan_shift,lsd_top)

physical-checks-revb: $(REVB_FLOW)/lsd_top
	PLATFORM_DIR=$(PLATFORM_DIR) scripts/physical_checks $(REVB_FLOW)

idle-power-revb: $(REVB_FLOW)/lsd_top
	LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/idle_power $(REVB_FLOW) $(ACTIVITY) $(ACTIVITY)/report_revb $(PENDING)

# the in-clock paths that the exceptions into the synchronizers' first stages reach, timed without them
sync-paths: $(TOP)/final.odb $(VIEWS) flow/sync_paths.tcl flow/report.tcl scripts/sync_paths
	LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/sync_paths $(BUILD) build/sync_paths

sync-paths-revb: $(REVB_FLOW)/lsd_top $(VIEWS) flow/sync_paths.tcl flow/report.tcl scripts/sync_paths
	LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/sync_paths $(REVB_FLOW) build/sync_paths_revb

# the bad input: the func constraints with clk_core cut to 100 ps, under which the in-clock paths miss setup; it
# must fail on a timed miss, not on a crash
sync-paths-bad: $(TOP)/final.odb $(VIEWS) flow/sync_paths.tcl flow/report.tcl scripts/sync_paths
	mkdir -p build/sync_paths_bad
	sed 's/-name clk_core -period 714/-name clk_core -period 100/' constraints/lsd_top.func.sdc > build/sync_paths_bad/cut.sdc
	grep -q 'clk_core -period 100 ' build/sync_paths_bad/cut.sdc
	! LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/sync_paths $(BUILD) build/sync_paths_bad \
		func:build/sync_paths_bad/cut.sdc
	grep -q 'failed [1-9]' build/sync_paths_bad/func_SS.rpt

flat-timing-missing-spef: $(TOP)/final.odb $(VIEWS)
	LAYOUT_TOOL="$(LAYOUT_TOOL)" PLATFORM_DIR=$(PLATFORM_DIR) scripts/flat_timing --threads 4 $(BUILD) build/ci_flat_missing_spef --only func_SS --leave-out u_stripe3

ci:
	scripts/ci_checks

# every level from a clean checkout to GDS, then the sign-off command at each level and the project's own checks
signoff: all
	THREADS=$(THREADS) RELEASE=$(RELEASE) RECORD=$(RECORD) scripts/signoff_checks

clean-flow:
	rm -rf $(BUILD)
