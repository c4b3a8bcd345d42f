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
# space between the banks of a reorder column, um (five M4 tracks), so that the wires that reach the
# uppermost pins of the bank below keep their M4 spacing to the bank above
BANK_GAP = 0.24
NORTH_BAND = 14
MIDDLE_BAND = 32
SOUTH_BAND = 34
CORE_MARGIN = 2.16
# supply grid
# SUPPLY_PATCHES = 1 adds M5 straps at row ends beside the memories (flow/pdn_ends.tcl), VDD straps on M6
# along the core's lower and upper edges and twice the M5 straps over the request buffer memories. In the
# sign-off it roughly halves the static drop. END_REACH is the distance from a row end to an M2 to M5 via
# stack of its rail beyond which the row end gets a strap, um.
SUPPLY_PATCHES = 1
END_REACH = 1.35
# SUPPLY_TAPS = 1 adds a VSS strap on M6 along the core's lower edge, and short M5 straps where a rail's
# modelled drop from the cells' power exceeds TAP_DROP mV (flow/pdn_taps.tcl, before global routing); the
# rails are modelled at TAP_RAIL_OHMS per um, taps go on free tracks within TAP_SEARCH um of the worst point,
# and the data inputs toggle TAP_INPUT_ACTIVITY of the cycles in the power that sets them.
SUPPLY_TAPS = 1
TAP_DROP = 1.5
TAP_RAIL_OHMS = 28
TAP_SEARCH = 1.5
TAP_INPUT_ACTIVITY = 0.5
# TAP_ROW_ENDS = 1 draws the M6 straps that stop short of the core's left and right edges on to them, so that
# taps can reach the row ends there (flow/pdn_taps.tcl)
TAP_ROW_ENDS = 0

# placement
# The target density is the utilization, so that the placer spreads the cells over all logic channels rather
# than crowding those beside the centre, where global routing runs out of tracks.
PLACE_DENSITY = 0.56
# ratio of routing demand to capacity that the placer's swelling of cells aims at
PLACE_ROUTABILITY_TARGET = 0.8
# share of each signal layer's tracks that placement and global routing hold back for pin access and vias;
# none, since global routing needs all of them
ROUTE_LAYER_ADJUSTMENT = 0
# share of the tracks of MACRO_BAND_LAYERS held back over the macro band in global routing, and in placement
# too with MACRO_BAND_IN_PLACEMENT = 1 (see flow/adjust.tcl)
MACRO_BAND_LAYERS = M6
MACRO_BAND_ADJUSTMENT = 0.2
MACRO_BAND_IN_PLACEMENT = 1
# sites kept free on each side of every response lane cell in placement
LANE_PADDING = 0
# Fences hold each region to its strip during global placement (1) or not (0); FENCE_GAP is the free lane
# between neighbouring fences, um. They are off, since the crossbars' paths run across the strips.
FENCES = 0
FENCE_GAP = 2
# units of a port region that its fence holds (a name such as u_lane, or empty for all); with a name, the
# channel pairs get no fence
FENCE_UNITS =
# width of the boxes under the north pins, um, to which each port's control registers are held during the
# global placement (see flow/port_fences.tcl), or 0 for none
PORT_FENCE_WIDTH = 8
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
# point, where the latest arrival is lowest.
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
# buffer after each ungated port tap once the tree is built, for the input ports' setup, or empty for none;
# it clocks those taps about 14 ps later at SS, and the ECO can take a tap's own buffer out again
FREE_TAP_DELAY = BUFx12f_ASAP7_75t_SL
# one of CLOCK_BUFFERS that delays the clock of each register that an input port path reaches with less than
# INPUT_CLOCK_SLACK ps of setup at SS once the tree is built, or empty for none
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
# capacity that the router was given. The macro band's hold-back lowers that capacity below the layers' own
# tracks, and the detailed router closes such edges where free tracks remain. A detailed route that has not
# closed in ROUTE_TIME_LIMIT seconds stops with its violations left, which then stand in signoff/pending.
GLOBAL_ROUTE_ITERATIONS = 150
ROUTE_OVERFLOW_LIMIT = 1500
ROUTE_REPAIR_ROUNDS = 3
ROUTE_ITERATIONS = 64
ROUTE_TIME_LIMIT = 7200

