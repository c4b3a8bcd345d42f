FLOW_DIR ?= $(BUILD)/flow
SYNTH_NETLIST ?= $(BUILD)/synth/wolin_mxb.v
FLOW_SDC ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# floorplan
# The outline is sized from the placed cell area (standard cells and taps, um2) of a trial placement of the
# depth-2 netlist, so that cells and macros fill the utilization's share of the core. Band heights (um) are
# those of a 460 x 271 um core and are scaled together to the height that the outline leaves beside the
# macro band.
PLACED_CELL_AREA = 29150
UTILIZATION = 56
UTILIZATION_TOLERANCE = 3
ASPECT_RATIO = 1.7
MACRO_KEEPOUT = 2
# space between the banks of a reorder column, um (five M4 tracks). Abutted, the bank above stood too close to
# the wires that reach the uppermost pins of the bank below, and the detailed router left an M4 spacing
# violation at each of those 24 pins (r12 trial); parted, it left none (r12).
BANK_GAP = 0.24
NORTH_BAND = 14
MIDDLE_BAND = 32
SOUTH_BAND = 34
CORE_MARGIN = 2.16
# supply grid
# SUPPLY_PATCHES = 1 adds M5 straps at row ends beside the memories (flow/pdn_ends.tcl), VDD straps on M6
# along the core's lower and upper edges and twice the M5 straps over the request buffer memories. In the
# sign-off it took the static drop from 4.82% to 2.18% on VDD and from 4.96% to 2.83% on VSS; without
# FREE_TAP_DELAY setup at SS then fell from +5.7 to -10.4 ps (r18 trial t4). END_REACH is the distance from a
# row end to an M2 to M5 via stack of its rail beyond which the row end gets a strap, um.
SUPPLY_PATCHES = 1
END_REACH = 1.35
# SUPPLY_TAPS = 1 adds a VSS strap on M6 along the core's lower edge, and short M5 straps where a rail's
# modelled drop from the cells' power exceeds TAP_DROP mV (flow/pdn_taps.tcl, before global routing); the
# rails are modelled at TAP_RAIL_OHMS per um, taps go on free tracks within TAP_SEARCH um of the worst point,
# and the data inputs toggle TAP_INPUT_ACTIVITY of the cycles in the power that sets them. It is off: in
# r20's trials the drop met 2% on both rails, but setup missed by 8.5 ps after the ECO stage.
SUPPLY_TAPS = 0
TAP_DROP = 1.5
TAP_RAIL_OHMS = 28
TAP_SEARCH = 1.5
TAP_INPUT_ACTIVITY = 0.5

# placement
# The target density is the utilization, so that the placer spreads the cells over all logic channels; at
# 0.70 it crowded the channels beside the centre, where global routing then ran out of tracks (r06).
PLACE_DENSITY = 0.56
# ratio of routing demand to capacity that the placer's swelling of cells aims at; at 1.0 the detailed
# router left 58,357 violations (r06), at 0.8 it left 2,828 (r09)
PLACE_ROUTABILITY_TARGET = 0.8
# share of each signal layer's tracks that placement and global routing hold back for pin access and vias;
# at 0.2 global routing left 1,298 gcell edges short of tracks (r09), so none is held back
ROUTE_LAYER_ADJUSTMENT = 0
# share of the tracks of MACRO_BAND_LAYERS held back over the macro band in global routing, and in placement
# too with MACRO_BAND_IN_PLACEMENT = 1. With all of M6 offered there, the global routes filled it to about 90%
# of its tracks over the lower three bank rows of the centre columns, and the detailed router left 2,355
# violations, most of them there (r10, r11). Holding back 0.2 in placement and global routing left 24 (r12
# trial), and 0.3 left 26 with 410 gcell edges over the capacity left, against 71 at 0.2.
MACRO_BAND_LAYERS = M6
MACRO_BAND_ADJUSTMENT = 0.2
MACRO_BAND_IN_PLACEMENT = 1
# sites kept free on each side of every response lane cell in placement
LANE_PADDING = 0
# Fences hold each region to its strip during global placement (1) or not (0); FENCE_GAP is the free lane
# between neighbouring fences, um. With fences the crossbars' paths missed by about 110 ps after the clock
# tree (r06), so they are off.
FENCES = 0
FENCE_GAP = 2
# units of a port region that its fence holds (a name such as u_lane, or empty for all); with a name, the
# channel pairs get no fence
FENCE_UNITS =
# height of the band under the north pins, um, to which each port's ingress registers are held during the
# global placement (see flow/port_fences.tcl); 0 holds none. At 18 um, with the output queue's registers held
# there too, the clock tree's setup WNS was -9.6 ps (r12: -88.2 ps), but global routing left 476 gcell edges
# over the capacity given and -105.8 ps; with the ingress registers alone it left 52 edges and -158.3 ps
# (r13 trials), so none is held.
PORT_REGISTER_BAND = 0
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7

