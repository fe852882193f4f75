SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

TOP := gigha_pur
THREADS ?= 4

# PART
# The strip derivative (make PART=strip) builds the same RTL in an outline of its own. Its settings file sets only
# what differs from release 3.0, in its own build folder.
PART ?=
ifneq ($(PART),)
include flow/$(PART).mk
endif
CONFIG ?= $(TOP)
BUILD ?= build/flow
ECO := build/eco
TOOLS_DIR := tools
FLOW_DIR := flow

# RTL
# The file list is design.json's; RTL_FILES on the command line stands in until it exists.
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

# KIT
PLATFORM := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM)/lib/NLDM
VT_FLAVOURS := LVT SLVT
LIB_FILES := $(foreach vt,$(VT_FLAVOURS),\
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS := fakeram7_64x256 fakeram_256x64 fakeram7_128x64
MACRO_LIB_FILES := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
SC_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(foreach m,$(MACROS),$(PLATFORM)/lef/$(m).lef)
TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
# Flops without a scan twin, falling-edge and asynchronous flops, latches and the kit's barred sizes
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# FLOORPLAN SETTINGS
CORE_UTILIZATION := 0.54
# Percentage points either side of it that the floorplan check and make targets accept
UTILIZATION_TOLERANCE ?= 5
FLOORPLAN_PART ?= block
# Cell area added after synthesis and scan, as a factor: placement repair took 5% on the first full pass,
# and the clock tree and hold buffers are expected to take about 7% more.
CELL_GROWTH := 1.12
MACRO_HALO := 2.0
TEMPLATE_PIN_HALO := 4.0
WEIGHT_PIN_HALO := 4.0
# Halo in um on the west face of the wall that the even history bank and the template store make
WALL_HALO := 6.0
# SRAM places: instance pattern, lower left corner in um from the core's lower left corner, orientation, halo on the
# pin edge and on the back edge (doc/plan.rst, Floorplan).
# The weight banks stack against the south and north core edges, flush with the west one, pin edges east and read
# windows (the lowest 12.3 um of the pin edge in R0) facing each other across mid-height. The north bank sits one
# M4 pitch below the core edge, where placement moves it. Their pin edges carry 520 pins on 46.8 um, and the read
# windows' wires turn round the banks' inner corners, hence WEIGHT_PIN_HALO there.
# The history banks stand side by side on the south edge with their pin edges facing each other across the 26 um
# of the fitter, the east one flush with the core edge. The even bank and the template store on it make a wall
# whose only horizontal layer is M6, and the template store's read words go round its north-west corner, so both
# keep WALL_HALO on the wall's west face. The template store's pin edge is the densest, 140 pins on 21.6 um.
MACRO_PLACES ?= \
    *u_wbank0* 0.0 0.0 R180 $(WEIGHT_PIN_HALO) $(MACRO_HALO) \
    *u_wbank1* 0.0 77.304 MY $(WEIGHT_PIN_HALO) $(MACRO_HALO) \
    *u_hist_even* 188.96 0.0 MY $(MACRO_HALO) $(WALL_HALO) \
    *u_hist_odd* 231.68 0.0 R0 $(MACRO_HALO) $(MACRO_HALO) \
    *u_template* 188.96 46.0 MY $(TEMPLATE_PIN_HALO) $(WALL_HALO)
# Boxes kept from global placement, in um from the core's lower left corner. Logic packed between the weight banks
# crowded the mouth where the read windows' wires leave.
SOFT_BLOCKAGES ?= 0.0 48.8 33.25 75.304
PLACE_DENSITY := 0.58
# Capacity by layer that routability-driven placement holds back; empty leaves the placer's own
PLACE_ROUTING_ADJUSTMENT ?=
# Global placement's seed; the routing margin is judged at other seeds too (runs/congestion.rst)
PLACE_SEED ?= 1
# Logic after these registers gets empty sites on both sides in placement: the fitter's carry-save tree, whose
# wires overflowed global routing at 908 ps (runs/congestion.rst, Release 3.0)
PADDED_CONES := u_fitter.product_q* u_conv_front.weight_q*
CONE_PADDING := 1
# Pitch in um of the grid's horizontal M6 straps
PDN_M6_PITCH ?= 4.32
# Core width and height in um once the outline is frozen; empty while it follows the netlist.
CORE_SIZE ?= 248.4 124.2

SDC_FUNC ?= constraints/gigha_pur_func.sdc
SDC_SHIFT := constraints/gigha_pur_shift.sdc
# Pin positions of release 1.0, written by scripts/pin_positions.py from that release's abstract
PIN_FILE ?= constraints/gigha_pur_pins.tcl

export TOP THREADS LIB_FILES MACRO_LIB_FILES SC_LEFS MACRO_LEFS TECH_LEF DONT_USE_CELLS
export CORE_UTILIZATION CELL_GROWTH MACRO_HALO MACRO_PLACES SOFT_BLOCKAGES PDN_M6_PITCH CORE_SIZE PLACE_DENSITY PLACE_SEED
export PADDED_CONES CONE_PADDING PLACE_ROUTING_ADJUSTMENT
BUILD_DIR := $(BUILD)
export FLOW_DIR BUILD_DIR PIN_FILE

include $(TOOLS_DIR)/tools.mk

# CONTENT STAMPS
# A stage's stamp holds the md5 of its inputs and settings, and is rewritten only when that changes, so
# a stage is redone when an input's content changes, never for a newer date alone.
define stamp
$(BUILD)/$(1).md5: FORCE | $(4)
	@if [ -L build ] && [ ! -e build ]; then mkdir -p "$$$$(readlink build)"; fi
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@{ for file in $(2); do if [ -f $$$$file ]; then md5sum < $$$$file; else echo "missing $$$$file"; fi; done; \
	   echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SETTINGS := $(TOP) $(LIB_FILES) $(MACRO_LIB_FILES) $(DONT_USE_CELLS)
LAYOUT_SETTINGS := $(SETTINGS) $(CORE_UTILIZATION) $(CELL_GROWTH) $(MACRO_HALO) $(MACRO_PLACES) $(SOFT_BLOCKAGES) $(PDN_M6_PITCH) $(CORE_SIZE) $(PLACE_DENSITY) $(PLACE_SEED) $(PADDED_CONES) $(CONE_PADDING)
COMMON := $(FLOW_DIR)/common.tcl $(SDC_FUNC) $(TOOLS_DIR)/tools.mk

$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FUNC) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(SETTINGS)))
$(eval $(call stamp,2_floorplan,$(BUILD)/synth.v $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macros.tcl $(COMMON),$(LAYOUT_SETTINGS),$(BUILD)/synth.v))
$(eval $(call stamp,3_pdn,$(BUILD)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl $(COMMON),$(LAYOUT_SETTINGS),$(BUILD)/2_floorplan.odb))
$(eval $(call stamp,4_pins,$(BUILD)/3_pdn.odb $(FLOW_DIR)/pins.tcl $(PIN_FILE) $(COMMON),$(LAYOUT_SETTINGS),$(BUILD)/3_pdn.odb))
$(eval $(call stamp,5_scan_swap,$(BUILD)/4_pins.odb $(FLOW_DIR)/scan_swap.tcl $(COMMON),$(LAYOUT_SETTINGS),$(BUILD)/4_pins.odb))
$(eval $(call stamp,6_global_place,$(BUILD)/5_scan_swap.odb $(FLOW_DIR)/global_place.tcl $(COMMON),$(LAYOUT_SETTINGS) $(PLACE_ROUTING_ADJUSTMENT),$(BUILD)/5_scan_swap.odb))
$(eval $(call stamp,7_scan_stitch,$(BUILD)/6_global_place.odb $(FLOW_DIR)/scan_stitch.tcl $(COMMON),$(LAYOUT_SETTINGS),$(BUILD)/6_global_place.odb))
$(eval $(call stamp,8_place,$(BUILD)/7_scan_stitch.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl $(COMMON),$(LAYOUT_SETTINGS),$(BUILD)/7_scan_stitch.odb))
$(eval $(call stamp,9_clone,$(BUILD)/8_place.odb $(FLOW_DIR)/clone.tcl $(FLOW_DIR)/scan_common.tcl $(COMMON),$(LAYOUT_SETTINGS),$(BUILD)/8_place.odb))

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/synth.md5
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing and RTL_FILES is empty"; exit 1; }
	rm -rf $(BUILD)/synth_stages && mkdir -p $(BUILD)/synth_stages
	SECONDS=0; RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) STAGES_DIR=$(BUILD)/synth_stages \
	REPORT_DIR=$(BUILD)/reports NETLIST=$@.tmp $(RUN_SYNTHESIS) 2>&1 | tee $(BUILD)/logs/synth.log; \
	status=$$?; echo "synth took $$SECONDS s" | tee -a $(BUILD)/logs/synth.log; exit $$status
	mv $@.tmp $@

# LAYOUT STAGES
# Each stage starts from the checkpoint of the one before and writes its own .odb and .def.
define layout_stage
$(BUILD)/$(1).odb: $(BUILD)/$(1).md5
	SECONDS=0; NETLIST=$(BUILD)/synth.v SDC_FILE=$(SDC_FUNC) \
	$(RUN_LAYOUT) $(FLOW_DIR)/$(2).tcl 2>&1 | tee $(BUILD)/logs/$(1).log; \
	status=$$$$?; echo "$(1) took $$$$SECONDS s" | tee -a $(BUILD)/logs/$(1).log; exit $$$$status
endef

$(eval $(call layout_stage,2_floorplan,floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,3_pdn,pdn,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_pins,pins,$(BUILD)/3_pdn.odb))
$(eval $(call layout_stage,5_scan_swap,scan_swap,$(BUILD)/4_pins.odb))
$(eval $(call layout_stage,6_global_place,global_place,$(BUILD)/5_scan_swap.odb))
$(eval $(call layout_stage,7_scan_stitch,scan_stitch,$(BUILD)/6_global_place.odb))
$(eval $(call layout_stage,8_place,place,$(BUILD)/7_scan_stitch.odb))
$(eval $(call layout_stage,9_clone,clone,$(BUILD)/8_place.odb))

floorplan: $(BUILD)/4_pins.odb
global-place: $(BUILD)/6_global_place.odb
place: $(BUILD)/8_place.odb
clone: $(BUILD)/9_clone.odb