# ECO on the routed database
# Rounds of repair on extracted wires, each routed in detail again; margins in ps; the time limit in s
# holds for all the rounds' detailed routes together. The rounds after the second mend the slews of the
# nets that the detailed router leads round the centre columns.
ECO_ROUNDS = 6
# one of CLOCK_BUFFERS that the ECO chains before the clock of each register that an input port reaches with
# less than ECO_INPUT_CLOCK_SLACK ps of setup at SS, one for each ECO_INPUT_CLOCK_STEP ps that it lacks, at
# most ECO_INPUT_CLOCK_STAGES and as many as leave its own paths ECO_INPUT_CLOCK_ROOM ps (see flow/eco.tcl),
# or empty for none
ECO_INPUT_CLOCK_DELAY = BUFx4_ASAP7_75t_SL
ECO_INPUT_CLOCK_SLACK = 15
ECO_INPUT_CLOCK_STEP = 23
ECO_INPUT_CLOCK_STAGES = 2
ECO_INPUT_CLOCK_ROOM = 15
# ps after the mean arrival at the port registers at SS beyond which the ECO takes the buffer out of an
# ungated port tap and moves a port register to an earlier leaf of its tree within ECO_PORT_SKEW_REACH um, one
# whose registers arrive ECO_PORT_SKEW_GUARD ps inside that (see flow/eco.tcl), or empty for none; the chains
# above stop ECO_PORT_SKEW_GUARD ps inside it
ECO_PORT_SKEW_AIM = 38
ECO_PORT_SKEW_GUARD = 10
ECO_PORT_SKEW_REACH = 80
# The flow's extraction reads the input port paths about 10 ps faster than the sign-off, so the ECO aims
# 15 ps above zero. Hold buffers on the paths under this margin are taken out first where the fast corner's
# hold allows it (flow/eco.tcl).
ECO_SETUP_MARGIN = 15
ECO_HOLD_MARGIN = 20
ECO_TIME_LIMIT = 3600
# 1 moves the clock pin's input buffer over the nearest VDD strap of M5 after the repairs (see flow/eco.tcl)
ECO_TRUNK_ON_SUPPLY = 1

# final
# Gaps are filled with decoupling cells first, then with the filler cells of two and one sites, which keeps
# the fill to about 350,000 instances.
FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

export FLOW_DIR SYNTH_NETLIST FLOW_SDC PLATFORM_DIR
export PLACED_CELL_AREA UTILIZATION ASPECT_RATIO MACRO_KEEPOUT BANK_GAP NORTH_BAND MIDDLE_BAND SOUTH_BAND CORE_MARGIN SUPPLY_PATCHES END_REACH
export SUPPLY_TAPS TAP_DROP TAP_RAIL_OHMS TAP_SEARCH TAP_INPUT_ACTIVITY TAP_ROW_ENDS
export PLACE_DENSITY PLACE_ROUTABILITY_TARGET ROUTE_LAYER_ADJUSTMENT MACRO_BAND_LAYERS MACRO_BAND_ADJUSTMENT MACRO_BAND_IN_PLACEMENT LANE_PADDING FENCES FENCE_GAP FENCE_UNITS PORT_FENCE_WIDTH SIGNAL_LAYERS CLOCK_LAYERS XBAR_CHAINS RING_CHAINS
export CLOCK_RC_LAYER TRUNK_LAYERS CLOCK_TAPS CLOCK_TAP_PULL CLOCK_TRUNK_CELL CLOCK_TAP_CELL CLOCK_GATE_CELL CLOCK_BUFFERS CLOCK_SINK_SLEW CLOCK_BRANCH_SLEW TRUNK_REPEATERS FREE_TAP_DELAY INPUT_CLOCK_DELAY INPUT_CLOCK_SLACK CLOCK_MAX_SKEW
export SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN GLOBAL_ROUTE_ITERATIONS ROUTE_OVERFLOW_LIMIT ROUTE_REPAIR_ROUNDS ROUTE_ITERATIONS
export ECO_INPUT_CLOCK_DELAY ECO_INPUT_CLOCK_SLACK ECO_INPUT_CLOCK_STEP ECO_INPUT_CLOCK_STAGES ECO_INPUT_CLOCK_ROOM ECO_PORT_SKEW_AIM ECO_PORT_SKEW_GUARD ECO_PORT_SKEW_REACH ROUTE_TIME_LIMIT ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_TIME_LIMIT ECO_TRUNK_ON_SUPPLY FILL_CELLS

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
# The DEF's rule has no recipe of its own, so make does not see it change within a run; the GDS and the
# picture follow the final database as well.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def flow/gds.py
	klayout -zz -r flow/gds.py > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@tail -2 $(FLOW_DIR)/gds.log

$(FLOW_DIR)/reports/congestion.rpt: $(FLOW_DIR)/3_place.odb flow/congestion.tcl
	$(call run_stage,congestion)

# the picture is drawn by the open tool from the final DEF
# A script error leaves the window open instead of ending the session, hence the time limit, and a failed
# image write is only a warning, hence the test for the file.
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def flow/picture.tcl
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