# scan
XBAR_CHAINS = 16
RING_CHAINS = 1

# clock tree
# Clock buffers, the trunk's buffers and the regional gates are SLVT, which repairs may not use. Slew and
# skew are at SS.
TRUNK_LAYERS = M6-M7
# Taps stand where CLOCK_TAPS puts them (see flow/cts.tcl), moved CLOCK_TAP_PULL of the way toward the branch
# point. On the placement of the macro band's hold-back, taps at their sinks' medians gave a latest arrival of
# 590.7 ps at SS after the tree, taps in the strips 535.0 ps, and taps in the strips moved 0.3, 0.5, 0.7 and
# 0.9 of the way 508.7, 473.3, 450.5 and 462.3 ps (estimated wires, r12 trials).
CLOCK_TAPS = strip
CLOCK_TAP_PULL = 0.7
CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_SL
CLOCK_TAP_CELL = BUFx12f_ASAP7_75t_SL
CLOCK_GATE_CELL = ICGx4_ASAP7_75t_SL
CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
CLOCK_SINK_SLEW = 55
# slew aim of the tree from the branch point to the taps, whose sinks are the gates and tap buffers
CLOCK_BRANCH_SLEW = 55
# buffers on the trunk between the pin's buffer and the branch point
TRUNK_REPEATERS = 0
# buffer after each ungated port tap once the tree is built, or empty for none; with SUPPLY_PATCHES = 1,
# BUFx12f moved those taps about 14 ps later and the setup WNS after the tree from -68.2 to -52.9 ps (r19)
FREE_TAP_DELAY = BUFx12f_ASAP7_75t_SL
# one of CLOCK_BUFFERS that delays the clock of each register that an input port path reaches with less than
# INPUT_CLOCK_SLACK ps of setup at SS once the tree is built, or empty for none; tried in r20 (trial t12)
INPUT_CLOCK_DELAY =
INPUT_CLOCK_SLACK = 0
CLOCK_RC_LAYER = M5
CLOCK_MAX_SKEW = 20

# slew and capacitance repair aim this many percent under the limits (see flow/repair.tcl), so that the
# scan enable's tree keeps its slews under the limit once routed
SLEW_MARGIN = 10
CAP_MARGIN = 0

# timing repair from the clock tree on, in ps
SETUP_MARGIN = 10
HOLD_MARGIN = 20

# routing
# Detailed routing starts only from global routes with at most ROUTE_OVERFLOW_LIMIT gcell edges over the
# capacity that the router was given, which the macro band's hold-back lowers: 80 such edges were left after
# the repairs in r12, none of them short of the layer's own tracks, and the detailed router closed from 112
# and 131 (r14 trials), from 229 (r15) and from 342 (r21) with no violation; the edges of r21 lie over the
# macro band, where M6 is held back, and all have free tracks. A detailed route that has not closed in two
# hours stops with its violations left; they stand in signoff/pending.
GLOBAL_ROUTE_ITERATIONS = 150
ROUTE_OVERFLOW_LIMIT = 600
ROUTE_REPAIR_ROUNDS = 3
ROUTE_ITERATIONS = 64
ROUTE_TIME_LIMIT = 7200