# CLOCK TREE SETTINGS
# From the tree on, hold is repaired at the fast corner too. The SRAMs have one view, which serves both corners.
FAST_LIB_FILES := $(foreach vt,$(VT_FLAVOURS),\
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
# The last placement checkpoint, where the clock tree starts
PLACED ?= 9_clone
CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
# Sizes for the tree to pick by load. With BUFx12 alone, the 690 small leaves of the balanced tree drew 0.35 mW more
# in the streaming window than this mix.
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
SRAM_CLOCK_GATE := ICGx8DC_ASAP7_75t_L
# Skew in ps over each tree. From 25 up the builder left whole branches 20 to 25 ps early, and routed skew came to
# 38 to 45 ps; at 20 it balances them, with about 690 leaves instead of 520.
CLOCK_MAX_SKEW := 20
# Sinks and span in um of a leaf cluster, and the slew in ps that leaves aim at; empty leaves the tree builder's own
CLOCK_CLUSTER_SIZE := 48
CLOCK_CLUSTER_DIAMETER := 80
CLOCK_LEAF_SLEW := 50
HOLD_MARGIN := 10
# Setup slack in ps that repair on the built tree aims at. The sign-off's goal is +20 ps, and its extraction read
# 7 to 8 ps above the flow's in release 2.0's first runs.
SETUP_MARGIN := 5
# Tree levels by which each SRAM's clock gate hangs above its neighbours' leaves (doc/plan.rst, SRAM clock offsets).
# At two levels the history banks and template store were 31 to 40 ps ahead at FF and 188 of their write data pins
# took a hold buffer. At three the template store and even bank take none and the odd bank still takes 61.
SRAM_CLOCK_LEVELS := *u_wbank* 3 *u_hist_* 3 *u_template* 3
SRAM_CLOCK_TAP := BUFx12_ASAP7_75t_L
# Least SRAM offset in ps at SS and at FF, on placement estimates, that a tap moves up the tree to reach; empty keeps
# SRAM_CLOCK_LEVELS alone
SRAM_CLOCK_OFFSET_AIM ?=
# Window of each SRAM's clock offset, the mean clk arrival at the registers less the SRAM's clock pin arrival: per
# pattern, the least and most offset in ps at SS, then at FF. The tree and route stages fail outside it, and make
# targets checks it on the final netlist. Below about 25 ps at FF the write data pins of the template store and
# history banks take a second hold buffer, and those of the weight banks their first below about 18 ps. Above the
# SS bound the read words keep less than about 20 ps of hold at SS, where the SRAMs' typical-only views do not slow
# down. The other two bounds are those carried to the other corner.
SRAM_OFFSET_WINDOWS := *u_wbank* 35 150 20 90 *u_template* 40 150 25 90 *u_hist_* 40 135 25 80
# Delay cells for scan hops that miss hold, with their delay in ps at FF with the early derate, smallest first
# (HB1 to HB3 measured on the first layouts, HB4 taken one step further)
SCAN_DELAY_CELLS := HB1xp67_ASAP7_75t_L 12 HB2xp67_ASAP7_75t_L 18 HB3xp67_ASAP7_75t_L 24 HB4xp67_ASAP7_75t_L 30
# scan_en's tree: loads under a leaf buffer at most, buffers under each buffer above the leaves, and their cells
SCAN_ENABLE_LEAF_SIZE := 48
SCAN_ENABLE_FANOUT := 8
SCAN_ENABLE_LEAF_BUFFER := BUFx6f_ASAP7_75t_L
SCAN_ENABLE_BUFFER := BUFx12f_ASAP7_75t_L
# Greatest span in um between buffers from the port's buffer to the tree's root; empty for none
SCAN_ENABLE_TRUNK_STEP ?=
# Set, the tree stage takes placement's inverter pairs off scan_en too, not only its buffers
SCAN_ENABLE_INVERTERS ?=

# ROUTING SETTINGS
# Capacity that global routing holds back for the detailed router, by layer. M2 and M3 carry the cells' pin access.
# Over the SRAMs, M1 to M4 are obstructed and M6 is the only horizontal layer, so M6 and M7 keep more of their tracks.
ROUTING_ADJUSTMENT := M2 0.35 M3 0.30 M4 0.25 M5 0.15 M6 0.10 M7 0.10
ROUTE_OVERFLOW_LIMIT := 0
# Only the detailed router runs on more threads, and the count is fixed so that routes repeat.
ROUTE_THREADS := 8
FILL_CELLS := $(foreach vt,L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

export FAST_LIB_FILES PLACED CLOCK_ROOT_BUFFER CLOCK_BUFFERS SRAM_CLOCK_GATE CLOCK_MAX_SKEW HOLD_MARGIN SETUP_MARGIN
export CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_LEAF_SLEW SRAM_CLOCK_LEVELS SRAM_CLOCK_TAP SCAN_DELAY_CELLS
export SRAM_OFFSET_WINDOWS SRAM_CLOCK_OFFSET_AIM
export SDC_SHIFT SCAN_ENABLE_LEAF_SIZE SCAN_ENABLE_FANOUT SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_BUFFER SCAN_ENABLE_TRUNK_STEP SCAN_ENABLE_INVERTERS
export ROUTING_ADJUSTMENT ROUTE_OVERFLOW_LIMIT ROUTE_THREADS FILL_CELLS

CTS_SETTINGS := $(LAYOUT_SETTINGS) $(FAST_LIB_FILES) $(CLOCK_ROOT_BUFFER) $(CLOCK_BUFFERS) $(SRAM_CLOCK_GATE) $(CLOCK_MAX_SKEW) $(CLOCK_CLUSTER_SIZE) $(CLOCK_CLUSTER_DIAMETER) $(CLOCK_LEAF_SLEW) $(HOLD_MARGIN) $(SETUP_MARGIN) $(SRAM_CLOCK_LEVELS) $(SRAM_CLOCK_TAP) $(SRAM_CLOCK_OFFSET_AIM) $(SCAN_DELAY_CELLS) $(SRAM_OFFSET_WINDOWS) $(SCAN_ENABLE_LEAF_SIZE) $(SCAN_ENABLE_FANOUT) $(SCAN_ENABLE_LEAF_BUFFER) $(SCAN_ENABLE_BUFFER) $(SCAN_ENABLE_TRUNK_STEP) $(SCAN_ENABLE_INVERTERS)
ROUTE_SETTINGS := $(CTS_SETTINGS) $(ROUTING_ADJUSTMENT) $(ROUTE_OVERFLOW_LIMIT) $(ROUTE_THREADS) $(FILL_CELLS)
TREE_COMMON := $(COMMON) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/scan_common.tcl $(FLOW_DIR)/scan_order.tcl
TREE_COMMON += $(FLOW_DIR)/sram_offsets.tcl

$(eval $(call stamp,10_cts,$(BUILD)/$(PLACED).odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_enable.tcl $(SDC_SHIFT) $(TREE_COMMON),$(CTS_SETTINGS),$(BUILD)/$(PLACED).odb))
$(eval $(call stamp,11_route,$(BUILD)/10_cts.odb $(FLOW_DIR)/route.tcl $(SDC_SHIFT) $(TREE_COMMON),$(ROUTE_SETTINGS),$(BUILD)/10_cts.odb))
$(eval $(call layout_stage,10_cts,cts,$(BUILD)/$(PLACED).odb))
$(eval $(call layout_stage,11_route,route,$(BUILD)/10_cts.odb))

# The route stage also writes the final database, DEF and netlist.
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/11_route.odb
	@test -f $@ || { echo "$@ is missing: run the route stage again"; exit 1; }

cts: $(BUILD)/10_cts.odb
route: $(BUILD)/final.def

# GDS
# The kit has no layout for the SRAMs, so they stay as their LEF abstracts.
GDS_FILES := $(foreach vt,L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*
PYTHON_EXE ?= python3

$(eval $(call stamp,gds,$(BUILD)/final.def scripts/def_to_gds.py,$(GDS_FILES) $(GDS_ALLOW_EMPTY) $(SC_LEFS) $(MACRO_LEFS),$(BUILD)/final.def))

$(BUILD)/final.gds: $(BUILD)/gds.md5
	SECONDS=0; $(PYTHON_EXE) scripts/def_to_gds.py --def $(BUILD)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --tech-lef $(TECH_LEF) --lef $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $(BUILD)/final.tmp.gds 2>&1 | tee $(BUILD)/logs/gds.log; \
	status=$$?; echo "gds took $$SECONDS s" | tee -a $(BUILD)/logs/gds.log; exit $$status
	mv $(BUILD)/final.tmp.gds $@

gds: $(BUILD)/final.gds $(BUILD)/reports/final.png

# HAND-OFF VIEWS
# The chip team's views of the block, from the final checkpoint. The layout is copied, and so are the parasitics,
# with each port's net named after its port as in the netlist. The abstract, the netlist and each corner's timing
# model are written in a layout session of their own, and the SDC of each mode and corner from the project's SDC
# and the clock arrival on the routed layout.
HANDOFF ?= build/handoff
HANDOFF_SPEF := $(BUILD)/11_route.spef
VIEW_CORNERS ?= ss ff
# Speed grades and the core clock period in ps that each grade's func SDC sets (core_period)
GRADES ?= 1100mhz 1000mhz
CORE_PERIOD_1100mhz := 908
CORE_PERIOD_1000mhz := 1000
VIEW_MODES := $(addprefix func_,$(GRADES)) shift
HANDOFF_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(addprefix $(HANDOFF)/$(TOP),.gds .lef _ss.lib _ff.lib .v .spef _spares.txt) $(HANDOFF_SDCS)

# The timing models read the func SDC without its input driving cells, because the model would count the
# clock port's driver into every arc. scan_en is not held at 0 there, so that the models carry its setup and hold
# for shift (scan flops, clock gates and SRAM enables). The model sets its own delay on each input, so scan_en
# needs none, and the other pins' arcs are those of the func SDC.
VIEW_SDC := $(BUILD)/model.sdc

$(VIEW_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' $< > $@.tmp
	! grep -n '^set_driving_cell\|^set_case_analysis.*scan_en' $@.tmp
	mv $@.tmp $@

$(eval $(call stamp,handoff_lef,$(BUILD)/final.odb $(FLOW_DIR)/handoff_lef.tcl $(COMMON),$(LAYOUT_SETTINGS),$(BUILD)/final.odb))
$(eval $(call stamp,handoff_netlist,$(BUILD)/final.odb $(FLOW_DIR)/handoff_netlist.tcl $(COMMON),$(LAYOUT_SETTINGS),$(BUILD)/final.odb))
$(foreach corner,ss ff,$(eval $(call stamp,handoff_$(corner),$(BUILD)/final.odb $(HANDOFF_SPEF) \
    $(FLOW_DIR)/handoff_lib.tcl $(COMMON),$(SETTINGS) $(FAST_LIB_FILES) $(corner),$(BUILD)/final.odb)))

# The layout tool opens its views with a line that names it. That line gives way to one naming the make target,
# so that the copies kept in views/ equal a fresh build.
define generated_by
{ printf '%s\n' '$(1)'; sed '1{/^#\|^\/\*/d}' $(2); } > $(3)
endef

# View file, stamp, script, settings of the session, first line of the view
define handoff_view
$(HANDOFF)/$(1): $(BUILD)/$(2).md5
	@mkdir -p $(HANDOFF)
	SECONDS=0; $(4) BUILD_DIR=$(BUILD) VIEW_SPEF=$(HANDOFF_SPEF) VIEW_FILE=$$@.tmp \
	$(RUN_LAYOUT) $(FLOW_DIR)/$(3).tcl 2>&1 | tee $(BUILD)/logs/$(2).log; \
	status=$$$$?; echo "$(2) took $$$$SECONDS s" | tee -a $(BUILD)/logs/$(2).log; exit $$$$status
	$(if $(5),$(call generated_by,$(5),$$@.tmp,$$@) && rm $$@.tmp,mv $$@.tmp $$@)
endef

$(eval $(call handoff_view,$(TOP).lef,handoff_lef,handoff_lef,,# Generated by make handoff))
$(eval $(call handoff_view,$(TOP).v,handoff_netlist,handoff_netlist))
$(foreach corner,ss ff,$(eval $(call handoff_view,$(TOP)_$(corner).lib,handoff_$(corner),handoff_lib,\
    VIEW_CORNER=$(corner) VIEW_SDC=$(VIEW_SDC),/* Generated by make handoff */)))
$(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP)_ff.lib: $(VIEW_SDC)

# Hand-off SDC
# The port budgets count from the mean clock arrival at the registers, which the hand-off SDC holds as a number.
# It is measured once for each of the project's SDCs on the extracted layout, and each corner's SDC takes its own.
# The arrival does not depend on the clock period, so both grades' func SDCs take the one measured at the func
# SDC's default period, and each then sets its grade's core_period ahead of the clocks.
SDC_MODES := func shift
MODE_SDC_func := $(SDC_FUNC)
MODE_SDC_shift := $(SDC_SHIFT)
TIMER_CORNER_ss := slow
TIMER_CORNER_ff := fast

$(foreach mode,$(SDC_MODES),$(eval $(call stamp,handoff_$(mode)_arrival,$(BUILD)/final.odb $(HANDOFF_SPEF) \
    $(FLOW_DIR)/handoff_sdc.tcl $(TREE_COMMON) $(MODE_SDC_$(mode)),$(CTS_SETTINGS),$(BUILD)/final.odb)))

define handoff_arrival
$(BUILD)/handoff_$(1)_arrival.txt: $(BUILD)/handoff_$(1)_arrival.md5
	SECONDS=0; SDC_FILE=$(MODE_SDC_$(1)) BUILD_DIR=$(BUILD) VIEW_SPEF=$(HANDOFF_SPEF) VIEW_FILE=$$@.tmp \
	$(RUN_LAYOUT) $(FLOW_DIR)/handoff_sdc.tcl 2>&1 | tee $(BUILD)/logs/handoff_$(1)_arrival.log; status=$$$$?; \
	echo "handoff_$(1)_arrival took $$$$SECONDS s" | tee -a $(BUILD)/logs/handoff_$(1)_arrival.log; \
	exit $$$$status
	mv $$@.tmp $$@
endef

$(foreach mode,$(SDC_MODES),$(eval $(call handoff_arrival,$(mode))))

# Hand-off mode ($(1)), project SDC ($(2)) and core period of the grade in ps ($(3), none for shift)
define handoff_sdc
$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(1)_$(corner).sdc): $(HANDOFF)/$(TOP)_$(1)_%.sdc: \
    $(BUILD)/handoff_$(2)_arrival.txt $(MODE_SDC_$(2)) scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_sdc.py --sdc $(MODE_SDC_$(2)) --arrivals $$< --corner $$(TIMER_CORNER_$$*) --out $$@.tmp
	$(if $(3),sed -i '1a set core_period $(3)' $$@.tmp
	grep -qx 'set core_period $(3)' $$@.tmp
	grep -q '^create_clock -name clk -period $$$$core_period ' $$@.tmp)
	mv $$@.tmp $$@
endef

$(eval $(call handoff_sdc,shift,shift))
$(foreach grade,$(GRADES),$(eval $(call handoff_sdc,func_$(grade),func,$(CORE_PERIOD_$(grade)))))

$(BUILD)/11_route.spef: $(BUILD)/11_route.odb
	@test -f $@ || { echo "$@ is missing: run the route stage again"; exit 1; }

$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).spef: $(HANDOFF_SPEF) scripts/handoff_spef.py
	@mkdir -p $(@D)
	python3 scripts/handoff_spef.py --spef $< --out $@.tmp
	mv $@.tmp $@

# The spare cells' list, written by their check from the final DEF
$(HANDOFF)/$(TOP)_spares.txt: $(BUILD)/final.def scripts/check_spares.py
	@mkdir -p $(@D)
	python3 scripts/check_spares.py --def $< --lef $(SC_LEFS) --list $@.tmp
	mv $@.tmp $@

# make handoff writes both parts' views, each in its own build folder.
handoff-part: $(HANDOFF_FILES)

handoff:
	$(MAKE) handoff-part
	$(MAKE) PART=strip handoff-part

# The abstract, the timing models and the spare list are also kept in views/, and the sign-off checks the committed
# ones against a fresh build. After a layout change, make views copies the new ones.
VIEW_FILES := $(addprefix $(TOP),.lef _ss.lib _ff.lib _spares.txt)
VIEWS ?= views

views: $(addprefix $(HANDOFF)/,$(VIEW_FILES))
	@mkdir -p $(VIEWS)
	cp $^ $(VIEWS)/

# VIEW CHECKS
# Each view is read once by the open timer or layout reader, without the flow's settings: the timing models
# alone, the netlist with its parasitics and each SDC at its corner, and the abstract by itself, against the
# layout and against the models. A warning in any session fails the check.
STA ?= sta
VIEW_CHECKS := $(BUILD)/view_checks
VIEW_PORTS := s_valid s_data[0] s_data[11] ev_valid[0] ev_data[0] ev_data[127] ahb_hsel ahb_haddr[0] \
    ahb_hwdata[31] ahb_hreadyout ahb_hrdata[0] ahb_hrdata[31] rst_n scan_in[0] scan_out[0] scan_in[15] scan_out[15]

# Timer session: model or netlist, corner, SDC, log, port report and views folder
define view_session
	SECONDS=0; VIEW_CHECK=$(1) VIEW_CORNER=$(2) VIEW_SDC=$(3) VIEW_REPORT=$(5) HANDOFF=$(6) \
	VIEW_WRAPPER=$(VIEW_CHECKS)/wrapper.v $(STA) -no_init -no_splash -exit $(FLOW_DIR)/check_views.tcl > $(4) 2>&1; \
	status=$$?; echo "$(1) at $(2) took $$SECONDS s" >> $(4); exit $$status
endef

define view_clean
	@if grep -n -i "warning\|error" $(1); then echo "a session warned while reading the views"; exit 1; fi
	grep "^VIEW PASS" $(1)
endef

$(VIEW_CHECKS)/wrapper.v: $(HANDOFF)/$(TOP)_ss.lib scripts/check_views.py
	@mkdir -p $(@D)
	python3 scripts/check_views.py wrapper --liberty $< --out $@

define view_check
$(VIEW_CHECKS)/$(1)_$(2)_$(3).log: $(HANDOFF_FILES) $(VIEW_CHECKS)/wrapper.v $(FLOW_DIR)/check_views.tcl FORCE
	$$(call view_session,$(1),$(3),$(HANDOFF)/$(TOP)_$(2)_$(3).sdc,$$@,$(if $(filter func_%,$(2)),$$(@:.log=.txt)),$(HANDOFF))
	$$(call view_clean,$$@)
endef

$(foreach check,model netlist,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call view_check,$(check),$(mode),$(corner))))))

$(VIEW_CHECKS)/abstract.log: $(HANDOFF)/$(TOP).lef $(FLOW_DIR)/check_views.tcl FORCE
	@mkdir -p $(@D)
	VIEW_CHECK=abstract HANDOFF=$(HANDOFF) $(OPENROAD) -no_splash -exit $(FLOW_DIR)/check_views.tcl > $@ 2>&1
	$(call view_clean,$@)

VIEW_LOGS := $(VIEW_CHECKS)/abstract.log $(foreach check,model netlist,$(foreach mode,$(VIEW_MODES),\
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/$(check)_$(mode)_$(corner).log)))

# The timer sessions are the heavy part, so at most two run at once.
check-views: $(HANDOFF_FILES) $(VIEW_CHECKS)/wrapper.v
	SECONDS=0; status=0; \
	$(MAKE) -j2 --no-print-directory $(VIEW_LOGS) || status=1; \
	python3 scripts/check_views.py pins --lef $(HANDOFF)/$(TOP).lef \
	    --liberty $(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP)_ff.lib || status=1; \
	python3 scripts/check_views.py arcs --liberty $(HANDOFF)/$(TOP)_ss.lib $(HANDOFF)/$(TOP)_ff.lib \
	    --pin scan_en --clocks clk hclk || status=1; \
	python3 scripts/check_views.py netlist --verilog $(HANDOFF)/$(TOP).v || status=1; \
	python3 scripts/check_views.py layout --lef $(HANDOFF)/$(TOP).lef --gds $(HANDOFF)/$(TOP).gds \
	    --tech $(PLATFORM)/KLayout/asap7.lyt || status=1; \
	for mode in $(addprefix func_,$(GRADES)); do for corner in $(VIEW_CORNERS); do \
	    python3 scripts/check_views.py compare --corner $$corner --ports $(foreach port,$(VIEW_PORTS),'$(port)') \
	        --sdc $(HANDOFF)/$(TOP)_$${mode}_$$corner.sdc --model $(VIEW_CHECKS)/model_$${mode}_$$corner.txt \
	        --netlist $(VIEW_CHECKS)/netlist_$${mode}_$$corner.txt --out $(VIEW_CHECKS)/ports_$${mode}_$$corner.txt \
	        || status=1; \
	done; done; \
	echo "check-views took $$SECONDS s"; exit $$status

# The check must reject an abstract that lost a pin, a timing model with an arc from a pin it lacks, a timing
# model without scan_en's hold to clk, a netlist that joins a port by an assign statement, an SDC that lost a
# port's delay and a shift SDC that holds scan_en at the port, which leaves the registers behind the clock gates
# unclocked.
VIEW_FAILS := $(BUILD)/view_fails

# The SDC of the first grade serves the failure cases.
VIEW_FAILS_GRADE = $(firstword $(GRADES))

