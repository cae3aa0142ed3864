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
ABSTRACT := $(STRIPE)/abstract/lsd_stripe.lef $(foreach corner,SS TT FF,$(STRIPE)/abstract/lsd_stripe_$(corner).lib)

.PHONY: all synth-stripe floorplan-stripe place-stripe abstract synth-top floorplan-top place-top revb global-route global-route-stripe global-route-top pictures pictures-stripe pictures-top \
	stripe top ci check-floorplan early-stripe early-top bench-stripe bench-top clean-flow
.DELETE_ON_ERROR:

all: place-top global-route revb pictures

stripe: place-stripe
top: place-top

# partition
synth-stripe: $(STRIPE)/synth.v
floorplan-stripe: $(STRIPE)/1_floorplan.odb
place-stripe: $(STRIPE)/4_place.odb
abstract: $(ABSTRACT)

$(STRIPE)/synth.v: designs/lsd_stripe.json $(STRIPE_FILES) tools/synth.tcl constraints/lsd_stripe.func.sdc
	mkdir -p $(STRIPE)
	$(call synthesize,lsd_stripe,$(STRIPE),constraints/lsd_stripe.func.sdc,$(STRIPE_FILES))

$(STRIPE)/1_floorplan.odb: $(STRIPE)/synth.v flow/floorplan_stripe.tcl $(STRIPE_SETTINGS)
	$(call layout,lsd_stripe,flow/floorplan_stripe.tcl,1_floorplan)

$(STRIPE)/2_pdn.odb: $(STRIPE)/1_floorplan.odb flow/pdn_stripe.tcl
	$(call layout,lsd_stripe,flow/pdn_stripe.tcl,2_pdn)

$(STRIPE)/abstract/lsd_stripe.lef $(STRIPE)/abstract/lsd_stripe_SS.lib &: $(STRIPE)/4_place.odb flow/abstract.tcl
	$(call layout,lsd_stripe,flow/abstract.tcl,5_abstract_SS,FLOW_CORNER=SS)

$(STRIPE)/abstract/lsd_stripe_%.lib: $(STRIPE)/4_place.odb flow/abstract.tcl
	$(call layout,lsd_stripe,flow/abstract.tcl,5_abstract_$*,FLOW_CORNER=$*)

# top, over six copies of the placed partition
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/1_floorplan.odb
place-top: $(TOP)/4_place.odb
revb: $(TOP)/revb/5_global_route.odb
global-route: global-route-stripe global-route-top
global-route-stripe: $(STRIPE)/5_global_route.odb
global-route-top: $(TOP)/5_global_route.odb

$(TOP)/synth.v: designs/lsd_top.json $(TOP_FILES) tools/synth.tcl constraints/lsd_top.func.sdc $(STRIPE)/abstract/lsd_stripe_SS.lib
	mkdir -p $(TOP)
	$(call synthesize,lsd_top,$(TOP),constraints/lsd_top.func.sdc,$(TOP_FILES),lsd_stripe,$(STRIPE)/abstract/lsd_stripe_SS.lib)

$(TOP)/1_floorplan.odb: $(TOP)/synth.v flow/floorplan_top.tcl $(TOP_SETTINGS) $(ABSTRACT)
	$(call layout,lsd_top,flow/floorplan_top.tcl,1_floorplan)

$(TOP)/2_pdn.odb: $(TOP)/1_floorplan.odb flow/pdn_top.tcl flow/grid_top.tcl
	$(call layout,lsd_top,flow/pdn_top.tcl,2_pdn)

# revision B: the north strip given away, north row moved down whole, the top placed again
$(TOP)/revb/4_place.odb: $(TOP)/4_place.odb flow/revb_place.tcl flow/grid_top.tcl
	mkdir -p $(TOP)/revb
	$(call layout,lsd_top,flow/revb_place.tcl,revb/4_place)

$(TOP)/revb/5_global_route.odb: $(TOP)/revb/4_place.odb flow/global_route.tcl
	$(call layout,lsd_top,flow/global_route.tcl,revb/5_global_route,FLOW_STAGE_DIR=$(TOP)/revb)

# stages that both levels share
define shared_stages
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/2_pdn.odb flow/scan_swap.tcl
	$$(call layout,$(1),flow/scan_swap.tcl,3_scan)

$(BUILD)/$(1)/4_1_global.odb: $(BUILD)/$(1)/3_scan.odb flow/global_place.tcl
	$$(call layout,$(1),flow/global_place.tcl,4_1_global)

$(BUILD)/$(1)/4_2_stitch.odb: $(BUILD)/$(1)/4_1_global.odb flow/scan_stitch.tcl
	$$(call layout,$(1),flow/scan_stitch.tcl,4_2_stitch)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_2_stitch.odb flow/detail_place.tcl flow/report.tcl
	$$(call layout,$(1),flow/detail_place.tcl,4_place)

$(BUILD)/$(1)/5_global_route.odb: $(BUILD)/$(1)/4_place.odb flow/global_route.tcl
	$$(call layout,$(1),flow/global_route.tcl,5_global_route)
endef
$(eval $(call shared_stages,lsd_stripe))
$(eval $(call shared_stages,lsd_top))

# layout pictures of each placed level
pictures: pictures-stripe pictures-top
pictures-stripe: runs/lsd_stripe_placed.png
pictures-top: runs/lsd_top_placed.png

runs/lsd_stripe_placed.png: $(STRIPE)/4_place.odb flow/picture.tcl
	mkdir -p runs
	$(call picture,$(STRIPE)/4_place.def,$@)

runs/lsd_top_placed.png: $(TOP)/4_place.odb $(ABSTRACT) flow/picture.tcl
	mkdir -p runs
	$(call picture,$(TOP)/4_place.def,$@,$(STRIPE)/abstract/lsd_stripe.lef)

# checks
check-floorplan: $(STRIPE)/4_place.odb $(TOP)/4_place.odb
	scripts/check_floorplan lsd_stripe $(STRIPE)/4_place.def
	scripts/check_floorplan lsd_top $(TOP)/4_place.def

early-stripe: $(STRIPE)/4_place.odb
	signoff run signoff/lsd_stripe.toml --early $(STRIPE)/4_place.def --out build/signoff-early-lsd_stripe

early-top: $(TOP)/4_place.odb
	signoff run signoff/lsd_top.toml --early $(TOP)/4_place.def --out build/signoff-early-lsd_top

bench-stripe:
	signoff run signoff/lsd_stripe.toml --only lock,design,bench --out build/signoff-bench-lsd_stripe

bench-top:
	signoff run signoff/lsd_top.toml --only lock,design,bench --out build/signoff-bench-lsd_top

ci:
	scripts/ci_checks

clean-flow:
	rm -rf $(BUILD)