# ECO on the routed database
# Rounds of repair on extracted wires, each routed in detail again; margins in ps; the time limit in s
# holds for all the rounds' detailed routes together. On the crowded layout of r10 both rounds brought
# router violations and were taken back. On the routes of the macro band's hold-back two rounds took setup
# from -64.0 to -24.3 ps at SS and hold at FF from -12.7 to +8.1 ps without a new router violation (r12
# trial); in r12 they took setup from -23.2 to -21.4 ps (TNS -461.5 to -42.2 ps) and hold from +13.3 to
# +20.0 ps, on the flow's extracted reading.
ECO_ROUNDS = 2
# one of CLOCK_BUFFERS that the ECO puts before the clock of each register that an input port reaches with
# less than ECO_INPUT_CLOCK_SLACK ps of setup at SS, where its own paths have ECO_INPUT_CLOCK_ROOM ps to spare
# (see flow/eco.tcl), or empty for none
ECO_INPUT_CLOCK_DELAY =
ECO_INPUT_CLOCK_SLACK = 10
ECO_INPUT_CLOCK_ROOM = 40
# The flow's extraction read the input port paths about 10 ps faster than the sign-off did on r14's layout
# (-6.5 against -16.9 ps), so the ECO aims 15 ps above zero. Hold buffers on the paths under this margin
# are taken out first where the fast corner's hold allows it (flow/eco.tcl).
ECO_SETUP_MARGIN = 15
ECO_HOLD_MARGIN = 20
ECO_TIME_LIMIT = 3600

# final
# Gaps are filled with decoupling cells first, then with the filler cells of two and one sites. With the
# filler cells alone the layout held 1.94 million instances, 1.85 million of them fillers, and the final
# database was 958 MB (r10); with the decoupling cells the fill is 348,000 instances, and the database read
# from the DEF 384 MB (r11).
FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

export FLOW_DIR SYNTH_NETLIST FLOW_SDC PLATFORM_DIR
export PLACED_CELL_AREA UTILIZATION ASPECT_RATIO MACRO_KEEPOUT BANK_GAP NORTH_BAND MIDDLE_BAND SOUTH_BAND CORE_MARGIN SUPPLY_PATCHES END_REACH
export SUPPLY_TAPS TAP_DROP TAP_RAIL_OHMS TAP_SEARCH TAP_INPUT_ACTIVITY
export PLACE_DENSITY PLACE_ROUTABILITY_TARGET ROUTE_LAYER_ADJUSTMENT MACRO_BAND_LAYERS MACRO_BAND_ADJUSTMENT MACRO_BAND_IN_PLACEMENT LANE_PADDING FENCES FENCE_GAP FENCE_UNITS PORT_REGISTER_BAND SIGNAL_LAYERS CLOCK_LAYERS XBAR_CHAINS RING_CHAINS
export CLOCK_RC_LAYER TRUNK_LAYERS CLOCK_TAPS CLOCK_TAP_PULL CLOCK_TRUNK_CELL CLOCK_TAP_CELL CLOCK_GATE_CELL CLOCK_BUFFERS CLOCK_SINK_SLEW CLOCK_BRANCH_SLEW TRUNK_REPEATERS FREE_TAP_DELAY INPUT_CLOCK_DELAY INPUT_CLOCK_SLACK CLOCK_MAX_SKEW
export SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN GLOBAL_ROUTE_ITERATIONS ROUTE_OVERFLOW_LIMIT ROUTE_REPAIR_ROUNDS ROUTE_ITERATIONS
export ECO_INPUT_CLOCK_DELAY ECO_INPUT_CLOCK_SLACK ECO_INPUT_CLOCK_ROOM ROUTE_TIME_LIMIT ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_TIME_LIMIT FILL_CELLS

.PHONY: floorplan scan place cts route eco final picture congestion check-floorplan

floorplan: $(FLOW_DIR)/1_floorplan.odb
scan: $(FLOW_DIR)/2_scan.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
final: $(FLOW_DIR)/6_final.gds
picture: doc/layout.png
congestion: $(FLOW_DIR)/reports/congestion.rpt

# each stage runs in its own session and leaves a checkpoint and a log
# A script run in several sessions takes their settings as environment words (2) and a suffix for the
# session's name and log (3).
define run_stage
	@mkdir -p $(FLOW_DIR)
	@echo "stage $(1)$(3)"
	@start=$$(date +%s); \
	if $(2) $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1)$(3).log 2>&1; then \
	  echo "stage $(1)$(3) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(FLOW_DIR)/$(1)$(3).log; echo "stage $(1)$(3) failed, see $(FLOW_DIR)/$(1)$(3).log"; exit 1; \
	fi