check-views-fails: $(HANDOFF_FILES) $(VIEW_CHECKS)/wrapper.v
	@mkdir -p $(VIEW_FAILS)
	sed '/^  PIN ahb_hresp$$/,/^  END ahb_hresp$$/d' $(HANDOFF)/$(TOP).lef > $(VIEW_FAILS)/$(TOP).lef
	! grep -q "PIN ahb_hresp$$" $(VIEW_FAILS)/$(TOP).lef
	@if python3 scripts/check_views.py pins --lef $(VIEW_FAILS)/$(TOP).lef --liberty $(HANDOFF)/$(TOP)_ss.lib \
	    > $(VIEW_FAILS)/pins.txt; then echo "the pin check passed an abstract without ahb_hresp"; exit 1; fi
	grep "^FAIL: pin ahb_hresp is in .* but not in .*$(TOP).lef" $(VIEW_FAILS)/pins.txt
	@if python3 scripts/check_views.py layout --lef $(VIEW_FAILS)/$(TOP).lef --gds $(HANDOFF)/$(TOP).gds \
	    --tech $(PLATFORM)/KLayout/asap7.lyt > $(VIEW_FAILS)/layout.txt; then \
	    echo "the layout check passed an abstract without ahb_hresp"; exit 1; fi
	grep -E "^FAIL: .* M[2-7] label ahb_hresp is no M[2-7] pin" $(VIEW_FAILS)/layout.txt
	sed '0,/related_pin : "hclk";/s//related_pin : "hclock";/' $(HANDOFF)/$(TOP)_ss.lib > $(VIEW_FAILS)/$(TOP)_ss.lib
	! cmp -s $(HANDOFF)/$(TOP)_ss.lib $(VIEW_FAILS)/$(TOP)_ss.lib
	-$(call view_session,model,ss,$(HANDOFF)/$(TOP)_func_$(VIEW_FAILS_GRADE)_ss.sdc,$(VIEW_FAILS)/model_lib.log,,$(VIEW_FAILS))
	@if ! grep -q -i "warning\|error" $(VIEW_FAILS)/model_lib.log; then \
	    echo "the view check passed a timing model with an arc from a missing pin"; exit 1; fi
	grep "^Warning .*$(TOP)_ss.lib line [0-9]*, port hclock not found" $(VIEW_FAILS)/model_lib.log
	awk '/^    pin\("scan_en"\)/ { pin = 1 } pin && /^    }$$/ { pin = 0 } \
	    pin && /^      timing\(\) \{$$/ { group = $$0; inside = 1; next } \
	    inside { group = group "\n" $$0; if (/^      }$$/) { inside = 0; \
	        if (group !~ /related_pin : "clk";/ || group !~ /timing_type : hold_rising;/) print group }; next } \
	    { print }' $(HANDOFF)/$(TOP)_ss.lib > $(VIEW_FAILS)/arcs_ss.lib
	test $$(grep -c 'timing()' $(VIEW_FAILS)/arcs_ss.lib) -eq $$(( $$(grep -c 'timing()' $(HANDOFF)/$(TOP)_ss.lib) - 1 ))
	@if python3 scripts/check_views.py arcs --liberty $(VIEW_FAILS)/arcs_ss.lib --pin scan_en --clocks clk \
	    > $(VIEW_FAILS)/arcs.txt; then echo "the arc check passed a model without scan_en's hold to clk"; exit 1; fi
	grep -x "FAIL: $(VIEW_FAILS)/arcs_ss.lib: no hold_rising arc from scan_en related to clk" $(VIEW_FAILS)/arcs.txt
	sed -e 's/\.Y(scan_out\[0\]));$$/.Y(scan_out_net_0));/' \
	    -e 's/^endmodule$$/ wire scan_out_net_0;\n assign scan_out[0] = scan_out_net_0;\nendmodule/' \
	    $(HANDOFF)/$(TOP).v > $(VIEW_FAILS)/$(TOP).v
	grep -q '\.Y(scan_out_net_0));$$' $(VIEW_FAILS)/$(TOP).v
	@if python3 scripts/check_views.py netlist --verilog $(VIEW_FAILS)/$(TOP).v > $(VIEW_FAILS)/netlist.txt; then \
	    echo "the netlist check passed a netlist with an assign statement"; exit 1; fi
	grep -x "FAIL: $(VIEW_FAILS)/$(TOP).v:[0-9]*: assign statement 'assign scan_out\[0\] = scan_out_net_0;'" \
	    $(VIEW_FAILS)/netlist.txt
	sed 's/{s_valid s_data\[\*\]}/{s_data[*]}/' $(HANDOFF)/$(TOP)_func_$(VIEW_FAILS_GRADE)_ss.sdc \
	    > $(VIEW_FAILS)/$(TOP)_func_$(VIEW_FAILS_GRADE)_ss.sdc
	! cmp -s $(HANDOFF)/$(TOP)_func_$(VIEW_FAILS_GRADE)_ss.sdc $(VIEW_FAILS)/$(TOP)_func_$(VIEW_FAILS_GRADE)_ss.sdc
	@if ($(call view_session,model,ss,$(VIEW_FAILS)/$(TOP)_func_$(VIEW_FAILS_GRADE)_ss.sdc,$(VIEW_FAILS)/model_sdc.log,,$(HANDOFF))); \
	then echo "the timer check passed an SDC without the delay of s_valid"; exit 1; fi
	grep -x "VIEW FAIL: timing setup of $(VIEW_FAILS)/$(TOP)_func_$(VIEW_FAILS_GRADE)_ss.sdc is not clean" $(VIEW_FAILS)/model_sdc.log
	grep -A3 "^Warning: There is 1 input port missing set_input_delay" $(VIEW_FAILS)/model_sdc.log | grep -x "  *s_valid"
	{ cat $(HANDOFF)/$(TOP)_shift_ss.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(VIEW_FAILS)/$(TOP)_shift_ss.sdc
	grep -qx 'set_case_analysis 1 \[get_ports scan_en\]' $(VIEW_FAILS)/$(TOP)_shift_ss.sdc
	@if ($(call view_session,netlist,ss,$(VIEW_FAILS)/$(TOP)_shift_ss.sdc,$(VIEW_FAILS)/netlist_shift.log,,$(HANDOFF))); \
	then echo "the timer check passed a shift SDC that holds scan_en at the port"; exit 1; fi
	grep -E "^[1-9][0-9]* of [0-9]+ register clock pins see no clock at their active edge:$$" $(VIEW_FAILS)/netlist_shift.log
	grep -x "VIEW FAIL: timing setup of $(VIEW_FAILS)/$(TOP)_shift_ss.sdc is not clean" $(VIEW_FAILS)/netlist_shift.log

# SHIFT FIGURES OF THE HAND-OFF
# Shift timing of the hand-off netlist at each corner, under the hand-off shift SDC (scan_en timed) and under a copy
# that holds it at the port, as release 1.0's SDCs did: clock pins without their edge, unconstrained endpoints, clock
# gate arcs that the constant disables, and the worst slacks (doc/integration.rst, Scan).
SHIFT_FIGURES := $(VIEW_CHECKS)/shift_figures

shift-figures: $(HANDOFF_FILES)
	@mkdir -p $(SHIFT_FIGURES)
	status=0; for corner in $(VIEW_CORNERS); do \
	    { cat $(HANDOFF)/$(TOP)_shift_$$corner.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	        > $(SHIFT_FIGURES)/port_$$corner.sdc; \
	    grep -qx 'set_case_analysis 1 \[get_ports scan_en\]' $(SHIFT_FIGURES)/port_$$corner.sdc || status=1; \
	    for hold in free port; do \
	        sdc=$$([ $$hold = free ] && echo $(HANDOFF)/$(TOP)_shift_$$corner.sdc || echo $(SHIFT_FIGURES)/port_$$corner.sdc); \
	        VIEW_CORNER=$$corner VIEW_SDC=$$sdc VIEW_HOLD=$$hold HANDOFF=$(HANDOFF) $(STA) -no_init -no_splash -exit \
	            $(FLOW_DIR)/shift_figures.tcl > $(SHIFT_FIGURES)/$${corner}_$$hold.log 2>&1 || status=1; \
	        grep "^SHIFT FIGURES" $(SHIFT_FIGURES)/$${corner}_$$hold.log || status=1; \
	    done; \
	done; exit $$status

.PHONY: handoff handoff-part views check-views check-views-fails shift-figures

# PINS OF RELEASE 1.3
# The extract of release 1.3's routed DEF (die, rows, pins and SRAMs) that the sign-off's [frozen] table starts
# from, written again from that DEF by make pins-extract RELEASE_1_3_DEF=... The abstract built here must hold the
# same pins, layers, shapes and die.
PINS_EXTRACT := signoff/release_1_3_pins.def

pins-extract:
	@test -n "$(RELEASE_1_3_DEF)" || { echo "give RELEASE_1_3_DEF, the routed DEF of release 1.3 (md5 d6179b92)"; exit 1; }
	python3 scripts/pins_extract.py extract --def $(RELEASE_1_3_DEF) --out $(PINS_EXTRACT) --macros 'fakeram*'

pins-compare: $(HANDOFF)/$(TOP).lef
	python3 scripts/pins_extract.py compare --def $(PINS_EXTRACT) --lef $<

.PHONY: pins-extract pins-compare

# LAYOUT PICTURES
$(BUILD)/reports/final.png: $(BUILD)/final.def $(FLOW_DIR)/route_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_NETS=signal QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit $(FLOW_DIR)/route_picture.tcl > $(BUILD)/logs/final_picture.log 2>&1

$(BUILD)/reports/10_cts.png: $(BUILD)/10_cts.odb $(FLOW_DIR)/route_picture.tcl
	PICTURE_DEF=$(BUILD)/10_cts.def PICTURE=$@ PICTURE_NETS=clock QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit $(FLOW_DIR)/route_picture.tcl > $(BUILD)/logs/10_cts_picture.log 2>&1

$(BUILD)/reports/11_route_clock.png: $(BUILD)/final.def $(FLOW_DIR)/route_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ PICTURE_NETS=clock QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit $(FLOW_DIR)/route_picture.tcl > $(BUILD)/logs/11_route_picture.log 2>&1

route-pictures: $(BUILD)/reports/10_cts.png $(BUILD)/reports/11_route_clock.png $(BUILD)/reports/final.png

# The README's picture of the routed layout, kept in runs/ at a coarser scale
README_PICTURE ?= runs/routed.png

readme-picture: $(BUILD)/final.def $(FLOW_DIR)/route_picture.tcl
	PICTURE_DEF=$< PICTURE=$(README_PICTURE) PICTURE_NETS=signal PICTURE_RESOLUTION=0.32 QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit $(FLOW_DIR)/route_picture.tcl > $(BUILD)/logs/readme_picture.log 2>&1

.PHONY: cts route gds route-pictures readme-picture

# FUNCTIONAL ECO
# A later change to the released design is made on release 3.0's routed database, which the stages above rebuild.
# The patches in eco/ are applied to a copy of the sources, the copy is synthesized, and the stages below put the
# difference into the routed database, each with its checkpoint (doc/plan.rst, Functional ECOs).
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests design.json
ECO_SOURCE_FILES := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)
# md5 of release 3.0's routed DEF, which must come out of the stages above unchanged before it is patched
ECO_BASE_DEF_MD5 := af7afd82a9945fc2b50582a123b25bd2
# The patched generator writes the copy's cases.
ECO_CASES = cd $(ECO_SRC) && python3 -B model/gen_cases.py
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')

define eco_stamp
$(ECO)/$(1).md5: FORCE | $(4)
	@if [ -L build ] && [ ! -e build ]; then mkdir -p "$$$$(readlink build)"; fi
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@{ for file in $(2); do if [ -f $$$$file ]; then md5sum < $$$$file; else echo "missing $$$$file"; fi; done; \
	   echo '$(3)'; } | md5sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# SOURCES
$(eval $(call eco_stamp,source,$(ECO_SOURCE_FILES) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_PATCHES)))

