# synthesis: gatesyn; place and route: laypnr; simulation: poppy; equivalence: eqcheck
SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# pictures come from OpenROAD, which the layout tool does not replace for drawing
PICTURE_TOOL ?= openroad

# threads are pinned so that runs repeat exactly
THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# $(call synthesize,TOP,OUT_DIR,SDC,FILES,BLACKBOX,BLACKBOX_LIB)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(THREADS) LSD_BLACKBOX=$(5) LSD_BLACKBOX_LIB=$(6) \
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || (tail -40 $(2)/synth.log; exit 1)

# $(call layout,DESIGN,SCRIPT,LOG,EXTRA_ENV)
layout = FLOW_DESIGN=$(1) FLOW_DIR=$(BUILD)/$(1) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(THREADS) $(4) \
	$(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(2) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| (tail -40 $(BUILD)/$(1)/$(3).log; exit 1)

# $(call picture,DEF,PNG)
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	PICTURE_LEFS="$(3)" $(PICTURE_TOOL) -exit -no_splash flow/picture.tcl > $(BUILD)/$(notdir $(2)).log 2>&1 \
	|| (tail -20 $(BUILD)/$(notdir $(2)).log; exit 1)