endef

# timing and the clock by region, one corner a session
define corner_reports
	@for corner in slow fast; do \
	  CORNER=$$corner STAGE=$(1) $(2) $(PNR) flow/clock_report.tcl > $(FLOW_DIR)/$(1)_report_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1)_report_$$corner.log; exit 1; }; \
	  cat $(FLOW_DIR)/reports/$(1)_clock_$$corner.txt; \
	done
endef

$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_SDC) flow/libraries.tcl flow/rc.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_ends.tcl flow/flow.mk
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb flow/scan.tcl
	$(call run_stage,scan)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_scan.odb flow/place.tcl tools/pnr.tcl flow/stitch.tcl flow/bands.tcl flow/fences.tcl flow/regions.tcl flow/port_fences.tcl flow/adjust.tcl flow/repair.tcl
	$(call run_stage,place)

$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb flow/cts.tcl flow/bands.tcl flow/clock_report.tcl flow/repair.tcl
	$(call run_stage,cts)
	$(call corner_reports,4_cts)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_cts.odb flow/route.tcl flow/pdn_taps.tcl tools/pnr.tcl flow/bands.tcl flow/adjust.tcl flow/repair.tcl
	$(call run_stage,route)

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/5_route.odb flow/eco.tcl tools/pnr.tcl flow/repair.tcl
	$(call run_stage,eco)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_eco.odb flow/final.tcl tools/pnr.tcl flow/clock_report.tcl
	$(call run_stage,final)
	$(call corner_reports,6_final,SPEF=$(FLOW_DIR)/6_final.spef)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb

# the merged layout is streamed by the open layout viewer, with the platform's cell layouts
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	klayout -zz -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -2 $(FLOW_DIR)/gds.log

$(FLOW_DIR)/reports/congestion.rpt: $(FLOW_DIR)/3_place.odb flow/congestion.tcl
	$(call run_stage,congestion)

# the picture is drawn by the open tool from the final DEF
# A script error leaves the window open instead of ending the session, hence the time limit, and a failed
# image write is only a warning, hence the test for the file.
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
	  && test -s $@ || (tail -20 $(FLOW_DIR)/picture.log; echo "no picture written"; exit 1)

# the README's copy is scaled down (ImageMagick), since the viewer draws no cells at small widths
doc/layout.png: $(FLOW_DIR)/layout.png
	convert $< -resize 1000x -colors 64 $@

# hand-off views for chip integration, outside continuous integration
# Each corner's timing view is written in a session of its own, since with both corners loaded the fast
# view can take the slow corner's delays. The constraints are written with both corners loaded, as in the
# final stage, so that each port budget's reference register is the one nearest the mean clock arrival at
# both corners.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/handoff.tcl flow/libraries.tcl flow/rc.tcl
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/wolin_mxb,_SS.lib _FF.lib .lef _func.sdc _shift.sdc .v .spef .gds)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/wolin_mxb_SS.lib: $(HANDOFF_INPUTS) constraints/func.sdc
	@mkdir -p $(@D)
	$(call run_stage,handoff,HANDOFF_VIEW=timing CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR),_slow)

$(HANDOFF_DIR)/wolin_mxb_FF.lib: $(HANDOFF_INPUTS) constraints/func.sdc
	@mkdir -p $(@D)
	$(call run_stage,handoff,HANDOFF_VIEW=timing CORNER=fast HANDOFF_DIR=$(HANDOFF_DIR),_fast)

$(addprefix $(HANDOFF_DIR)/wolin_mxb,.lef _func.sdc _shift.sdc) &: $(HANDOFF_INPUTS) constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	$(call run_stage,handoff,HANDOFF_VIEW=abstract CORNER='slow fast' HANDOFF_DIR=$(HANDOFF_DIR),_abstract)

$(HANDOFF_DIR)/wolin_mxb.%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# the check is seen to fail on a bad floorplan in every one of its parts
check-floorplan: $(FLOW_DIR)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_DIR)/3_place.def --settings flow/flow.mk
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings tests/cases/floorplan_bad.mk \
	  --expect-fail utilization,macros,keepouts,pins,chains,layers