$(ECO)/design.json: $(ECO)/source.md5
	@test -n "$(ECO_PATCHES)" || { echo "no patches in eco/: there is no change to make"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	$(ECO_CASES)
	python3 scripts/eco_design.py $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

eco-source: $(ECO)/design.json

# SYNTHESIS OF THE PATCHED COPY
# A change whose new paths cross the die may need a tighter bound of its own here (release 1.3 bounded its counter's
# strobe paths at 450 ps). The operators are built as the release's synthesis built them: otherwise the change of
# one module drew conv1's multipliers anew, and the sign-off's equivalence check left 53 of their product registers
# undecided (ECO 2).
SDC_ECO_SYNTH ?= $(SDC_FUNC)
SYNTH_CHOICES := $(BUILD)/reports/synth_choices.txt
$(eval $(call eco_stamp,synth,$$(ECO_RTL_FILES) $(sort $(SDC_FUNC) $(SDC_ECO_SYNTH)) $(SYNTH_CHOICES) $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk,$(SETTINGS),$(ECO)/design.json $(BUILD)/synth.v))

$(SYNTH_CHOICES): $(BUILD)/synth.v
	@test -f $@ || { echo "$@ is missing: run synthesis again"; exit 1; }

$(ECO)/synth.v: $(ECO)/synth.md5
	rm -rf $(ECO)/synth_stages && mkdir -p $(ECO)/synth_stages
	SECONDS=0; RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=$(SDC_ECO_SYNTH) STAGES_DIR=$(ECO)/synth_stages SYNTH_LIKE=$(SYNTH_CHOICES) \
	REPORT_DIR=$(ECO)/reports NETLIST=$@.tmp $(RUN_SYNTHESIS) 2>&1 | tee $(ECO)/logs/synth.log; \
	status=$$?; echo "synth took $$SECONDS s" | tee -a $(ECO)/logs/synth.log; exit $$status
	mv $@.tmp $@

# START
$(ECO)/base.txt: $(BUILD)/final.def
	@mkdir -p $(@D)
	md5sum $< | tee $@.tmp
	@if [ "$$(cut -d' ' -f1 $@.tmp)" != "$(ECO_BASE_DEF_MD5)" ]; then \
	    echo "$< is not release 3.0's routed DEF (ECO_BASE_DEF_MD5 is $(ECO_BASE_DEF_MD5)): set it to the release"; \
	    echo "layout's md5, or the sources or tools have changed since the release"; exit 1; fi
	mv $@.tmp $@

# FUNCTIONAL PATCH
# The patched netlist's registers, clock gates and outputs whose functions differ from the routed netlist's are
# rebuilt from its gates, reusing every routed net that computes the same function (doc/plan.rst, Functional ECOs).
ECO_PATCH_LIBS := $(LIB_FILES) $(MACRO_LIB_FILES)
$(eval $(call eco_stamp,patch,$(ECO)/base.txt $(BUILD)/final.v $(BUILD)/reports/9_clone_registers.txt $(ECO)/synth.v \
    scripts/eco_patch.py,$(ECO_PATCH_LIBS),$(ECO)/synth.v $(ECO)/base.txt))

$(ECO)/patch.txt: $(ECO)/patch.md5
	SECONDS=0; python3 scripts/eco_patch.py --old $(BUILD)/final.v --clones $(BUILD)/reports/9_clone_registers.txt \
	    --new $(ECO)/synth.v --liberty $(ECO_PATCH_LIBS) --patch $@.tmp --report $(ECO)/reports/patch.txt \
	    2>&1 | tee $(ECO)/logs/patch.log; status=$$?; echo "patch took $$SECONDS s" | tee -a $(ECO)/logs/patch.log; \
	exit $$status
	mv $@.tmp $@

# SPARE MAP
# The patch's gates are mapped onto the masters of the spare clusters nearest to the nets they join, one more
# cluster at a time until the mapped gates fit, and each gate and new register takes the nearest free spare. A new
# register's clock comes from the nearest leaf of the free clk tree. No cell is added, removed, resized or moved.
$(ECO)/spares_start.txt: $(ECO)/base.txt scripts/check_spares.py
	@mkdir -p $(ECO)/reports
	python3 scripts/check_spares.py --def $(BUILD)/final.def --lef $(SC_LEFS) --list $@.tmp > $(ECO)/reports/spares_start.txt
	mv $@.tmp $@

$(eval $(call eco_stamp,map,$(ECO)/patch.txt $(ECO)/spares_start.txt scripts/eco_spares.py scripts/check_spares.py \
    scripts/eco_patch.py $(TOOLS_DIR)/tools.mk,$(LIB_FILES),$(ECO)/patch.txt $(ECO)/spares_start.txt))

$(ECO)/spare_patch.txt: $(ECO)/map.md5
	rm -rf $(ECO)/map && mkdir -p $(ECO)/map
	python3 scripts/eco_spares.py --patch $(ECO)/patch.txt --liberty $(LIB_FILES) --def $(BUILD)/final.def \
	    --lef $(SC_LEFS) $(MACRO_LEFS) --spares $(ECO)/spares_start.txt --map-command '$(CELL_MAP_COMMAND)' \
	    --work $(ECO)/map --out $@.tmp --used $(ECO)/spares_used.txt --report $(ECO)/reports/spare_map.txt \
	    2>&1 | tee $(ECO)/logs/map.log
	mv $@.tmp $@

$(ECO)/spares_used.txt: $(ECO)/spare_patch.txt

# LAYOUT STAGES
# Connections on the routed database, the touched nets routed in a session that holds every other wire, and the
# final database with its parasitics and timing at both corners.
ECO_COMMON := $(TREE_COMMON) $(FLOW_DIR)/eco_common.tcl
$(eval $(call eco_stamp,1_connect,$(BUILD)/final.odb $(ECO)/spare_patch.txt $(FLOW_DIR)/eco_connect.tcl $(COMMON),$(ROUTE_SETTINGS),$(ECO)/spare_patch.txt))
$(eval $(call eco_stamp,2_route,$(ECO)/1_connect.odb $(FLOW_DIR)/eco_route.tcl scripts/eco_wires.py $(COMMON),$(ROUTE_SETTINGS),$(ECO)/1_connect.odb))
$(eval $(call eco_stamp,3_final,$(ECO)/2_route.def $(FLOW_DIR)/eco_final.tcl $(ECO_COMMON),$(ROUTE_SETTINGS),$(ECO)/2_route.def))

ECO_ENV = BUILD_DIR=$(ECO) ECO_START=$(BUILD)/final.odb ECO_SPARE_PATCH=$(ECO)/spare_patch.txt \
    ECO_SPARES_USED=$(ECO)/spares_used.txt SDC_FILE=$(SDC_FUNC)

$(ECO)/1_connect.odb: $(ECO)/1_connect.md5
	SECONDS=0; $(ECO_ENV) $(RUN_LAYOUT) $(FLOW_DIR)/eco_connect.tcl 2>&1 | tee $(ECO)/logs/1_connect.log; \
	status=$$?; echo "1_connect took $$SECONDS s" | tee -a $(ECO)/logs/1_connect.log; exit $$status

$(ECO)/2_route.def: $(ECO)/2_route.md5
	SECONDS=0; $(ECO_ENV) $(RUN_LAYOUT) $(FLOW_DIR)/eco_route.tcl 2>&1 | tee $(ECO)/logs/2_route.log; \
	status=$$?; echo "2_route took $$SECONDS s" | tee -a $(ECO)/logs/2_route.log; exit $$status
	python3 scripts/eco_wires.py splice --base $(ECO)/1_connect.def --routed $(ECO)/2_route_scratch.def \
	    --nets $(ECO)/touched_nets.txt --out $@.tmp | tee -a $(ECO)/logs/2_route.log
	mv $@.tmp $@

$(ECO)/3_final.md5: $(ECO)/spares_used.txt
$(ECO)/final.def: $(ECO)/3_final.md5
	SECONDS=0; $(ECO_ENV) $(RUN_LAYOUT) $(FLOW_DIR)/eco_final.tcl 2>&1 | tee $(ECO)/logs/3_final.log; \
	status=$$?; echo "3_final took $$SECONDS s" | tee -a $(ECO)/logs/3_final.log; exit $$status
	python3 scripts/eco_wires.py compare --start $(BUILD)/final.def --final $@ --report $(ECO)/reports/wires.txt \
	    --allowed $(ECO)/touched_nets.txt | tee $(ECO)/logs/wires.log

$(ECO)/final.odb $(ECO)/final.v $(ECO)/final.spef: $(ECO)/final.def
	@test -f $@ || { echo "$@ is missing: run the final stage again"; exit 1; }

$(eval $(call eco_stamp,gds,$(ECO)/final.def scripts/def_to_gds.py,$(GDS_FILES) $(GDS_ALLOW_EMPTY) $(SC_LEFS) $(MACRO_LEFS),$(ECO)/final.def))

$(ECO)/final.gds: $(ECO)/gds.md5
	SECONDS=0; $(PYTHON_EXE) scripts/def_to_gds.py --def $(ECO)/final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	    --tech-lef $(TECH_LEF) --lef $(SC_LEFS) $(MACRO_LEFS) --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    --out $(ECO)/final.tmp.gds 2>&1 | tee $(ECO)/logs/gds.log; \
	status=$$?; echo "gds took $$SECONDS s" | tee -a $(ECO)/logs/gds.log; exit $$status
	mv $(ECO)/final.tmp.gds $@

# ECO CHECKS
# The routed ECO netlist, with its clones folded, is proved equal to the patched RTL.
# The spare register takes its RTL register's name in the checker's copy, which pairs the two by name: without it
# the search had not ended after 13 minutes, with it the proof took about 2.
eco-equivalence: $(ECO)/final.v $(ECO)/synth.v $(ECO)/spares_used.txt
	$(MAKE) --no-print-directory equivalence-clone CLONED_NETLIST=$(ECO)/final.v EQ_CLONE_DIR=$(ECO)/equivalence \
	    EQ_STAGES=$(ECO)/synth_stages EQ_RTL_FILES="$(ECO_RTL_FILES)" EQ_SPARES_USED=$(ECO)/spares_used.txt

# The same proof must reject the ECO netlist with each join's first input moved onto its second input's net, which
# drops the routed path that the join keeps. A join is the gate that merges a new term into a routed net, so an ECO
# without one has no such case and the target fails. ECO 2 needed it because a break of its new term alone shows
# only after 2^32 events.
ECO_EQ_FAILS := $(ECO)/equivalence_fails

eco-equivalence-fails: $(ECO)/final.v $(ECO)/synth.v $(ECO)/spares_used.txt
	rm -rf $(ECO_EQ_FAILS) && mkdir -p $(ECO_EQ_FAILS)
	python3 scripts/eco_names.py --used $(ECO)/spares_used.txt --break-join $(ECO)/final.v $(ECO_EQ_FAILS)/broken.v \
	    | grep "takes .* on A in place of"
	@if $(MAKE) --no-print-directory equivalence-clone CLONED_NETLIST=$(ECO_EQ_FAILS)/broken.v \
	    EQ_CLONE_DIR=$(ECO_EQ_FAILS)/join EQ_STAGES=$(ECO)/synth_stages EQ_RTL_FILES="$(ECO_RTL_FILES)" \
	    EQ_SPARES_USED=$(ECO)/spares_used.txt > $(ECO_EQ_FAILS)/join.log 2>&1; then \
	    echo "the proof passed the ECO netlist without the routed path of the join"; exit 1; fi
	$(call EQUIV_REJECTED,$(ECO_EQ_FAILS)/join)

# The changed area: the used spares highlighted, the touched nets drawn, the new ones in a colour of their own
$(ECO)/reports/eco.png: $(ECO)/final.def $(ECO)/spares_used.txt $(FLOW_DIR)/eco_picture.tcl
	awk '!/^#/ {print $$1}' $(ECO)/spares_used.txt > $(ECO)/reports/used_cells.txt
	PICTURE_DEF=$(ECO)/final.def PICTURE_TOUCHED=$(ECO)/touched_nets.txt PICTURE_CELLS=$(ECO)/reports/used_cells.txt \
	PICTURE_NEW_NETS='eco2_*' PICTURE_MARGIN=6 PICTURE_RESOLUTION=0.06 PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit $(FLOW_DIR)/eco_picture.tcl > $(ECO)/logs/eco_picture.log 2>&1

# The sources come first, so that with no patch in eco/ the target stops before it builds anything.
eco: $(ECO)/design.json $(ECO)/final.gds $(ECO)/reports/eco.png
	@cat $(ECO)/base.txt
	@grep -h "^patch:\|^eco map\|^eco spares\|^connect:\|^held:\|^eco route\|^splice\|^wires\|^change path" \
	    $(ECO)/logs/*.log || true

.PHONY: eco eco-source eco-equivalence eco-equivalence-fails

# SIGN-OFF
# Each part signs off on a target of its own, and make signoff runs both, so that one part's miss does not hide the
# other's verdict. Release 3.0's one routed layout signs off twice: signoff/gigha_pur_1100mhz.toml on the 1.1 GHz
# limits and signoff/gigha_pur.toml on the 1.0 GHz limits. The strip signs off in signoff/gigha_pur_strip.toml. The
# project's own checks of a part's netlist, layout and hand-off views follow its first run, whose SS extraction
# gives the clock arrivals of the target check. Every step runs even when an earlier one fails, and the target fails
# if any did. The hand-off views are built first, because each configuration compares the committed ones with them.
SIGNOFF_CONFIGS ?= $(TOP)_1100mhz $(TOP)
SIGNOFF_CHECKS ?= scan-sim four-state targets check-spares equivalence-clone equivalence-clone-fails pins-compare \
    count-wrap-gatesim count-wrap-gatesim-fails check-views check-views-fails scan-enable-depth

signoff-part: gds handoff-part
	status=0; checked=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	    if [ $$checked = 0 ]; then \
	        checked=1; \
	        $(MAKE) -k $(SIGNOFF_CHECKS) CLOCK_SPEF=build/signoff/$$config/parasitics/SS.spef || status=1; \
	    fi; \
	done; \
	exit $$status

signoff-block:
	$(MAKE) signoff-part

signoff-strip:
	$(MAKE) PART=strip signoff-part

signoff:
	status=0; \
	$(MAKE) signoff-block || status=1; \
	$(MAKE) signoff-strip || status=1; \
	exit $$status

.PHONY: signoff signoff-part signoff-block signoff-strip

# SPARE CELLS
# Every spare placed and fixed, its inputs tied, its outputs open, on no chain and no clock net, on the newest layout.
# The check's failure cases are in tests/test_check_spares.py.
# With SPARES_USED, the spares that a metal-only ECO took are checked against its list of their connections.
SPARES_USED ?=

check-spares:
	@mkdir -p $(VERIF_DIR)
	python3 scripts/check_spares.py --def $(DEF_FINAL) --lef $(SC_LEFS) \
	    $(if $(SPARES_USED),--used $(SPARES_USED)) --list $(VERIF_DIR)/spares.txt

# The spares' leakage at TT, in their tied state, against the block's
spares-power: $(BUILD)/final.v
	SPARES_NETLIST=$< SDC_FILE=$(SDC_FUNC) $(STA) -no_init -no_splash -exit $(FLOW_DIR)/spares_power.tcl \
	    | tee $(BUILD)/reports/spares_power.txt | grep "^SPARES LEAKAGE"

# The spares over the routed layout, clusters framed
$(BUILD)/reports/spares.png: $(BUILD)/final.def scripts/spares_picture.py
	$(PYTHON_EXE) scripts/spares_picture.py --def $< --lef $(SC_LEFS) $(MACRO_LEFS) --out $@

.PHONY: check-spares spares-power

# CHECKS
check-floorplan: $(BUILD)/8_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/8_place.def --flow $(FLOW_DIR) \
	    --utilization $(CORE_UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE) --part $(FLOORPLAN_PART)

# The check must reject a layout that breaks the floorplan rules.
# Each line of the case's .expected file must be among the failures.
FLOORPLAN_FAILS_CASE ?= tests/cases/bad_floorplan

check-floorplan-fails:
	@mkdir -p $(BUILD)/reports
	@if python3 scripts/check_floorplan.py --def $(FLOORPLAN_FAILS_CASE).def --flow $(FLOW_DIR) \
	    --utilization $(CORE_UTILIZATION) --tolerance $(UTILIZATION_TOLERANCE) --part $(FLOORPLAN_PART) \
	    > $(BUILD)/reports/bad_floorplan.txt; then \
	    echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@while read -r line; do \
	    grep -qxF "$$line" $(BUILD)/reports/bad_floorplan.txt || { echo "missing: $$line"; exit 1; }; \
	    echo "$$line"; \
	done < $(FLOORPLAN_FAILS_CASE).expected
	grep "^floorplan check failed" $(BUILD)/reports/bad_floorplan.txt

early: $(BUILD)/8_place.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/8_place.def

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the build folder's
# real path with its inputs one level below.
EQ_DIR := $(BUILD)/equivalence
EQ_REAL_DIR = $(realpath $(BUILD))/equivalence

equivalence: $(BUILD)/8_place.odb
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(RUN_REFERENCE)
	python3 scripts/drop_port.py scan_out $(BUILD)/8_place.v $(EQ_DIR)/net/net.v
	cp -r $(BUILD)/synth_stages $(EQ_DIR)/stages
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(THREADS)|g' \
	    -e "s|@LIBS@|$$(printf "'%s', " $(LIB_FILES) $(MACRO_LIB_FILES) | sed 's/, $$//')|" \
	    $(EQUIV_JOB_TEMPLATE) > $(EQ_DIR)/job.yaml
	SECONDS=0; $(RUN_EQUIVALENCE) 2>&1 | tee run.log; status=$$?; echo "equivalence took $$SECONDS s"; exit $$status

# The cloned netlist. Each copy that the stage's register report names must take its original's clock, data and
# scan enable (through buffers); it is then folded onto its original, and the folded netlist, which has the
# registers of the RTL again, is proved equal to the RTL by the job above. With copies that power up like their
# originals, or from the first clock edge on, the cloned netlist is then equal to the RTL too (runs/clone.rst).
# Only a verdict line of a complete proof passes. It reads the netlist files alone, so no stage is redone.
CLONED_NETLIST ?= $(BUILD)/9_clone.v
EQ_STAGES ?= $(BUILD)/synth_stages
# The reference's RTL. A sub-make must change this and not RTL_FILES, which the synthesis stamp reads.
EQ_RTL_FILES ?= $(RTL_FILES)
CLONE_REGISTERS ?= $(BUILD)/reports/9_clone_registers.txt
EQ_SPARES_USED ?=
EQ_CLONE_DIR ?= $(BUILD)/equivalence_clone

equivalence-clone: EQ_DIR = $(EQ_CLONE_DIR)
equivalence-clone: EQ_REAL_DIR = $(realpath $(dir $(EQ_CLONE_DIR)))/$(notdir $(EQ_CLONE_DIR))
equivalence-clone: $(CLONED_NETLIST) $(CLONE_REGISTERS) $(EQ_STAGES)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	python3 scripts/fold_copies.py fold $(CLONE_REGISTERS) $(CLONED_NETLIST) $(EQ_DIR)/net/folded.v
	$(if $(EQ_SPARES_USED),python3 scripts/eco_names.py --used $(EQ_SPARES_USED) $(EQ_DIR)/net/folded.v \
	    $(EQ_DIR)/net/named.v && mv $(EQ_DIR)/net/named.v $(EQ_DIR)/net/folded.v)
	python3 scripts/drop_port.py scan_out $(EQ_DIR)/net/folded.v $(EQ_DIR)/net/net.v
	$(RUN_REFERENCE)
	cp -r $(EQ_STAGES) $(EQ_DIR)/stages
	$(WRITE_EQUIV_JOB) > $(EQ_DIR)/job.yaml
	SECONDS=0; $(RUN_EQUIVALENCE) 2>&1 | tee run.log; status=$$?; \
	echo "equivalence-clone took $$SECONDS s"; exit $$status
	$(call EQUIV_PASSED,$(EQ_REAL_DIR))

# The same check must reject a copy whose data input is tied to another register's data net (the folding step
# refuses it) and a copy whose first load is moved to another register's output. On the gated netlist the
# equivalence checker ends that one without an answer rather than with a difference, which fails the check too.
EQ_CLONE_FAILS := $(BUILD)/equivalence_clone_fails

equivalence-clone-fails: $(CLONED_NETLIST) $(CLONE_REGISTERS)
	rm -rf $(EQ_CLONE_FAILS) && mkdir -p $(EQ_CLONE_FAILS)
	python3 scripts/fold_copies.py break-data $(CLONE_REGISTERS) $(CLONED_NETLIST) $(EQ_CLONE_FAILS)/data.v
	python3 scripts/fold_copies.py break-load $(CLONE_REGISTERS) $(CLONED_NETLIST) $(EQ_CLONE_FAILS)/load.v
	@for broken in data load; do \
	    if $(MAKE) --no-print-directory equivalence-clone CLONED_NETLIST=$(EQ_CLONE_FAILS)/$$broken.v \
	        EQ_CLONE_DIR=$(EQ_CLONE_FAILS)/$$broken > $(EQ_CLONE_FAILS)/$$broken.log 2>&1; then \
	        echo "the check passed the cloned netlist with a broken copy ($$broken)"; exit 1; fi; \
	done
	grep -H "^fold_copies: copy .* takes D from" $(EQ_CLONE_FAILS)/data.log
	$(call EQUIV_REJECTED,$(EQ_CLONE_FAILS)/load)

# MODEL AND BENCH
test:
	python3 -m pytest -q tests

# The sign-off passes the first clock's period of its design file to every bench run: 1.0 ns from design.json here,
# and 0.908 ns from design_1100mhz.json at the 1.1 GHz grade.
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

bench-1100mhz:
	signoff run signoff/$(TOP)_1100mhz.toml --only design,bench --out build/signoff/bench_1100mhz

# The checks that run on every landing, in their order
# The strip's flow through placement and its checks run beside release 3.0's, each on its own build folder.
CI_STRIP := place equivalence early check-floorplan check-floorplan-fails

ci:
	@mkdir -p build 2>/dev/null || mkdir -p "$$(readlink build)"
	$(MAKE) PART=strip $(CI_STRIP) > build/ci_strip.log 2>&1 & strip=$$!; \
	$(MAKE) ci-block; status=$$?; \
	if wait $$strip; then echo "strip: $(CI_STRIP) passed"; else status=1; tail -n 40 build/ci_strip.log; fi; \
	exit $$status

ci-block: test bench bench-1100mhz event-count-fails counter-proof counter-proof-fails count-wrap-bench-fails gating-sim gating-sim-fails swap-shift-sim swap-shift-sim-fails lane-one-sim lane-one-sim-fails swap-boundary-sim swap-boundary-sim-fails sims-908 environment-sim environment-sim-fails place equivalence clone equivalence-clone early check-floorplan check-floorplan-fails check-spares scan-sim scan-sim-fails four-state four-state-fails targets-fails scan-enable-depth-fails

clean:
	rm -rf $(BUILD)

.PHONY: synth floorplan global-place place clone check-floorplan check-floorplan-fails early equivalence \
    equivalence-clone equivalence-clone-fails test bench bench-1100mhz ci ci-block clean FORCE

# A layout session on a script of one's own, with the flow's settings (make tcl SCRIPT=file.tcl)
tcl:
	NETLIST=$(BUILD)/synth.v SDC_FILE=$(SDC_FUNC) $(RUN_LAYOUT) $(SCRIPT)

.PHONY: tcl

# PICTURES
# The open tool draws the layout from the DEF, without a display.
OPENROAD ?= openroad

pictures: $(BUILD)/8_place.odb
	PICTURE_DEF=$(BUILD)/8_place.def PICTURE=$(BUILD)/reports/8_place.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_splash -exit $(FLOW_DIR)/picture.tcl > $(BUILD)/logs/picture.log 2>&1

.PHONY: pictures

# NETLIST SIMULATION AND TARGETS
# The newest netlist and layout that the flow has written, unless given on the command line
newest = $(firstword $(shell ls -t $(1) 2>/dev/null))
NETLIST_FINAL ?= $(call newest,$(BUILD)/final.v $(BUILD)/[0-9]*_*.v)
DEF_FINAL ?= $(call newest,$(BUILD)/final.def $(BUILD)/[0-9]*_*.def)
CLOCK_REPORT ?= $(call newest,$(BUILD)/reports/*_clock.txt)
# The cloning stage lengthens the chains that take clones, so its chain report supersedes the stitching log. It is
# looked up when a check runs, since CI runs the cloning stage in the same make call.
STITCH_LOG = $(firstword $(wildcard $(BUILD)/reports/10_cts_chains.txt $(BUILD)/reports/9_clone_chains.txt) \
    $(BUILD)/logs/7_scan_stitch.log)
VERIF_DIR ?= build/verif
CELL_MODELS := $(wildcard tb/models/*.v)

# Cell models for a netlist and the start of its file list ($(1) folder, $(2) netlist)
define netlist_files
	@test -f "$(2)" || { echo "no netlist '$(2)': run the flow first"; exit 1; }
	@mkdir -p $(1)
	python3 tests/four_state/kit_cells.py --netlist $(2) --models $(CELL_MODELS) -o $(1)/kit_cells.v
	printf '%s\n' $(abspath $(1)/kit_cells.v $(CELL_MODELS) $(2)) > $(1)/files.f
endef

scan-sim:
	$(call netlist_files,$(VERIF_DIR)/scan,$(NETLIST_FINAL))
	python3 tests/scan/scan_chains.py $(NETLIST_FINAL) $(if $(wildcard $(STITCH_LOG)),--stitch-log $(STITCH_LOG)) \
	    --include $(VERIF_DIR)/scan/scan_chains.vh | tee $(VERIF_DIR)/scan/chains.txt
	printf '%s\n' +incdir+$(abspath $(VERIF_DIR)/scan) $(abspath tests/scan/scan_shift_tb.sv) >> $(VERIF_DIR)/scan/files.f
	SECONDS=0; $(RUN_NETLIST_SIM) -f $(VERIF_DIR)/scan/files.f --top scan_shift_tb 2>&1 | \
	tee $(VERIF_DIR)/scan/shift.log; status=$$?; echo "scan shift took $$SECONDS s"; exit $$status
	grep -qx "SCAN PASS" $(VERIF_DIR)/scan/shift.log

# The shift test must catch a chain that skips one flop, with the chain table of the intact netlist.
scan-sim-fails:
	@test -f "$(NETLIST_FINAL)" || { echo "no netlist '$(NETLIST_FINAL)': run the flow first"; exit 1; }
	@mkdir -p $(VERIF_DIR)/scan_fails
	python3 tests/scan/scan_chains.py $(NETLIST_FINAL) --include $(VERIF_DIR)/scan_fails/scan_chains.vh > /dev/null
	python3 tests/scan/scan_chains.py $(NETLIST_FINAL) --bypass 3:400 --output $(VERIF_DIR)/scan_fails/bypassed.v
	$(call netlist_files,$(VERIF_DIR)/scan_fails,$(VERIF_DIR)/scan_fails/bypassed.v)
	printf '%s\n' +incdir+$(abspath $(VERIF_DIR)/scan_fails) $(abspath tests/scan/scan_shift_tb.sv) \
	    >> $(VERIF_DIR)/scan_fails/files.f
	@if $(RUN_NETLIST_SIM) -f $(VERIF_DIR)/scan_fails/files.f --top scan_shift_tb \
	    > $(VERIF_DIR)/scan_fails/shift.log 2>&1; \
	then echo "the scan shift passed a netlist whose chain 3 skips a flop"; exit 1; fi
	grep -E "^chain 3: [0-9]+ flops, [0-9]+ bits checked, [1-9][0-9]* wrong" $(VERIF_DIR)/scan_fails/shift.log
	grep -x "15 of 16 chains shift correctly" $(VERIF_DIR)/scan_fails/shift.log
	@if python3 tests/scan/scan_chains.py $(VERIF_DIR)/scan_fails/bypassed.v > $(VERIF_DIR)/scan_fails/chains.txt; \
	then echo "the chain trace passed a netlist whose chain 3 skips a flop"; exit 1; fi
	grep "^FAIL: chain 3" $(VERIF_DIR)/scan_fails/chains.txt

# CLOCK GATING
# Every bench run of design.json on the RTL, with checks bound into each clock gate, SRAM wrapper, gated register of
# SRAM read data and conv1 row, and scan shift in a run of its own. The gate and chip-enable duties of the workload
# run go to duty.txt. Each bench run is repeated with +gating_poison, which shows X on an SRAM's read data after a
# cycle without an access, as the ungated macro did, where the stopped clock would leave the last word. Every bench
# case, with swap_shift and lane_one, also runs from each start state of GATING_STARTS, so that an output that
# depends on a register which reset leaves alone fails. These runs leave out the bound checks, which would judge the
# edges before reset. The report also bounds the workload's chip-enable and gate duties, which a lost power enable
# raises without changing a port.
GATING_DIR ?= $(VERIF_DIR)/gating
GATING_FAILS ?= $(VERIF_DIR)/gating_fails
GATING_CHECKS := tests/gating/gating_checks.sv
GATING_FILES = $(RTL_FILES) $(CELL_MODELS) $(GATING_CHECKS)
# Runs are named as the sign-off names them, with the words of their plusargs joined by commas.
GATING_RUNS = $(shell python3 -c 'import json; print(" ".join(",".join(word.lstrip("+") for word in run.split()) \
    for run in json.load(open("design.json"))["bench"]["plusargs"]))')
comma := ,
GATING_POISONED = $(addsuffix $(comma)gating_poison,$(GATING_RUNS))
GATING_WORKLOAD = $(firstword $(foreach run,$(GATING_RUNS),$(if $(findstring workload,$(run)),$(run))))
GATING_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
# The files of a run with one RTL file replaced by a copy ($(1) copy, $(2) RTL file)
gating_files = $(patsubst $(2),$(1),$(RTL_FILES)) $(CELL_MODELS) $(GATING_CHECKS)
# Start states: three random ones, with fixed seeds so that the runs repeat, and all ones
GATING_STARTS ?= random1 random2 random3 ones
GATING_START_RUNS = $(GATING_RUNS) test=swap_shift test=lane_one
GATING_START_PROBE := tests/gating/start_probe.sv

gating-sim:
	@test -n "$(call RTL_SIM_START,ones)" || { echo "RTL_SIM_START is not defined in $(TOOLS_DIR)/tools.mk"; exit 1; }
	rm -rf $(GATING_DIR) && mkdir -p $(GATING_DIR)
	SECONDS=0; for run in $(GATING_RUNS) $(GATING_POISONED); do \
	    $(RUN_RTL_SIM) $(GATING_FILES) tb/gigha_pur_tb.sv --top gigha_pur_tb \
	        +$${run//,/ +} +period_ns=$(GATING_PERIOD) > $(GATING_DIR)/$$run.log 2>&1; \
	    echo "simulator exit $$?" >> $(GATING_DIR)/$$run.log; \
	done; \
	$(RUN_RTL_SIM) $(GATING_FILES) tests/gating/gating_scan_tb.sv --top gating_scan_tb > $(GATING_DIR)/scan.log 2>&1; \
	echo "simulator exit $$?" >> $(GATING_DIR)/scan.log; echo "gating runs took $$SECONDS s"
	SECONDS=0; $(foreach start,$(GATING_STARTS),for run in $(GATING_START_RUNS); do \
	    $(RUN_RTL_SIM) $(call RTL_SIM_START,$(start)) $(RTL_FILES) $(CELL_MODELS) $(GATING_START_PROBE) \
	        tb/gigha_pur_tb.sv --top gigha_pur_tb +$${run//,/ +} +period_ns=$(GATING_PERIOD) \
	        > $(GATING_DIR)/$$run.$(start).log 2>&1; \
	    echo "simulator exit $$?" >> $(GATING_DIR)/$$run.$(start).log; \
	done;) echo "runs from start states took $$SECONDS s"
	python3 tests/gating/gating_report.py $(foreach run,$(GATING_RUNS),$(GATING_DIR)/$(run).log) \
	    --poisoned $(foreach run,$(GATING_POISONED),$(GATING_DIR)/$(run).log) \
	    $(foreach start,$(GATING_STARTS),--start $(start) $(foreach run,$(GATING_START_RUNS),$(GATING_DIR)/$(run).$(start).log)) \
	    --scan $(GATING_DIR)/scan.log --workload $(GATING_DIR)/$(GATING_WORKLOAD).log --table $(GATING_DIR)/duty.txt

# The checks must catch weight banks whose gates take the chip enable a cycle late, a template store whose gate
# never closes, history banks whose macro clock comes after the flops have taken the edge, and MAC lanes whose
# product gates ignore the test enable. The poisoned read must catch conv1's shift taken from the new weight bank a cycle
# after the side read. The plain run of that copy passes, because the stopped bank still holds the word. The read
# register checks must catch weight_near clocked after reset without a bank read, which leaves the outputs alone and
# so passes the bench without the checks, and weight_mid clocked a cycle late. The runs from a random start must
# catch event data registers whose gate reset no longer opens, which pass every run from X. The row check must
# catch conv1 row 13 written a cycle after its strobe (the sign-off's surviving c1_valid mutant), which the bench
# alone passes. The duty bounds must catch a fitter whose fit_live is held high, which passes every run.
gating-sim-fails:
	rm -rf $(GATING_FAILS)
	mkdir -p $(addprefix $(GATING_FAILS)/,late_enable open late_clock no_test_enable late_read reset_read late_mid \
	    row_strobe no_reset_data fit_live_high)
	python3 tests/gating/break_gate.py late-enable rtl/pur_sram_64x256.v --instance u_clock_gate \
	    --output $(GATING_FAILS)/late_enable/pur_sram_64x256.v
	python3 tests/gating/break_gate.py open rtl/pur_sram_128x64.v --instance u_clock_gate \
	    --output $(GATING_FAILS)/open/pur_sram_128x64.v
	python3 tests/gating/break_gate.py late-clock rtl/pur_sram_256x64.v --instance u_macro \
	    --output $(GATING_FAILS)/late_clock/pur_sram_256x64.v
	python3 tests/gating/break_gate.py no-test-enable rtl/pur_conv_engine.v --instance u_product_gate \
	    --output $(GATING_FAILS)/no_test_enable/pur_conv_engine.v
	@if $(RUN_RTL_SIM) $(call gating_files,$(GATING_FAILS)/late_enable/pur_sram_64x256.v,rtl/pur_sram_64x256.v) \
	    tb/gigha_pur_tb.sv --top gigha_pur_tb +test=workload +period_ns=$(GATING_PERIOD) \
	    > $(GATING_FAILS)/late_enable.log 2>&1; \
	then echo "the gating check passed weight banks whose gates take the chip enable a cycle late"; exit 1; fi
	grep -m 1 -E "^GATING FAIL .*\.u_wbank[01]\.u_gating_macro: chip enable at edge [0-9]+ without a macro clock edge$$" \
	    $(GATING_FAILS)/late_enable.log
	@if $(RUN_RTL_SIM) $(call gating_files,$(GATING_FAILS)/open/pur_sram_128x64.v,rtl/pur_sram_128x64.v) \
	    tb/gigha_pur_tb.sv --top gigha_pur_tb +test=workload +period_ns=$(GATING_PERIOD) \
	    > $(GATING_FAILS)/open.log 2>&1; \
	then echo "the gating check passed a template store whose gate never closes"; exit 1; fi
	grep -m 1 -E "^GATING FAIL .*\.u_template\.u_gating_macro: macro clock edge at edge [0-9]+ without chip enable \(ce 0\)" \
	    $(GATING_FAILS)/open.log
	@if $(RUN_RTL_SIM) $(call gating_files,$(GATING_FAILS)/late_clock/pur_sram_256x64.v,rtl/pur_sram_256x64.v) \
	    tb/gigha_pur_tb.sv --top gigha_pur_tb +test=workload +period_ns=$(GATING_PERIOD) \
	    > $(GATING_FAILS)/late_clock.log 2>&1; \
	then echo "the gating check passed history banks whose macro clock comes late"; exit 1; fi
	grep -m 1 -E "^GATING FAIL .*\.u_hist_(even|odd)\.u_gating_macro: macro took .* at edge [0-9]+, the core edge had" \
	    $(GATING_FAILS)/late_clock.log
	@if $(RUN_RTL_SIM) $(call gating_files,$(GATING_FAILS)/no_test_enable/pur_conv_engine.v,rtl/pur_conv_engine.v) \
	    tests/gating/gating_scan_tb.sv --top gating_scan_tb > $(GATING_FAILS)/no_test_enable.log 2>&1; \
	then echo "the gating check passed MAC lanes whose gates ignore the test enable"; exit 1; fi
	grep -m 1 -E "^GATING FAIL .*\.g_lane_group\[[0-7]\]\.u_product_gate\.u_gating_gate: closed in scan shift at edge [0-9]+" \
	    $(GATING_FAILS)/no_test_enable.log
	python3 tests/gating/break_gate.py late-condition rtl/pur_conv_engine.v --condition return_side \
	    --output $(GATING_FAILS)/late_read/pur_conv_engine.v
	$(RUN_RTL_SIM) $(call gating_files,$(GATING_FAILS)/late_read/pur_conv_engine.v,rtl/pur_conv_engine.v) \
	    tb/gigha_pur_tb.sv --top gigha_pur_tb +test=swap +period_ns=$(GATING_PERIOD) \
	    > $(GATING_FAILS)/late_read.log 2>&1 \
	    || { echo "the plain run failed the late shift read, so the copy no longer shows what it misses"; exit 1; }
	grep -x "BENCH PASS" $(GATING_FAILS)/late_read.log
	@if $(RUN_RTL_SIM) $(call gating_files,$(GATING_FAILS)/late_read/pur_conv_engine.v,rtl/pur_conv_engine.v) \
	    tb/gigha_pur_tb.sv --top gigha_pur_tb +test=swap +period_ns=$(GATING_PERIOD) +gating_poison \
	    > $(GATING_FAILS)/late_read_poisoned.log 2>&1; \
	then echo "the poisoned read passed conv1's shift taken from the weight bank a cycle late"; exit 1; fi
	grep -m 1 -E "^BENCH FAIL" $(GATING_FAILS)/late_read_poisoned.log
	python3 tests/gating/break_gate.py reset-value rtl/pur_conv_engine.v --register fetch_read --value "1'b1" \
	    --output $(GATING_FAILS)/reset_read/pur_conv_engine.v
	$(RUN_RTL_SIM) $(patsubst rtl/pur_conv_engine.v,$(GATING_FAILS)/reset_read/pur_conv_engine.v,$(RTL_FILES)) \
	    $(CELL_MODELS) tb/gigha_pur_tb.sv --top gigha_pur_tb +test=workload +period_ns=$(GATING_PERIOD) \
	    > $(GATING_FAILS)/reset_read_bench.log 2>&1 \
	    || { echo "the bench alone failed the copy whose read flag is set in reset"; exit 1; }
	grep -x "BENCH PASS" $(GATING_FAILS)/reset_read_bench.log
	@if $(RUN_RTL_SIM) $(call gating_files,$(GATING_FAILS)/reset_read/pur_conv_engine.v,rtl/pur_conv_engine.v) \
	    tb/gigha_pur_tb.sv --top gigha_pur_tb +test=workload +period_ns=$(GATING_PERIOD) \
	    > $(GATING_FAILS)/reset_read.log 2>&1; \
	then echo "the gating check passed weight_near clocked after reset without a bank read"; exit 1; fi
	grep -m 1 -E "^GATING FAIL .*\.u_engine\.u_gating_near: passed edge [0-9]+ without a weight bank read at edge [0-9]+$$" \
	    $(GATING_FAILS)/reset_read.log
	python3 tests/gating/break_gate.py late-enable rtl/pur_conv_engine.v --instance u_mid_gate \
	    --output $(GATING_FAILS)/late_mid/pur_conv_engine.v
	@if $(RUN_RTL_SIM) $(call gating_files,$(GATING_FAILS)/late_mid/pur_conv_engine.v,rtl/pur_conv_engine.v) \
	    tb/gigha_pur_tb.sv --top gigha_pur_tb +test=workload +period_ns=$(GATING_PERIOD) \
	    > $(GATING_FAILS)/late_mid.log 2>&1; \
	then echo "the gating check passed weight_mid clocked a cycle late"; exit 1; fi
	grep -m 1 -E "^GATING FAIL .*\.u_engine\.u_gating_mid: passed edge [0-9]+ without a u_near_gate edge at edge [0-9]+$$" \
	    $(GATING_FAILS)/late_mid.log
	python3 tests/gating/break_enable.py row-strobe rtl/pur_conv_engine.v --row 13 \
	    --output $(GATING_FAILS)/row_strobe/pur_conv_engine.v
	$(RUN_RTL_SIM) $(patsubst rtl/pur_conv_engine.v,$(GATING_FAILS)/row_strobe/pur_conv_engine.v,$(RTL_FILES)) \
	    $(CELL_MODELS) tb/gigha_pur_tb.sv --top gigha_pur_tb +test=workload +period_ns=$(GATING_PERIOD) \
	    > $(GATING_FAILS)/row_strobe_bench.log 2>&1 \
	    || { echo "the bench alone failed the conv1 row copy, so it no longer shows what only the row check catches"; exit 1; }
	grep -x "BENCH PASS" $(GATING_FAILS)/row_strobe_bench.log
	@if $(RUN_RTL_SIM) $(call gating_files,$(GATING_FAILS)/row_strobe/pur_conv_engine.v,rtl/pur_conv_engine.v) \
	    tb/gigha_pur_tb.sv --top gigha_pur_tb +test=workload +period_ns=$(GATING_PERIOD) \
	    > $(GATING_FAILS)/row_strobe.log 2>&1; \
	then echo "the row check passed conv1 row 13 written a cycle after its strobe"; exit 1; fi
	grep -m 1 -E "^GATING FAIL .*\.u_engine\.u_gating_rows: row 13 missed its strobe at edge [0-9]+$$" \
	    $(GATING_FAILS)/row_strobe.log
	python3 tests/gating/break_enable.py no-reset rtl/pur_event_out.v --instance u_data_gate \
	    --output $(GATING_FAILS)/no_reset_data/pur_event_out.v
	@if $(MAKE) --no-print-directory gating-sim GATING_DIR=$(GATING_FAILS)/no_reset_data/runs GATING_STARTS=random1 \
	    RTL_FILES="$(patsubst rtl/pur_event_out.v,$(GATING_FAILS)/no_reset_data/pur_event_out.v,$(RTL_FILES))" \
	    > $(GATING_FAILS)/no_reset_data.log 2>&1; \
	then echo "the gating runs passed event data registers that reset leaves alone"; exit 1; fi
	grep -m 1 -E "^FAIL  test=workload\.random1: .*BENCH FAIL lane 0 data [0-9a-f]+ while its strobe is low" \
	    $(GATING_FAILS)/no_reset_data.log
	@if grep -E "^FAIL  test=[a-z_]+(,gating_poison)?: " $(GATING_FAILS)/no_reset_data.log; then \
	    echo "a run from X failed the event data copy, so it no longer shows what only the start states catch"; exit 1; fi
	python3 tests/gating/break_enable.py held-high rtl/pur_fitter.v --wire fit_live \
	    --output $(GATING_FAILS)/fit_live_high/pur_fitter.v
	@if $(MAKE) --no-print-directory gating-sim GATING_DIR=$(GATING_FAILS)/fit_live_high/runs GATING_STARTS=ones \
	    RTL_FILES="$(patsubst rtl/pur_fitter.v,$(GATING_FAILS)/fit_live_high/pur_fitter.v,$(RTL_FILES))" \
	    > $(GATING_FAILS)/fit_live_high.log 2>&1; \
	then echo "the gating report passed a fitter whose fit_live is held high"; exit 1; fi
	grep -E "^FAIL  duty u_fitter\.u_template: chip enable [0-9.]+%, over" $(GATING_FAILS)/fit_live_high.log
	grep -E "^FAIL  duty u_fitter\.u_multiply_gate: gate [0-9.]+%, over" $(GATING_FAILS)/fit_live_high.log
	@if grep "^FAIL" $(GATING_FAILS)/fit_live_high.log | grep -v "^FAIL  duty "; then \
	    echo "the fit_live copy failed more than the duty bounds"; exit 1; fi

.PHONY: gating-sim gating-sim-fails

four-state:
	$(call netlist_files,$(VERIF_DIR)/four_state,$(NETLIST_FINAL))
	python3 tests/scan/scan_chains.py $(NETLIST_FINAL) $(if $(wildcard $(STITCH_LOG)),--stitch-log $(STITCH_LOG)) \
	    --include $(VERIF_DIR)/four_state/scan_chains.vh > $(VERIF_DIR)/four_state/chains.txt
	printf '%s\n' +incdir+$(abspath $(VERIF_DIR)/four_state) $(abspath tests/four_state/four_state_tb.sv) \
	    >> $(VERIF_DIR)/four_state/files.f
	SECONDS=0; $(RUN_NETLIST_SIM) -f $(VERIF_DIR)/four_state/files.f --top four_state_tb 2>&1 | \
	tee $(VERIF_DIR)/four_state/four_state.log; status=$$?; echo "four-state run took $$SECONDS s"; exit $$status
	grep -qx "FOUR-STATE PASS" $(VERIF_DIR)/four_state/four_state.log

# The four-state run must catch an event strobe and an event data bit whose registers have lost their inputs.
four-state-fails:
	@test -f "$(NETLIST_FINAL)" || { echo "no netlist '$(NETLIST_FINAL)': run the flow first"; exit 1; }
	@mkdir -p $(VERIF_DIR)/four_state_fails
	python3 tests/four_state/cut_control.py $(NETLIST_FINAL) --port "ev_valid[0]" --port "ev_data[100]" \
	    --output $(VERIF_DIR)/four_state_fails/cut.v
	python3 tests/scan/scan_chains.py $(NETLIST_FINAL) $(if $(wildcard $(STITCH_LOG)),--stitch-log $(STITCH_LOG)) \
	    --include $(VERIF_DIR)/four_state_fails/scan_chains.vh > /dev/null
	$(call netlist_files,$(VERIF_DIR)/four_state_fails,$(VERIF_DIR)/four_state_fails/cut.v)
	printf '%s\n' +incdir+$(abspath $(VERIF_DIR)/four_state_fails) $(abspath tests/four_state/four_state_tb.sv) \
	    >> $(VERIF_DIR)/four_state_fails/files.f
	@if $(RUN_NETLIST_SIM) -f $(VERIF_DIR)/four_state_fails/files.f --top four_state_tb \
	    > $(VERIF_DIR)/four_state_fails/four_state.log 2>&1; \
	then echo "the four-state run passed a netlist with undriven ev_valid and ev_data registers"; exit 1; fi
	grep -E "^ev_valid unknown in [1-9][0-9]* of" $(VERIF_DIR)/four_state_fails/four_state.log
	grep -E "^ev_data unknown in [1-9][0-9]* of" $(VERIF_DIR)/four_state_fails/four_state.log
	grep -x "FOUR-STATE FAIL" $(VERIF_DIR)/four_state_fails/four_state.log

# STATUS.COUNT_WRAP on the routed netlist. The workload's events leave through the pipeline, and the count's flops
# take a start value below 2^32 from a force on their next state in the cell models, so that the first cell with two
# words steps the count across 2^32. A netlist synthesized from a copy of the RTL whose flag sets only when the count
# steps to exactly 0 (the proof's zero-only copy) must fail the check of bit 5 after the wrap, and no other.
COUNT_WRAP_NETLIST ?= $(BUILD)/final.v
COUNT_WRAP_SIM ?= $(VERIF_DIR)/count_wrap
COUNT_WRAP_SIM_FAILS ?= $(VERIF_DIR)/count_wrap_fails
COUNT_WRAP_ZERO_ONLY = $(patsubst rtl/pur_regs.v,$(COUNT_WRAP_SIM_FAILS)/pur_regs.v,$(RTL_FILES))

# Cell models, count flops and file list of a run ($(1) folder, $(2) netlist)
define count_wrap_files
	$(call netlist_files,$(1),$(2))
	python3 tests/count_wrap/count_flops.py $(2) --models $(1)/kit_cells.v --include $(1)/count_flops.vh
	printf '%s\n' +incdir+$(abspath $(1)) $(abspath tests/count_wrap/count_wrap_tb.sv) >> $(1)/files.f
endef

count-wrap-gatesim:
	$(call count_wrap_files,$(COUNT_WRAP_SIM),$(COUNT_WRAP_NETLIST))
	SECONDS=0; $(RUN_NETLIST_SIM) -f $(COUNT_WRAP_SIM)/files.f --top count_wrap_tb 2>&1 | \
	tee $(COUNT_WRAP_SIM)/count_wrap.log; status=$$?; echo "count wrap run took $$SECONDS s"; exit $$status
	grep -qx "COUNT WRAP PASS" $(COUNT_WRAP_SIM)/count_wrap.log

count-wrap-gatesim-fails:
	rm -rf $(COUNT_WRAP_SIM_FAILS) && mkdir -p $(COUNT_WRAP_SIM_FAILS)/stages
	python3 tests/formal/count_wrap_break.py zero-only rtl/pur_regs.v --output $(COUNT_WRAP_SIM_FAILS)/pur_regs.v
	SECONDS=0; RTL_FILES="$(COUNT_WRAP_ZERO_ONLY)" SDC_FILE=$(SDC_FUNC) STAGES_DIR=$(COUNT_WRAP_SIM_FAILS)/stages \
	REPORT_DIR=$(COUNT_WRAP_SIM_FAILS) NETLIST=$(COUNT_WRAP_SIM_FAILS)/zero_only.v $(RUN_SYNTHESIS) \
	    > $(COUNT_WRAP_SIM_FAILS)/synth.log 2>&1; status=$$?; echo "synthesis took $$SECONDS s"; \
	[ $$status -eq 0 ] || tail -n 20 $(COUNT_WRAP_SIM_FAILS)/synth.log; exit $$status
	$(call count_wrap_files,$(COUNT_WRAP_SIM_FAILS)/run,$(COUNT_WRAP_SIM_FAILS)/zero_only.v)
	@if $(RUN_NETLIST_SIM) -f $(COUNT_WRAP_SIM_FAILS)/run/files.f --top count_wrap_tb \
	    > $(COUNT_WRAP_SIM_FAILS)/count_wrap.log 2>&1; \
	then echo "the count wrap run passed a netlist whose flag misses a wrap by two words"; exit 1; fi
	grep -E "^COUNT WRAP FAIL STATUS 0x[0-9a-f]{8} after the wrap: bit 5 is 0, expected 1$$" \
	    $(COUNT_WRAP_SIM_FAILS)/count_wrap.log
	@test $$(grep -c "^COUNT WRAP FAIL" $(COUNT_WRAP_SIM_FAILS)/count_wrap.log) -eq 1 || \
	    { echo "the run of the zero-only netlist failed more than the check of bit 5"; exit 1; }

.PHONY: count-wrap-gatesim count-wrap-gatesim-fails

# SRAM paths: the worst setup and hold of each SRAM's read port, inputs and clock gate enable, and its clock
# arrival and offset, at SS and FF, on the final netlist with the sign-off's extraction of each corner.
# PATH_SPEF_SS and PATH_SPEF_FF set to $(BUILD)/11_route.spef time them on the route stage's extraction instead.
PATH_PARASITICS ?= build/signoff/$(CONFIG)/parasitics
PATH_SPEF_SS ?= $(PATH_PARASITICS)/SS.spef
PATH_SPEF_FF ?= $(PATH_PARASITICS)/FF.spef

macro-paths:
	@mkdir -p $(VERIF_DIR)
	@for spef in $(PATH_SPEF_SS) $(PATH_SPEF_FF); do test -f $$spef || { echo "no $$spef"; exit 1; }; done
	PATH_LIBS="$(LIB_FILES)" PATH_CORNER=SS PATH_NETLIST=$(NETLIST_FINAL) PATH_SDC=$(SDC_FUNC) \
	    PATH_SPEF=$(PATH_SPEF_SS) PATH_REPORT=$(VERIF_DIR)/macro_paths_ss.txt \
	    $(STA) -no_splash -exit $(FLOW_DIR)/macro_paths.tcl > $(VERIF_DIR)/macro_paths_ss.log 2>&1
	PATH_LIBS="$(FAST_LIB_FILES)" PATH_CORNER=FF PATH_NETLIST=$(NETLIST_FINAL) PATH_SDC=$(SDC_FUNC) \
	    PATH_SPEF=$(PATH_SPEF_FF) PATH_REPORT=$(VERIF_DIR)/macro_paths_ff.txt \
	    $(STA) -no_splash -exit $(FLOW_DIR)/macro_paths.tcl > $(VERIF_DIR)/macro_paths_ff.log 2>&1
	cat $(VERIF_DIR)/macro_paths_ss.txt $(VERIF_DIR)/macro_paths_ff.txt

.PHONY: macro-paths

# The register clock arrivals are timed on the final netlist with the sign-off's own SS extraction, so that they
# are the figures the sign-off reports (mean register arrival and its spread). make signoff runs this after the
# sign-off. CLOCK_SPEF=$(BUILD)/11_route.spef times them on the route stage's extraction instead. The SRAM clock
# offsets are timed at SS and again at FF, on the FF extraction beside the SS one.
CLOCK_SPEF ?= build/signoff/$(CONFIG)/parasitics/SS.spef
CLOCK_SPEF_FF ?= $(subst /SS.spef,/FF.spef,$(CLOCK_SPEF))

targets:
	@mkdir -p $(VERIF_DIR)
	STA=$(STA) python3 scripts/targets.py --def "$(DEF_FINAL)" --utilization $(CORE_UTILIZATION) \
	    --utilization-tolerance $(UTILIZATION_TOLERANCE) \
	    --clock-report "$(CLOCK_REPORT)" --netlist "$(NETLIST_FINAL)" --spef "$(CLOCK_SPEF)" --sdc $(SDC_FUNC) \
	    --arrivals $(VERIF_DIR)/clock_arrivals.txt --spef-ff "$(CLOCK_SPEF_FF)" \
	    --arrivals-ff $(VERIF_DIR)/clock_arrivals_ff.txt --sram-windows "$(SRAM_OFFSET_WINDOWS)"

# The target check must fail on a layout over the SLVT cap, on registers that no clock tree reaches and with no
# clock report. It must also fail an SRAM clocked after the registers (tests/cases/sram_offsets.v, u_wbank1) at
# both corners, on a case whose other targets and u_wbank0 are met.
SRAM_OFFSETS_CASE := tests/cases/sram_offsets
SRAM_OFFSETS_CASE_WINDOWS := u_wbank* 50 100 25 60

targets-fails:
	@mkdir -p $(VERIF_DIR)
	@if STA=$(STA) python3 scripts/targets.py --def tests/cases/slvt_heavy.def --utilization $(CORE_UTILIZATION) \
	    --clock-report $(VERIF_DIR)/missing_clock.txt --netlist tests/cases/ideal_clock.v \
	    --spef tests/cases/ideal_clock.spef --sdc tests/cases/ideal_clock.sdc \
	    --arrivals $(VERIF_DIR)/ideal_clock_arrivals.txt > $(VERIF_DIR)/targets_fails.txt; then \
	    echo "the target check passed a layout over the SLVT cap"; exit 1; fi
	grep "^FAIL  SLVT share " $(VERIF_DIR)/targets_fails.txt
	grep "^FAIL  clk register arrivals  *ideal clock, no tree" $(VERIF_DIR)/targets_fails.txt
	grep "^FAIL  flow clock report  *no clock report" $(VERIF_DIR)/targets_fails.txt
	@if STA=$(STA) python3 scripts/targets.py --def $(SRAM_OFFSETS_CASE).def --utilization $(CORE_UTILIZATION) \
	    --clock-report $(SRAM_OFFSETS_CASE)_clock.txt --netlist $(SRAM_OFFSETS_CASE).v \
	    --spef $(SRAM_OFFSETS_CASE).spef --spef-ff $(SRAM_OFFSETS_CASE).spef --sdc $(SRAM_OFFSETS_CASE).sdc \
	    --arrivals $(VERIF_DIR)/sram_offsets_arrivals.txt --arrivals-ff $(VERIF_DIR)/sram_offsets_arrivals_ff.txt \
	    --sram-windows "$(SRAM_OFFSETS_CASE_WINDOWS)" > $(VERIF_DIR)/targets_fails_sram.txt; then \
	    echo "the target check passed an SRAM clocked after the registers"; exit 1; fi
	grep -E "^PASS  u_wbank0 offset (SS|FF) " $(VERIF_DIR)/targets_fails_sram.txt
	grep -E "^FAIL  u_wbank1 offset SS  *-[0-9.]+ ps  *50 to 100 ps$$" $(VERIF_DIR)/targets_fails_sram.txt
	grep -E "^FAIL  u_wbank1 offset FF  *-[0-9.]+ ps  *25 to 60 ps$$" $(VERIF_DIR)/targets_fails_sram.txt
	@test $$(grep -c "^FAIL" $(VERIF_DIR)/targets_fails_sram.txt) -eq 2 || \
	    { echo "the SRAM offset case failed more than u_wbank1's offsets"; exit 1; }

.PHONY: scan-sim scan-sim-fails four-state four-state-fails targets targets-fails

# SCAN_EN DEPTH
# Cells from scan_en's port to every SE pin of the routed layout, against the tree that the tree stage plans from
# the leaf size and fanout. A chain that placement left under the tree, with an inverter pair or SE pins deeper than
# the tree, fails the check unless it is counted here. Release 3.0 keeps one, an inverter pair under leaf
# scan_en_buffer_0_196 that takes 1,949 SE pins 9 to 23 cells deep (Design review, X4).
SCAN_ENABLE_KNOWN_CHAINS ?= 1
SCAN_ENABLE_DEPTH = python3 scripts/scan_enable_depth.py --lef $(SC_LEFS) $(MACRO_LEFS)

scan-enable-depth:
	@test -f $(BUILD)/final.def || { echo "no routed DEF '$(BUILD)/final.def': run the flow first"; exit 1; }
	@mkdir -p $(VERIF_DIR)
	$(SCAN_ENABLE_DEPTH) --def $(BUILD)/final.def --leaf-size $(SCAN_ENABLE_LEAF_SIZE) \
	    --fanout $(SCAN_ENABLE_FANOUT) --known-chains $(or $(SCAN_ENABLE_KNOWN_CHAINS),0) \
	    > $(VERIF_DIR)/scan_enable_depth.txt; status=$$?; grep -v "^leaf " $(VERIF_DIR)/scan_enable_depth.txt; \
	exit $$status

# The check must fail a tree with an inverter pair under one of its four leaves (tests/cases/scan_enable_chain.def,
# 4 loads a leaf and 2 a buffer), and a count other than the listed one. It passes the case with its chain listed.
SCAN_ENABLE_CASE = $(SCAN_ENABLE_DEPTH) --def tests/cases/scan_enable_chain.def --leaf-size 4 --fanout 2

scan-enable-depth-fails:
	@mkdir -p $(VERIF_DIR)/scan_enable_fails
	@if $(SCAN_ENABLE_CASE) --known-chains 0 > $(VERIF_DIR)/scan_enable_fails/unlisted.txt; then \
	    echo "the depth check passed an inverter pair under a leaf of the tree"; exit 1; fi
	grep -x "chain 1: _000101_ (INVx1_ASAP7_75t_SL) under scan_en_buffer_0_3: 4 cells (2 inverters, 2 buffers), 2 SE pins at 8 cells from the port, 0 other ends" \
	    $(VERIF_DIR)/scan_enable_fails/unlisted.txt
	grep -x "FAIL: 1 chain under the tree, 0 listed" $(VERIF_DIR)/scan_enable_fails/unlisted.txt
	@if $(SCAN_ENABLE_CASE) --known-chains 2 > $(VERIF_DIR)/scan_enable_fails/miscounted.txt; then \
	    echo "the depth check passed one chain where two are listed"; exit 1; fi
	grep -x "FAIL: 1 chain under the tree, 2 listed" $(VERIF_DIR)/scan_enable_fails/miscounted.txt
	$(SCAN_ENABLE_CASE) --known-chains 1 > $(VERIF_DIR)/scan_enable_fails/listed.txt
	grep -x "scan_en depth check passed, 1 chain as listed" $(VERIF_DIR)/scan_enable_fails/listed.txt

.PHONY: scan-enable-depth scan-enable-depth-fails

# DERATES IN THE LAYOUT TOOL
# One setup path, one hold path and an SRAM read of the routed layout, with and without the SDC's derates
derate-probe: $(BUILD)/final.odb
	NETLIST=$(BUILD)/synth.v SDC_FILE=$(SDC_FUNC) $(RUN_LAYOUT) $(FLOW_DIR)/derate_probe.tcl > $(BUILD)/logs/derate_probe.log 2>&1
	cat $(BUILD)/reports/derate_probe.txt

# THRESHOLD PROBE
# The final layout with its SLVT cells taken to LVT wherever the route stage's slack allows, written beside it as
# vt_probe.def, to judge the threshold lever on a sign-off run of its own (runs/power.rst).
VT_PROBE_MARGIN ?= 10

vt-probe: $(BUILD)/final.odb
	NETLIST=$(BUILD)/synth.v SDC_FILE=$(SDC_FUNC) VT_PROBE_DEF=$(BUILD)/vt_probe.def VT_PROBE_MARGIN=$(VT_PROBE_MARGIN) \
	    $(RUN_LAYOUT) $(FLOW_DIR)/vt_probe.tcl > $(BUILD)/logs/vt_probe.log 2>&1
	cat $(BUILD)/reports/vt_probe.txt

.PHONY: vt-probe

.PHONY: derate-probe

# TIMING CENSUS
# Endpoints under a slack margin at a placement checkpoint, counted by unit and by path class (runs/speed_grade.rst)
CENSUS_STAGE ?= 8_place
CENSUS_SLACK ?= 0
CENSUS := $(BUILD)/reports/census_$(CENSUS_STAGE)

census: $(BUILD)/$(CENSUS_STAGE).odb flow/census.tcl scripts/census.py
	CENSUS_STAGE=$(CENSUS_STAGE) CENSUS_SLACK=$(CENSUS_SLACK) CENSUS_FILE=$(CENSUS).tsv SDC_FILE=$(SDC_FUNC) \
	    $(RUN_LAYOUT) $(FLOW_DIR)/census.tcl > $(BUILD)/logs/census_$(CENSUS_STAGE).log 2>&1 \
	    || { tail -5 $(BUILD)/logs/census_$(CENSUS_STAGE).log; exit 1; }
	grep "^census:" $(BUILD)/logs/census_$(CENSUS_STAGE).log
	python3 scripts/census.py $(CENSUS).tsv --margin $(CENSUS_SLACK) | tee $(CENSUS).txt

.PHONY: census

# CONGESTION MAP
# The overflowed gcells of the last route stage's first global route, over the die and the macros
congestion-map:
	@test -f $(BUILD)/reports/11_route_congestion.rpt || { echo "global routing left no overflow, so there is no map"; exit 1; }
	$(PYTHON_EXE) scripts/congestion_map.py --def $(BUILD)/2_floorplan.def --lef $(MACRO_LEFS) \
	    --congestion $(BUILD)/reports/11_route_congestion.rpt --out $(BUILD)/reports/congestion.png

.PHONY: congestion-map

# MUTANT PROOF
# The sign-off's load_taps mutant against the RTL at the outputs of the fitter and the event words, in Yosys
# and SymbiYosys: a bounded check from zero states as the base case, a k-induction proof of the harness's
# control invariants on each design, equiv_simple as the induction step, then k-induction for the event-word
# bits that equiv_simple leaves open (doc/verification.rst, Mutants). The copies are written from rtl/ at every
# run. It takes about 12 minutes, so CI leaves it out.
FORMAL_DIR ?= build/formal
LOAD_TAPS ?= stuck-at-1
PROOF_DIR = $(FORMAL_DIR)/$(LOAD_TAPS)
PROOF_TIME_LIMIT ?= 1200
YOSYS ?= yosys
SBY ?= sby

mutant-proof:
	rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	python3 tests/formal/make_copies.py --change $(LOAD_TAPS) --out $(PROOF_DIR)
	cp tests/formal/load_taps_designs.ys tests/formal/load_taps_induction.ys tests/formal/load_taps_base.sby \
	    tests/formal/load_taps_control.sby tests/formal/equiv_to_assert.v tests/formal/load_taps_lemmas.sv \
	    tests/formal/load_taps_flags.sby $(PROOF_DIR)
	cd $(PROOF_DIR) || exit 1; SECONDS=0; timeout $(PROOF_TIME_LIMIT) $(SBY) -f load_taps_base.sby > base.log 2>&1; \
	status=$$?; echo "base case took $$SECONDS s, exit $$status"; exit $$status
	grep -E "engine_0: No output asserted in [0-9]+ frames" $(PROOF_DIR)/base.log
	grep -E "DONE \(PASS, rc=0\)$$" $(PROOF_DIR)/base.log
	cd $(PROOF_DIR) || exit 1; SECONDS=0; timeout $(PROOF_TIME_LIMIT) $(SBY) -f load_taps_control.sby > control.log 2>&1; \
	status=$$?; echo "control invariants took $$SECONDS s, exit $$status"; exit $$status
	test $$(grep -cE "\[load_taps_control_(gold|mutant)\] summary: successful proof by k-induction\.$$" \
	    $(PROOF_DIR)/control.log) -eq 2
	test $$(grep -cE "\[load_taps_control_(gold|mutant)\] DONE \(PASS, rc=0\)$$" $(PROOF_DIR)/control.log) -eq 2
	cd $(PROOF_DIR) || exit 1; SECONDS=0; timeout $(PROOF_TIME_LIMIT) $(YOSYS) -q -l induction.log -s load_taps_induction.ys; \
	status=$$?; echo "induction step took $$SECONDS s, exit $$status"; exit $$status
	grep -E "^Found [0-9]+ \\\$$equiv cells in equiv:$$" $(PROOF_DIR)/induction.log
	grep -E "^  Of those cells [0-9]+ are proven and [0-9]+ are unproven\.$$" $(PROOF_DIR)/induction.log
	cd $(PROOF_DIR) || exit 1; SECONDS=0; timeout $(PROOF_TIME_LIMIT) $(SBY) -j 4 -f load_taps_flags.sby > flags.log 2>&1; \
	status=$$?; echo "flag step took $$SECONDS s, exit $$status"; exit $$status
	test $$(grep -cE "\[load_taps_flags_(round|products|residuals|groups|flags|words)\] summary: successful proof by k-induction\.$$" \
	    $(PROOF_DIR)/flags.log) -eq 6
	test $$(grep -cE "\[load_taps_flags_(round|products|residuals|groups|flags|words)\] DONE \(PASS, rc=0\)$$" \
	    $(PROOF_DIR)/flags.log) -eq 6

# The proof must find the copy with load_taps held at 0 different, in a step of the bounded check.
mutant-proof-fails:
	@mkdir -p $(FORMAL_DIR)
	@if $(MAKE) --no-print-directory mutant-proof LOAD_TAPS=held-at-0 > $(FORMAL_DIR)/held-at-0.log 2>&1; then \
	    echo "the mutant proof passed with load_taps held at 0"; exit 1; fi
	grep -m 3 -E "failed assertion .* at +step [0-9]+$$" $(FORMAL_DIR)/held-at-0/base.log
	grep -E "DONE \(FAIL, rc=2\)$$" $(FORMAL_DIR)/held-at-0/base.log

.PHONY: mutant-proof mutant-proof-fails

# The locked bench must fail a counter that counts two words of one cycle as one, and a slave that still refuses
# 0xC24. Both copies are written from the RTL.
EVENT_COUNT_FAILS ?= $(VERIF_DIR)/event_count_fails
EVENT_COUNT_BENCH = $(sort $(wildcard tb/models/*.v)) tb/gigha_pur_tb.sv --top gigha_pur_tb
EVENT_COUNT_DOUBLE = $(subst rtl/pur_regs.v,$(EVENT_COUNT_FAILS)/double_strobe/pur_regs.v,$(RTL_FILES))
EVENT_COUNT_REFUSED = $(subst rtl/pur_ahb_slave.v,$(EVENT_COUNT_FAILS)/refused_event_count/pur_ahb_slave.v,$(RTL_FILES))

event-count-fails:
	rm -rf $(EVENT_COUNT_FAILS) && mkdir -p $(EVENT_COUNT_FAILS)
	python3 tests/event_count/break_event_count.py rtl $(EVENT_COUNT_FAILS)
	@if $(RUN_RTL_SIM) $(EVENT_COUNT_DOUBLE) $(EVENT_COUNT_BENCH) +test=pileup +period_ns=$(GATING_PERIOD) \
	    > $(EVENT_COUNT_FAILS)/double_strobe.log 2>&1; then \
	    echo "the bench passed a counter that counts two words of one cycle as one"; exit 1; fi
	grep -m 1 -E '^BENCH FAIL op [0-9]+ \(kind 2 addr c24 start [0-9]+\) EVENT_COUNT read [0-9a-f]{8}, expected [0-9a-f]{8}' \
	    $(EVENT_COUNT_FAILS)/double_strobe.log
	@if $(RUN_RTL_SIM) $(EVENT_COUNT_REFUSED) $(EVENT_COUNT_BENCH) +test=ahb_errors +period_ns=$(GATING_PERIOD) \
	    > $(EVENT_COUNT_FAILS)/refused.log 2>&1; then \
	    echo "the bench passed a slave that still refuses 0xC24"; exit 1; fi
	grep -m 1 -E '^BENCH FAIL op [0-9]+ \(kind 2 addr c24 start [0-9]+\) got ERROR on EVENT_COUNT' $(EVENT_COUNT_FAILS)/refused.log

.PHONY: event-count-fails

# EVENT COUNTER PROOF
# EVENT_COUNT at the register block's ports in SymbiYosys, with the count gate's cell model under multiclock: PDR
# on the read port alone, k-induction with lemmas on the counter, and covers of the wrap. A structural check of the
# top then shows that no fabric reset reaches the counter, its gate or the event words except through the register
# block ("Verification", Event counter proof). It takes about half a minute.
COUNTER_DIR ?= $(VERIF_DIR)/counter
COUNTER_FAILS ?= $(VERIF_DIR)/counter_fails
COUNTER_FILES := tests/formal/event_count.sby tests/formal/event_count_check.sv rtl/pur_clock_gate.v \
    tb/models/ICGx1_ASAP7_75t_L.v
# COUNT_WRAP at the same ports: PDR on the read port with the count taken from the counter, k-induction with lemmas
# on the read port with the count known from reads at 0xC24 and resets, and covers of each step. The flag's cone in
# the top is then checked with the bridge kept as a box.
COUNT_WRAP_DIR := $(COUNTER_DIR)/count_wrap
COUNT_WRAP_FILES := tests/formal/count_wrap.sby tests/formal/count_wrap_check.sv rtl/pur_clock_gate.v \
    tb/models/ICGx1_ASAP7_75t_L.v
COUNT_WRAP_CONE := COUNT_WRAP CONE: clk, rst_n, scan_en, ev_valid and the bridge's transfers, no hresetn

counter-proof:
	rm -rf $(COUNTER_DIR) && mkdir -p $(COUNTER_DIR)
	cp $(COUNTER_FILES) rtl/pur_regs.v $(COUNTER_DIR)
	cd $(COUNTER_DIR) || exit 1; SECONDS=0; timeout $(PROOF_TIME_LIMIT) $(SBY) -j $(THREADS) -f event_count.sby \
	    > proof.log 2>&1; status=$$?; echo "counter proof took $$SECONDS s, exit $$status"; exit $$status
	grep -E "\[event_count_ports\] engine_0: Property proved\.  Time = " $(COUNTER_DIR)/proof.log
	grep -E "\[event_count_induction\] summary: successful proof by k-induction\.$$" $(COUNTER_DIR)/proof.log
	test $$(grep -cE "\[event_count_wrap\] summary: +reached cover statement " $(COUNTER_DIR)/proof.log) -eq 3
	test $$(grep -cE "\[event_count_(ports|induction|wrap)\] DONE \(PASS, rc=0\)$$" $(COUNTER_DIR)/proof.log) -eq 3
	SECONDS=0; timeout $(PROOF_TIME_LIMIT) $(YOSYS) -q -l $(COUNTER_DIR)/cones.log -s tests/formal/event_count_reset.ys \
	    > /dev/null 2>&1; status=$$?; echo "cone check took $$SECONDS s, exit $$status"; exit $$status
	grep -x "COUNTER CONE: clk, rst_n, scan_en and ev_valid, no hresetn" $(COUNTER_DIR)/cones.log
	grep -x "EVENT OUTPUT CONE: hresetn only through the register block" $(COUNTER_DIR)/cones.log
	mkdir -p $(COUNT_WRAP_DIR) && cp $(COUNT_WRAP_FILES) rtl/pur_regs.v $(COUNT_WRAP_DIR)
	cd $(COUNT_WRAP_DIR) || exit 1; SECONDS=0; timeout $(PROOF_TIME_LIMIT) $(SBY) -j $(THREADS) -f count_wrap.sby \
	    > proof.log 2>&1; status=$$?; echo "COUNT_WRAP proof took $$SECONDS s, exit $$status"; exit $$status
	grep -E "\[count_wrap_ports\] engine_0: Property proved\.  Time = " $(COUNT_WRAP_DIR)/proof.log
	grep -E "\[count_wrap_induction\] summary: successful proof by k-induction\.$$" $(COUNT_WRAP_DIR)/proof.log
	test $$(grep -cE "\[count_wrap_wrap\] engine_0: .* Reached cover statement in step [0-9]+ " \
	    $(COUNT_WRAP_DIR)/proof.log) -eq 6
	test $$(grep -cE "\[count_wrap_(ports|induction|wrap)\] DONE \(PASS, rc=0\)$$" $(COUNT_WRAP_DIR)/proof.log) -eq 3
	SECONDS=0; timeout $(PROOF_TIME_LIMIT) $(YOSYS) -q -l $(COUNT_WRAP_DIR)/cones.log -s tests/formal/count_wrap_reset.ys \
	    > /dev/null 2>&1; status=$$?; echo "COUNT_WRAP cone check took $$SECONDS s, exit $$status"; exit $$status
	grep -x "$(COUNT_WRAP_CONE)" $(COUNT_WRAP_DIR)/cones.log

# Both proofs must fail a counter whose carry stops at bit 8 and one that saturates at 0xFFFFFFFF, each written from
# rtl/pur_regs.v, with a counterexample from each engine.
COUNTER_BREAKS := carry-at-8 saturate
# Both COUNT_WRAP proofs must fail a flag that sets only when the count steps to exactly 0, and so misses
# 0xFFFFFFFF + 2, and one whose clear wins over a wrap in the same cycle, each written from rtl/pur_regs.v. The cone
# check must fail a top whose register block the fabric reset also resets.
COUNT_WRAP_BREAKS := zero-only clear-wins
COUNT_WRAP_FAILS := $(COUNTER_FAILS)/count_wrap

counter-proof-fails:
	rm -rf $(COUNTER_FAILS) && mkdir -p $(COUNTER_FAILS)
	for change in $(COUNTER_BREAKS); do \
	    mkdir -p $(COUNTER_FAILS)/$$change && cp $(COUNTER_FILES) $(COUNTER_FAILS)/$$change || exit 1; \
	    python3 tests/formal/break_counter.py $$change rtl/pur_regs.v --output $(COUNTER_FAILS)/$$change/pur_regs.v \
	        || exit 1; \
	    if (cd $(COUNTER_FAILS)/$$change && SECONDS=0 && \
	        timeout $(PROOF_TIME_LIMIT) $(SBY) -j $(THREADS) -f event_count.sby ports induction > proof.log 2>&1; \
	        status=$$?; echo "$$change took $$SECONDS s, exit $$status"; exit $$status); then \
	        echo "the counter proof passed the copy with $$change"; exit 1; fi; \
	done
	for change in $(COUNTER_BREAKS); do \
	    grep -E "\[event_count_ports\] summary: engine_0 \(abc pdr\) returned FAIL$$" $(COUNTER_FAILS)/$$change/proof.log \
	        && grep -m 2 -E "\[event_count_ports\] summary: +failed assertion .* step [0-9]+$$" \
	            $(COUNTER_FAILS)/$$change/proof.log \
	        && grep -E "\[event_count_ports\] DONE \(FAIL, rc=2\)$$" $(COUNTER_FAILS)/$$change/proof.log \
	        && grep -m 2 -E "\[event_count_induction\] summary: +failed assertion .* step [0-9]+$$" \
	            $(COUNTER_FAILS)/$$change/proof.log \
	        && grep -E "\[event_count_induction\] DONE \(FAIL, rc=2\)$$" $(COUNTER_FAILS)/$$change/proof.log \
	        || exit 1; \
	done
	for change in $(COUNT_WRAP_BREAKS); do \
	    mkdir -p $(COUNT_WRAP_FAILS)/$$change && cp $(COUNT_WRAP_FILES) $(COUNT_WRAP_FAILS)/$$change || exit 1; \
	    python3 tests/formal/count_wrap_break.py $$change rtl/pur_regs.v --output $(COUNT_WRAP_FAILS)/$$change/pur_regs.v \
	        || exit 1; \
	    if (cd $(COUNT_WRAP_FAILS)/$$change && SECONDS=0 && \
	        timeout $(PROOF_TIME_LIMIT) $(SBY) -j $(THREADS) -f count_wrap.sby ports induction > proof.log 2>&1; \
	        status=$$?; echo "$$change took $$SECONDS s, exit $$status"; exit $$status); then \
	        echo "the COUNT_WRAP proof passed the copy with $$change"; exit 1; fi; \
	done
	for change in $(COUNT_WRAP_BREAKS); do \
	    grep -E "\[count_wrap_ports\] summary: engine_0 \(abc pdr\) returned FAIL$$" $(COUNT_WRAP_FAILS)/$$change/proof.log \
	        && grep -m 2 -E "\[count_wrap_ports\] summary: +failed assertion .* step [0-9]+$$" \
	            $(COUNT_WRAP_FAILS)/$$change/proof.log \
	        && grep -E "\[count_wrap_ports\] DONE \(FAIL, rc=2\)$$" $(COUNT_WRAP_FAILS)/$$change/proof.log \
	        && grep -m 2 -E "\[count_wrap_induction\] summary: +failed assertion .* step [0-9]+$$" \
	            $(COUNT_WRAP_FAILS)/$$change/proof.log \
	        && grep -E "\[count_wrap_induction\] DONE \(FAIL, rc=2\)$$" $(COUNT_WRAP_FAILS)/$$change/proof.log \
	        || exit 1; \
	done
	mkdir -p $(COUNT_WRAP_FAILS)/fabric-reset/tb
	cp -r rtl $(COUNT_WRAP_FAILS)/fabric-reset && cp -r tb/models $(COUNT_WRAP_FAILS)/fabric-reset/tb
	python3 tests/formal/count_wrap_break.py fabric-reset rtl/gigha_pur.v \
	    --output $(COUNT_WRAP_FAILS)/fabric-reset/rtl/gigha_pur.v
	@if (cd $(COUNT_WRAP_FAILS)/fabric-reset && timeout $(PROOF_TIME_LIMIT) $(YOSYS) -q -l cones.log \
	    -s $(CURDIR)/tests/formal/count_wrap_reset.ys > /dev/null 2>&1); then \
	    echo "the COUNT_WRAP cone check passed a top whose fabric reset resets the register block"; exit 1; fi
	grep -x "ERROR: Assertion failed: selection is not empty: @flag w:hresetn w:hclk %u %i" \
	    $(COUNT_WRAP_FAILS)/fabric-reset/cones.log
	! grep -qx "$(COUNT_WRAP_CONE)" $(COUNT_WRAP_FAILS)/fabric-reset/cones.log

# The bench must fail a copy of the RTL whose STATUS bit 5 always reads 1 and one in which a write of 1 to bit 5
# clears SAMPLE_GAP too.
COUNT_WRAP_BENCH_FAILS ?= $(VERIF_DIR)/count_wrap_bench_fails
COUNT_WRAP_BENCH = $(sort $(wildcard tb/models/*.v)) tb/gigha_pur_tb.sv --top gigha_pur_tb +period_ns=$(GATING_PERIOD)
COUNT_WRAP_READS_ONE = $(patsubst rtl/pur_regs.v,$(COUNT_WRAP_BENCH_FAILS)/reads-one/pur_regs.v,$(RTL_FILES))
COUNT_WRAP_CLEARS_GAP = $(patsubst rtl/pur_regs.v,$(COUNT_WRAP_BENCH_FAILS)/clear-takes-gap/pur_regs.v,$(RTL_FILES))

count-wrap-bench-fails:
	rm -rf $(COUNT_WRAP_BENCH_FAILS) && mkdir -p $(COUNT_WRAP_BENCH_FAILS)
	python3 tests/formal/count_wrap_break.py reads-one rtl/pur_regs.v \
	    --output $(COUNT_WRAP_BENCH_FAILS)/reads-one/pur_regs.v
	python3 tests/formal/count_wrap_break.py clear-takes-gap rtl/pur_regs.v \
	    --output $(COUNT_WRAP_BENCH_FAILS)/clear-takes-gap/pur_regs.v
	@if $(RUN_RTL_SIM) $(COUNT_WRAP_READS_ONE) $(COUNT_WRAP_BENCH) +test=ahb_errors \
	    > $(COUNT_WRAP_BENCH_FAILS)/reads-one.log 2>&1; then echo "the bench passed a STATUS bit 5 that reads 1"; exit 1; fi
	grep -m 1 -E "^BENCH FAIL op [0-9]+ \(kind [23] addr c04 start [0-9]+\) STATUS read [0-9a-f]{8} with COUNT_WRAP set" \
	    $(COUNT_WRAP_BENCH_FAILS)/reads-one.log
	@if $(RUN_RTL_SIM) $(COUNT_WRAP_CLEARS_GAP) $(COUNT_WRAP_BENCH) +test=gaps \
	    > $(COUNT_WRAP_BENCH_FAILS)/clear-takes-gap.log 2>&1; then \
	    echo "the bench passed a write of 1 to bit 5 that clears SAMPLE_GAP"; exit 1; fi
	grep -m 1 -E "^BENCH FAIL op [0-9]+ \(kind 2 addr c04 start [0-9]+\) STATUS read [0-9a-f]{8}: SAMPLE_GAP cleared" \
	    $(COUNT_WRAP_BENCH_FAILS)/clear-takes-gap.log

.PHONY: counter-proof counter-proof-fails count-wrap-bench-fails

# The harness of the mutant proof assumes that results come at least 64 cycles apart and never during a fit, and
# that accept changes only after a result or a reset. These runs check both in every bench case, swap_shift and
# lane_one, on the RTL.
ENVIRONMENT_DIR ?= $(VERIF_DIR)/environment
ENVIRONMENT_FAILS ?= $(VERIF_DIR)/environment_fails
ENVIRONMENT_CHECK := tests/formal/environment_check.sv
ENVIRONMENT_RUNS = $(GATING_RUNS) test=swap_shift test=lane_one

environment-sim:
	rm -rf $(ENVIRONMENT_DIR) && mkdir -p $(ENVIRONMENT_DIR)
	status=0; for run in $(ENVIRONMENT_RUNS); do \
	    $(RUN_RTL_SIM) $(RTL_FILES) $(CELL_MODELS) $(ENVIRONMENT_CHECK) tb/gigha_pur_tb.sv --top gigha_pur_tb \
	        +$$run +period_ns=$(GATING_PERIOD) > $(ENVIRONMENT_DIR)/$$run.log 2>&1; \
	    echo "simulator exit $$?" >> $(ENVIRONMENT_DIR)/$$run.log; \
	    if grep -q "ENVIRONMENT FAIL" $(ENVIRONMENT_DIR)/$$run.log \
	        || ! grep -qx "BENCH PASS" $(ENVIRONMENT_DIR)/$$run.log \
	        || ! grep -qx "simulator exit 0" $(ENVIRONMENT_DIR)/$$run.log \
	        || ! grep -qE "^ENVIRONMENT CHECKED [0-9]+ results$$" $(ENVIRONMENT_DIR)/$$run.log; then \
	        echo "FAIL  $$run: $$(grep -m 1 -E 'ENVIRONMENT FAIL|BENCH FAIL' $(ENVIRONMENT_DIR)/$$run.log)"; status=1; \
	    else echo "PASS  $$run: $$(grep -E '^ENVIRONMENT CHECKED' $(ENVIRONMENT_DIR)/$$run.log)"; fi; \
	done; exit $$status

# The runs must fail an engine that takes a result twice a period and a picker whose decision follows the engine
# in every cycle.
environment-sim-fails:
	rm -rf $(ENVIRONMENT_FAILS) && mkdir -p $(ENVIRONMENT_FAILS)
	python3 tests/formal/break_environment.py double-result rtl --output $(ENVIRONMENT_FAILS)/double_result/pur_conv_engine.v
	@if $(MAKE) --no-print-directory environment-sim ENVIRONMENT_DIR=$(ENVIRONMENT_FAILS)/double_result/runs \
	    ENVIRONMENT_RUNS=test=workload \
	    RTL_FILES="$(patsubst rtl/pur_conv_engine.v,$(ENVIRONMENT_FAILS)/double_result/pur_conv_engine.v,$(RTL_FILES))" \
	    > $(ENVIRONMENT_FAILS)/double_result.log 2>&1; \
	then echo "the environment runs passed an engine that takes a result twice a period"; exit 1; fi
	grep -m 1 -E "ENVIRONMENT FAIL result 32 cycles after the previous one" \
	    $(ENVIRONMENT_FAILS)/double_result/runs/test=workload.log
	python3 tests/formal/break_environment.py free-decision rtl --output $(ENVIRONMENT_FAILS)/free_decision/pur_peak_picker.v
	@if $(MAKE) --no-print-directory environment-sim ENVIRONMENT_DIR=$(ENVIRONMENT_FAILS)/free_decision/runs \
	    ENVIRONMENT_RUNS=test=workload \
	    RTL_FILES="$(patsubst rtl/pur_peak_picker.v,$(ENVIRONMENT_FAILS)/free_decision/pur_peak_picker.v,$(RTL_FILES))" \
	    > $(ENVIRONMENT_FAILS)/free_decision.log 2>&1; \
	then echo "the environment runs passed a picker whose decision is not held"; exit 1; fi
	grep -m 1 -E "ENVIRONMENT FAIL accept changed from [01x]{2} to [01x]{2} without a result" \
	    $(ENVIRONMENT_FAILS)/free_decision/runs/test=workload.log

.PHONY: environment-sim environment-sim-fails

# SWAP SHIFT CASE
# The bench on tests/cases/swap_shift (tests/swap_shift/gen_case.py), whose two networks differ in every layer's
# shift, with a swap each way under traffic and pulses around each new network's first cell.
SWAP_SHIFT_DIR ?= $(VERIF_DIR)/swap_shift
SWAP_SHIFT_FAILS ?= $(VERIF_DIR)/swap_shift_fails
SWAP_SHIFT_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

swap-shift-sim:
	rm -rf $(SWAP_SHIFT_DIR) && mkdir -p $(SWAP_SHIFT_DIR)
	$(RUN_RTL_SIM) $(RTL_FILES) $(CELL_MODELS) tb/gigha_pur_tb.sv --top gigha_pur_tb +test=swap_shift \
	    +period_ns=$(SWAP_SHIFT_PERIOD) > $(SWAP_SHIFT_DIR)/swap_shift.log 2>&1 \
	    || { tail -n 20 $(SWAP_SHIFT_DIR)/swap_shift.log; exit 1; }
	grep -x "BENCH PASS" $(SWAP_SHIFT_DIR)/swap_shift.log

# The case must fail a copy of the engine in which c1_shift never loads from the side read of word 62, so that
# the first cell of each new network takes the old bank's conv1 shift.
swap-shift-sim-fails:
	rm -rf $(SWAP_SHIFT_FAILS) && mkdir -p $(SWAP_SHIFT_FAILS)
	python3 tests/swap_shift/break_shift.py rtl/pur_conv_engine.v --output $(SWAP_SHIFT_FAILS)/pur_conv_engine.v
	@if cmp -s rtl/pur_conv_engine.v $(SWAP_SHIFT_FAILS)/pur_conv_engine.v; then \
	    echo "the copy of the engine equals rtl/pur_conv_engine.v"; exit 1; fi
	@if $(RUN_RTL_SIM) $(patsubst rtl/pur_conv_engine.v,$(SWAP_SHIFT_FAILS)/pur_conv_engine.v,$(RTL_FILES)) \
	    $(CELL_MODELS) tb/gigha_pur_tb.sv --top gigha_pur_tb +test=swap_shift +period_ns=$(SWAP_SHIFT_PERIOD) \
	    > $(SWAP_SHIFT_FAILS)/swap_shift.log 2>&1; \
	then echo "the swap_shift run passed conv1's shift taken from the old bank"; exit 1; fi
	grep -E "^BENCH FAIL [0-9]+ mismatches" $(SWAP_SHIFT_FAILS)/swap_shift.log

.PHONY: swap-shift-sim swap-shift-sim-fails

# LANE ONE CASE
# The bench on tests/cases/lane_one (tests/lane_one/gen_case.py), whose bank has conv6's two candidates swapped, so
# that 50 cells accept candidate 1 alone, with core resets at fit steps 1, 9 and 11.
LANE_ONE_DIR ?= $(VERIF_DIR)/lane_one
LANE_ONE_FAILS ?= $(VERIF_DIR)/lane_one_fails

lane-one-sim:
	rm -rf $(LANE_ONE_DIR) && mkdir -p $(LANE_ONE_DIR)
	$(RUN_RTL_SIM) $(RTL_FILES) $(CELL_MODELS) tb/gigha_pur_tb.sv --top gigha_pur_tb +test=lane_one \
	    +period_ns=$(GATING_PERIOD) > $(LANE_ONE_DIR)/lane_one.log 2>&1 \
	    || { tail -n 20 $(LANE_ONE_DIR)/lane_one.log; exit 1; }
	grep -x "BENCH PASS" $(LANE_ONE_DIR)/lane_one.log

# The case must fail a copy of the fitter whose fit_live takes accept[0] alone, which leaves every cell with
# candidate 1 alone unfitted. The bench runs of design.json pass that copy.
lane-one-sim-fails:
	rm -rf $(LANE_ONE_FAILS) && mkdir -p $(LANE_ONE_FAILS)
	python3 tests/lane_one/break_fit_live.py rtl/pur_fitter.v --output $(LANE_ONE_FAILS)/pur_fitter.v
	@if cmp -s rtl/pur_fitter.v $(LANE_ONE_FAILS)/pur_fitter.v; then \
	    echo "the copy of the fitter equals rtl/pur_fitter.v"; exit 1; fi
	@if $(RUN_RTL_SIM) $(patsubst rtl/pur_fitter.v,$(LANE_ONE_FAILS)/pur_fitter.v,$(RTL_FILES)) \
	    $(CELL_MODELS) tb/gigha_pur_tb.sv --top gigha_pur_tb +test=lane_one +period_ns=$(GATING_PERIOD) \
	    > $(LANE_ONE_FAILS)/lane_one.log 2>&1; \
	then echo "the lane_one run passed a fitter that drops the cells with candidate 1 alone"; exit 1; fi
	grep -E "^BENCH FAIL [0-9]+ mismatches, first: event [0-9]+ \(segment [0-9]+ cell [0-9]+ lane 1\)" \
	    $(LANE_ONE_FAILS)/lane_one.log

.PHONY: lane-one-sim lane-one-sim-fails

# SWAP BOUNDARY CASE
# The bench on tests/cases/swap_boundary_1000mhz and swap_boundary_1100mhz (tests/swap_boundary/gen_case.py), whose
# bus operations are placed for the bench clock of each grade's design file, each run at that clock. Swap requests
# reach the engine in period cycles 50, 51 and 52, and EVENT_COUNT reads are taken after a double strobe and in one.
# A probe bound into the engine prints the cycle of every request and take, and each run must show the generator's.
bench_period = $(shell python3 -c 'import json; print(json.load(open("$(1)"))["clocks"][0]["period_ns"])')
BENCH_PERIOD_1000mhz = $(call bench_period,design.json)
BENCH_PERIOD_1100mhz = $(call bench_period,design_1100mhz.json)
SWAP_BOUNDARY_DIR ?= $(VERIF_DIR)/swap_boundary
SWAP_BOUNDARY_FAILS ?= $(VERIF_DIR)/swap_boundary_fails
SWAP_BOUNDARY_PROBE := tests/swap_boundary/swap_probe.sv
SWAP_BOUNDARY_RUNS = swap_boundary_1000mhz:$(BENCH_PERIOD_1000mhz) swap_boundary_1100mhz:$(BENCH_PERIOD_1100mhz)

swap-boundary-sim:
	rm -rf $(SWAP_BOUNDARY_DIR) && mkdir -p $(SWAP_BOUNDARY_DIR)
	status=0; for run in $(SWAP_BOUNDARY_RUNS); do \
	    name=$${run%:*}; \
	    $(RUN_RTL_SIM) $(RTL_FILES) $(CELL_MODELS) $(SWAP_BOUNDARY_PROBE) tb/gigha_pur_tb.sv --top gigha_pur_tb \
	        +test=$$name +period_ns=$${run#*:} > $(SWAP_BOUNDARY_DIR)/$$name.log 2>&1; \
	    echo "simulator exit $$?" >> $(SWAP_BOUNDARY_DIR)/$$name.log; \
	    python3 tests/swap_boundary/check_run.py $$name $(SWAP_BOUNDARY_DIR)/$$name.log || status=1; \
	done; exit $$status

# The runs must fail an engine that takes a pending request in period cycle 52 or 50, and a read of EVENT_COUNT
# that also counts the words of its take cycle. The 1.0 GHz case at the 1.1 GHz clock passes the bench, but its
# requests miss cycles 51 and 52, and the check must fail it.
SWAP_BOUNDARY_COPIES = $(SWAP_BOUNDARY_FAILS)/copies

swap-boundary-sim-fails:
	rm -rf $(SWAP_BOUNDARY_FAILS) && mkdir -p $(addprefix $(SWAP_BOUNDARY_COPIES)/,cycle_52 cycle_50 count_take)
	python3 tests/swap_boundary/break_copy.py sampling rtl/pur_conv_engine.v --cycle 52 \
	    --output $(SWAP_BOUNDARY_COPIES)/cycle_52/pur_conv_engine.v
	python3 tests/swap_boundary/break_copy.py sampling rtl/pur_conv_engine.v --cycle 50 \
	    --output $(SWAP_BOUNDARY_COPIES)/cycle_50/pur_conv_engine.v
	python3 tests/swap_boundary/break_copy.py count-take rtl/pur_regs.v \
	    --output $(SWAP_BOUNDARY_COPIES)/count_take/pur_regs.v
	@for cycle in 52 50; do \
	    if $(MAKE) --no-print-directory swap-boundary-sim SWAP_BOUNDARY_DIR=$(SWAP_BOUNDARY_FAILS)/cycle_$$cycle \
	        RTL_FILES="$(patsubst rtl/pur_conv_engine.v,$(SWAP_BOUNDARY_COPIES)/cycle_$$cycle/pur_conv_engine.v,$(RTL_FILES))" \
	        > $(SWAP_BOUNDARY_FAILS)/cycle_$$cycle.log 2>&1; \
	    then echo "the swap boundary runs passed an engine that samples in period cycle $$cycle"; exit 1; fi; \
	done
	grep -E "^FAIL  swap_boundary_1[01]00mhz: BENCH FAIL [0-9]+ mismatches" $(SWAP_BOUNDARY_FAILS)/cycle_52.log
	grep -E "^FAIL  swap_boundary_1[01]00mhz: swaps other than the generator's: SWAP TAKEN in cycle [0-9]+, period cycle 52;" \
	    $(SWAP_BOUNDARY_FAILS)/cycle_52.log
	grep -E "^FAIL  swap_boundary_1[01]00mhz: BENCH FAIL [0-9]+ mismatches" $(SWAP_BOUNDARY_FAILS)/cycle_50.log
	@test $$(grep -cE "^FAIL  swap_boundary_1[01]00mhz: BENCH FAIL" $(SWAP_BOUNDARY_FAILS)/cycle_52.log) -eq 2 && \
	    test $$(grep -cE "^FAIL  swap_boundary_1[01]00mhz: BENCH FAIL" $(SWAP_BOUNDARY_FAILS)/cycle_50.log) -eq 2 || \
	    { echo "a sampling copy passed the bench at one of the two clocks"; exit 1; }
	@if $(MAKE) --no-print-directory swap-boundary-sim SWAP_BOUNDARY_DIR=$(SWAP_BOUNDARY_FAILS)/count_take \
	    RTL_FILES="$(patsubst rtl/pur_regs.v,$(SWAP_BOUNDARY_COPIES)/count_take/pur_regs.v,$(RTL_FILES))" \
	    > $(SWAP_BOUNDARY_FAILS)/count_take.log 2>&1; \
	then echo "the swap boundary runs passed a read of EVENT_COUNT that counts its take cycle"; exit 1; fi
	grep -E "^FAIL  swap_boundary_1000mhz: BENCH FAIL 3 mismatches, first: .* EVENT_COUNT read" \
	    $(SWAP_BOUNDARY_FAILS)/count_take.log
	grep -E "^FAIL  swap_boundary_1100mhz: BENCH FAIL 3 mismatches, first: .* EVENT_COUNT read" \
	    $(SWAP_BOUNDARY_FAILS)/count_take.log
	@if $(MAKE) --no-print-directory swap-boundary-sim SWAP_BOUNDARY_DIR=$(SWAP_BOUNDARY_FAILS)/other_clock \
	    SWAP_BOUNDARY_RUNS=swap_boundary_1000mhz:$(BENCH_PERIOD_1100mhz) > $(SWAP_BOUNDARY_FAILS)/other_clock.log 2>&1; \
	then echo "the swap boundary check passed the 1.0 GHz case at the 1.1 GHz clock"; exit 1; fi
	grep -x "BENCH PASS" $(SWAP_BOUNDARY_FAILS)/other_clock/swap_boundary_1000mhz.log
	grep -E "^FAIL  swap_boundary_1000mhz: requests reached the engine in period cycles 50, 52, 53$$" \
	    $(SWAP_BOUNDARY_FAILS)/other_clock.log

.PHONY: swap-boundary-sim swap-boundary-sim-fails

# RUNS AT 908 PS
# The swap shift, lane one and clock gating runs again at the 1.1 GHz grade's bench clock (design_1100mhz.json,
# exactly 908 ps), each in a folder of its own. Every bench run must show that clock. The locked cases keep their bus
# operations placed for 1,002 ps.
SIMS_908_DIR ?= $(VERIF_DIR)/908

sims-908:
	$(MAKE) --no-print-directory swap-shift-sim SWAP_SHIFT_PERIOD=$(BENCH_PERIOD_1100mhz) \
	    SWAP_SHIFT_DIR=$(SIMS_908_DIR)/swap_shift
	$(MAKE) --no-print-directory lane-one-sim GATING_PERIOD=$(BENCH_PERIOD_1100mhz) LANE_ONE_DIR=$(SIMS_908_DIR)/lane_one
	$(MAKE) --no-print-directory gating-sim GATING_PERIOD=$(BENCH_PERIOD_1100mhz) GATING_DIR=$(SIMS_908_DIR)/gating
	@logs="$(SIMS_908_DIR)/swap_shift/swap_shift.log $(SIMS_908_DIR)/lane_one/lane_one.log \
	    $$(ls $(SIMS_908_DIR)/gating/test=*.log)"; \
	if grep -L "^case [a-z_]*: .* clk 0.908 ns$$" $$logs | grep .; then \
	    echo "the bench runs above did not run at 908 ps"; exit 1; fi; \
	echo "$$(echo $$logs | wc -w) bench runs at 908 ps"

.PHONY: sims-908

# POWER WINDOWS
# Chip-enable duty of each SRAM in the power window of each sign-off configuration, on the RTL
POWER_WINDOWS := $(sort $(wildcard signoff/windows/*.toml))
DUTY_DIR ?= $(VERIF_DIR)/duty

duty-windows:
	rm -rf $(DUTY_DIR) && mkdir -p $(DUTY_DIR)
	for config in $(POWER_WINDOWS); do \
	    name=$$(basename $$config .toml); \
	    plusargs=$$(python3 tests/power/duty_table.py plusargs $$config) || exit 1; \
	    $(RUN_RTL_SIM) $(RTL_FILES) $(CELL_MODELS) tests/power/duty_probe.sv tb/gigha_pur_tb.sv --top gigha_pur_tb \
	        $$plusargs +period_ns=$(GATING_PERIOD) > $(DUTY_DIR)/$$name.log 2>&1 \
	        || { tail -n 20 $(DUTY_DIR)/$$name.log; exit 1; }; \
	done
	python3 tests/power/duty_table.py table $(foreach config,$(POWER_WINDOWS),\
	    $(basename $(notdir $(config)))=$(DUTY_DIR)/$(basename $(notdir $(config))).log) | tee $(DUTY_DIR)/duty.txt

.PHONY: duty-windows
