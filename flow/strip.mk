# STRIP DERIVATIVE
# Release 3.1's outline for a column of 16 channels along one ADC edge: at most 92.5 um tall, samples on the west
# edge and every other pin on the east edge (doc/plan.rst, Strip derivative). The RTL, SDC and stage scripts are
# release 3.0's, and only these settings differ.
CONFIG := gigha_pur_strip
BUILD := build/strip
HANDOFF := build/strip/handoff
VIEWS := views/gigha_pur_strip

# SYNTHESIS
# Built at the 1.0 GHz grade, from the project's func SDC with its core_period set ahead of it
GRADES := 1000mhz
STRIP_PERIOD := 1000
SDC_FUNC := $(BUILD)/gigha_pur_func.sdc

# FLOORPLAN
# 326 rows of core, 2.16 um margins: the die is 92.34 um tall
CORE_SIZE := 336.42 88.02
PIN_FILE := constraints/gigha_pur_strip_pins.tcl
# No vertical cut crosses two SRAMs. The weight banks stand diagonally in the middle of the lane array with their
# pin edges facing across a 30 um channel, and the template store stands on the north edge over the fitter's 30 um
# gap between the history banks, which leave 40 um for the east band (doc/plan.rst, Strip derivative, Macros;
# runs/congestion.rst, Strip derivative).
MACRO_PLACES = \
    *u_wbank0* 120.0 0.0 R180 $(WEIGHT_PIN_HALO) $(MACRO_HALO) \
    *u_wbank1* 183.25 41.124 R0 $(WEIGHT_PIN_HALO) $(MACRO_HALO) \
    *u_hist_even* 233.0 0.0 MY $(MACRO_HALO) $(MACRO_HALO) \
    *u_hist_odd* 279.72 0.0 R0 $(MACRO_HALO) $(MACRO_HALO) \
    *u_template* 256.36 64.164 R0 $(TEMPLATE_PIN_HALO) $(MACRO_HALO)
SOFT_BLOCKAGES :=
# Every other M6 strap of release 3.0's grid: the strip's horizontal layers carry 35% more wire than release 3.0's,
# and static IR drop has the margin (doc/plan.rst, Strip derivative, Power grid).
PDN_M6_PITCH := 8.64
# The first global route is clear at seeds 1 to 4, and the route after repair at seeds 2 to 4; at seed 1 it left
# 1 track at the even history bank's back edge (runs/congestion.rst, Strip derivative). The flow takes the lowest
# seed whose route after repair is clear.
PLACE_SEED := 2
# Routability-driven placement counts the capacity that global routing holds back (ROUTING_ADJUSTMENT).
PLACE_ROUTING_ADJUSTMENT := M2 0.35 M3 0.30 M4 0.25 M5 0.15 M6 0.10 M7 0.10

# CLOCK TREE
# A tree level's delay varies more along the strip, so each SRAM's tap climbs until it leads the registers by at
# least 65 ps at SS and 32 ps at FF on placement estimates, inside the windows with room for routing.
SRAM_CLOCK_OFFSET_AIM := 65 32
# The scan_en port is 170 um from the middle of its loads, so the tree gets a trunk with a buffer at most every 60 um.
SCAN_ENABLE_TRUNK_STEP := 60
# Placement's repair buffers scan_en with inverter pairs as well, and those must not stay under the tree's leaves.
SCAN_ENABLE_INVERTERS := 1

$(SDC_FUNC): constraints/gigha_pur_func.sdc flow/strip.mk
	@mkdir -p $(@D)
	{ echo 'set core_period $(STRIP_PERIOD)'; cat $<; } > $@.tmp
	mv $@.tmp $@

$(BUILD)/synth.md5: $(SDC_FUNC)

# CHECKS
# The floorplan check holds the strip to its own pin sides and outline, and make targets to 52 to 56% utilization.
FLOORPLAN_PART := strip
UTILIZATION_TOLERANCE := 2
FLOORPLAN_FAILS_CASE := tests/cases/bad_strip_floorplan
VERIF_DIR := build/strip/verif
# The strip's scan_en tree must have no inverter chain under a leaf.
SCAN_ENABLE_KNOWN_CHAINS := 0

# SIGN-OFF
# Release 1.3's pin comparison does not apply to the strip's outline.
SIGNOFF_CONFIGS := gigha_pur_strip
SIGNOFF_CHECKS := scan-sim four-state targets check-spares equivalence-clone equivalence-clone-fails \
    count-wrap-gatesim count-wrap-gatesim-fails check-views check-views-fails scan-enable-depth
README_PICTURE := runs/strip_routed.png
