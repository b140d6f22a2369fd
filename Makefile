include tools/flow.mk

LANE := carabid_lane
TOP := carabid
lane = $(LANE)
top := $(TOP)
BUILD := build

export PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# SRAM views come from the platform where it has them, as sign-off takes
# them, and from the kit otherwise.
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_lef = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef) $(SRAM)/lef/$(1).lef)
sram_gds = $(firstword $(wildcard $(PLATFORM_DIR)/gds/$(1).gds) $(SRAM)/gds/$(1).gds)
sram_lib_at = $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)_$(2).lib) $(SRAM)/lib/$(1)_$(2).lib)
sram_lib = $(call sram_lib_at,$(1),slow_1p08V_125C)
CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# The GDS merge runs in a Python that has KLayout's module.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# CORNERS
# Cells and SRAMs share the slow and typical conditions. The fast SRAM
# views are characterized at -55 C, the cells at -40 C.
CELL_LIB_SLOW := $(SLOW_LIB_FILES)
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER_SLOW := slow_1p08V_125C
SRAM_CORNER_TYP := typ_1p20V_25C
SRAM_CORNER_FAST := fast_1p32V_m55C
corner_libs = $(CELL_LIB_$(2)) $(foreach m,$($(1)_MACROS),$(call sram_lib_at,$(m),$(SRAM_CORNER_$(2))))
lower = $(subst SLOW,slow,$(subst TYP,typ,$(subst FAST,fast,$(1))))
space := $(subst x, ,x)
commas = $(subst $(space),$(comma),$(strip $(1)))
comma := ,

.DELETE_ON_ERROR:
.SECONDEXPANSION:
.PHONY: FORCE place synth-lane synth-top floorplan-lane floorplan-top scan-lane scan-top \
  pdn-lane pdn-top spares-lane spares-top global-place-lane global-place-top stitch-lane stitch-top \
  place-lane place-top cts-lane global-route-lane route-lane trim-lane fill-lane final-lane gds-lane \
  cts-top global-route-top route-top trim-top fill-top base-top eco-top eco-frozen final-top gds-top \
  abstract-lane base-lane eco-lane test-equivalence-eco-lane eco-frozen-lane check-frozen-lane release-1-4 release-1-5 pictures routed-pictures large-pictures final signoff check-floorplan test-check-floorplan clean

place: place-lane place-top

# DESIGNS
$(LANE)_FLOW := flow/lane
$(LANE)_RTL := $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
$(LANE)_SDC := constraints/$(LANE).sdc
$(LANE)_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
$(LANE)_MACRO_LEFS := $(foreach m,$($(LANE)_MACROS),$(call sram_lef,$(m)))
$(LANE)_MACRO_LIBS := $(foreach m,$($(LANE)_MACROS),$(call sram_lib,$(m)))
$(LANE)_MACRO_GDS := $(foreach m,$($(LANE)_MACROS),$(call sram_gds,$(m)))
$(foreach c,SLOW TYP FAST,$(eval $(LANE)_LIBS_$(c) := $(call corner_libs,$(LANE),$(c))))

# The top reads each lane as a block, by the views written from the
# routed lane.
LANE_VIEWS := $(BUILD)/$(LANE)/abstract
$(TOP)_FLOW := flow/top
$(TOP)_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/lane/$(LANE).sv
$(TOP)_SDC := constraints/$(TOP).sdc
$(TOP)_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
$(TOP)_MACRO_LEFS := $(foreach m,$($(TOP)_MACROS),$(call sram_lef,$(m))) $(LANE_VIEWS)/$(LANE).lef
$(TOP)_MACRO_LIBS := $(foreach m,$($(TOP)_MACROS),$(call sram_lib,$(m))) $(LANE_VIEWS)/$(LANE)_slow.lib
$(TOP)_MACRO_GDS := $(foreach m,$($(TOP)_MACROS),$(call sram_gds,$(m))) $(BUILD)/$(LANE)/final.gds
$(TOP)_BLACKBOXES := $(LANE)
$(TOP)_STITCH_INPUTS := $(BUILD)/$(LANE)/place.odb
$(foreach c,SLOW TYP FAST,$(eval $(TOP)_LIBS_$(c) := $(call corner_libs,$(TOP),$(c)) $(LANE_VIEWS)/$(LANE)_$(call lower,$(c)).lib))

$(LANE)_LAYOUT_RTL := $($(LANE)_RTL)
$(TOP)_LAYOUT_RTL := $($(TOP)_RTL)
$(LANE)_ROUTED := final
$(TOP)_ROUTED := final

# RELEASE 1.1 OF THE TOP
# Release 1.1 took the top's routed layout of release 1.0, built from the
# RTL whose changed files are kept in rtl/base/, to the current RTL by an
# ECO. That build stays under its own folder as the record of the release:
# make base-top eco-top. Its design name is the top's, and every setting
# is the top's. Release 1.7 changed the ports of the top's units, so the
# base no longer elaborates from rtl/base/ with the current files: run it
# at commit eb4bfce.
BASE := $(TOP)_base
$(BASE)_NAME := $(TOP)
$(BASE)_LAYOUT_RTL := $(foreach file,$($(TOP)_RTL),$(or $(wildcard rtl/base/$(notdir $(file))),$(file)))
$(BASE)_ROUTED := base
design_name = $(or $($(1)_NAME),$(1))

# SYNTHESIS
# Scan flops, latches, clock gates and hold cells are left to the layout
# steps, and tristate, antenna and fill cells never serve the logic.
DONT_USE_CELLS := sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold \
  sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*

# FLOORPLAN
# The channel between lanes at the top also sets the lanes' strap pitch.
LANE_CHANNEL := 20
$(LANE)_LAYERS := MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
# The lane is sized for 53% starting utilization of the netlist that enters
# global placement, spare groups included. Release 1.6 kept release 1.4's
# outline, 997.44 um wide, which started at 53.85%.
LANE_SPARE_SHARE := 1.3
$(LANE)_floorplan := CORE_UTILIZATION=53 SPARE_SHARE=$(LANE_SPARE_SHARE) ASPECT_RATIO=1.5 CORE_MARGIN_X=7.68 CORE_MARGIN_Y=7.56 \
  MACRO_PIN_HALO=12 MACRO_SIDE_HALO=5 BANK_GAP=5 COLUMN_DENSITY=40 \
  SOUTH_UNITS=u_pixel_in,u_row_buffer,u_history,u_patch_gen,u_sampler,u_accum.u_pipe0 \
  PIN_LAYER=Metal4 SCAN_PIN_PITCH=0.96
$(TOP)_LAYERS := MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1
# Four rows under the lanes leave two for the pixel port buffers once the
# lanes' halo is cut out. The clock's delay chains get an area of their own
# under the clock pins, 60 um wide and ten rows high.
CLOCK_AREA := CLOCK_AREA_WIDTH=60 CLOCK_AREA_ROWS=10
$(TOP)_floorplan := CORE_MARGIN_X=7.68 CORE_MARGIN_Y=7.56 MACRO_PIN_HALO=12 MACRO_SIDE_HALO=5 \
  LANE_MASTER=$(LANE) LANE_CHANNEL=$(LANE_CHANNEL) STRIP_UTILIZATION=35 STRIP_MIN_HEIGHT=200 PIN_LAYER=Metal4 SIDE_PIN_LAYER=Metal5 \
  PORT_BUFFER_ROWS=4 $(CLOCK_AREA)

# SCAN
$(LANE)_scan := SCAN_ENABLE=scan_en SCAN_EXCLUDED_CLOCKS=
$(TOP)_scan := SCAN_ENABLE=scan_en SCAN_EXCLUDED_CLOCKS=tck

# POWER GRID
$(LANE)_pdn := LANE_CHANNEL=$(LANE_CHANNEL) STRAP_WIDTH=3.2 STRAP_PITCH=50 STRAP_OFFSET=12 \
  MACRO_STRAP_WIDTH=2.4 MACRO_STRAP_SPACING=3.6 MACRO_STRAP_PITCH=12 MACRO_STRAP_OFFSET=2
$(TOP)_pdn := LANE_MASTER=$(LANE) STRAP_WIDTH=3.2 \
  TOP_STRAP_WIDTH=6.0 TOP_STRAP_SPACING=14 TOP_STRAP_PITCH=40 TOP_STRAP_OFFSET=10 \
  MACRO_STRAP_WIDTH=2.4 MACRO_STRAP_SPACING=3.6 MACRO_STRAP_PITCH=12 MACRO_STRAP_OFFSET=2

# SPARE CELLS
# Each group holds the cells of a small metal-only ECO with its own tie
# cells. The groups' share is of the cell area that enters global
# placement. In the lane 1.3% is 1.13% of the routed cell area and keeps the
# starting utilization within half a point of 53%. The top's layout adds
# more cells to its netlist, so it takes 1.5% to stay above 1% of its routed
# cell area (1.20%). Groups keep 80 um from an SRAM's pin edge, where the
# read registers lie. The flops' clock pins join the core clock net, and
# their RESET_B is tied high.
SPARE_GROUP := $(call commas,sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_inv_1:2 sg13g2_a21oi_1:1 \
  sg13g2_o21ai_1:1 sg13g2_mux2_1:1 sg13g2_dfrbp_1:1 sg13g2_buf_2:1)
SPARE_PREFIX := spare_
SPARES := SPARE_PREFIX=$(SPARE_PREFIX) SPARE_GROUP=$(SPARE_GROUP) MAX_FANOUT=8 \
  TIE_HIGH_CELL=sg13g2_tiehi TIE_HIGH_PIN=L_HI TIE_LOW_CELL=sg13g2_tielo TIE_LOW_PIN=L_LO \
  SPARE_HIGH_PINS=RESET_B SPARE_CLOCK_PIN=CLK SPARE_PIN_CLEARANCE=80
$(LANE)_spares := $(SPARES) SPARE_SHARE=$(LANE_SPARE_SHARE) SPARE_CLOCK=clk
$(TOP)_spares := $(SPARES) SPARE_SHARE=1.5 SPARE_CLOCK=u_clock_reset.u_clock_mux.u_cell/X LANE_MASTER=$(LANE) \
  SPARE_LANE_CLEARANCE=25 SPARE_CHANNEL_CLEARANCE=50

# LANE VIEWS
$(LANE)_abstract := PORT_DRIVERS=0

# PLANNED NETS
# The constants, the scan enable and the reset get trees of at most eight
# loads a driver, the Liberty's fanout limit, built once their loads are
# placed. An SRAM's inputs share a tie cell only within 20 um, since a longer
# tie net breaks the SRAM's slew limit. The bank SRAMs' views give their data
# outputs a capacitance limit of 6.4e-14 pF, which no load meets, so repair
# leaves those nets alone.
PLANNED := MAX_FANOUT=8 TREE_CELL=sg13g2_buf_2 TIE_SPAN=20
$(LANE)_PLANNED := $(PLANNED) PLANNED_TREES=scan_en:0,rst_n:1
$(TOP)_PLANNED := $(PLANNED) PLANNED_TREES=scan_en:0,u_lane0/rst_n:1
SRAM_HELD := RM_IHPSG13_1P_512x64_c2_bm_bist

# GLOBAL PLACEMENT
# The lane's gated clock nets are weighted so that each branch lies together.
CLOCK_GATE := CLOCK_GATE_CELL=sg13g2_slgcp_1
LANE_DENSITY := 0.60
LANE_GATED_WEIGHT := 8
$(LANE)_global_place := PLACE_DENSITY=$(LANE_DENSITY) $(CLOCK_GATE) GATED_CLOCK_WEIGHT=$(LANE_GATED_WEIGHT) $($(LANE)_PLANNED)
$(TOP)_global_place := PLACE_DENSITY=0.60 $(CLOCK_GATE) GATED_CLOCK_WEIGHT=1 $($(TOP)_PLANNED)
# From release 1.6 on, the top's SRAM read nets and collar fail registers are
# weighted eight times, which took the output buffer's collar 310 um nearer
# its macro and sign-off setup from +0.346 to +0.509 ns. Release 1.4's top
# keeps its own setting.
TOP_GLOBAL_PLACE_1_4 := $($(TOP)_global_place)
$(TOP)_global_place += SRAM_READ_MASTERS=RM_IHPSG13_1P_256x* SRAM_READ_WEIGHT=8

# SCAN STITCHING
# A change of clock branch inside a chain costs a lockup latch, which the
# plan prices as 40 um of wire, and a hop over 150 um costs its excess twice.
export PLAN_PYTHON := python3
STITCH := SCAN_CHAINS=32 SCAN_SYNC_FIRST_STAGE=stage1 LOCKUP_CELL=sg13g2_dllrq_1 \
  TIE_HIGH_CELL=sg13g2_tiehi TIE_HIGH_PIN=L_HI
$(LANE)_stitch := $(STITCH) MACRO_PIN_HALO=12 MACRO_SIDE_HALO=5 \
  PLAN_OPTIONS='--long 8 --clock-price 40 --hop-bound 150'
# Each placement round pulls the chains' hops together at sixteen times a
# net's weight, with the gated branches held together as before, and the
# chains are planned again. Rounds stop once the plan gains under 1%.
LANE_SCAN_ROUNDS := 6
LANE_SCAN_WEIGHT := 16
$(LANE)_stitch += PLACE_DENSITY=$(LANE_DENSITY) $(CLOCK_GATE) GATED_CLOCK_WEIGHT=$(LANE_GATED_WEIGHT) \
  SCAN_ROUNDS=$(LANE_SCAN_ROUNDS) SCAN_NET_WEIGHT=$(LANE_SCAN_WEIGHT) SCAN_ROUND_GAIN=0.01 SCAN_ROUND_PLACE=-incremental
$(TOP)_stitch := $(STITCH) LANE_MASTER=$(LANE) LANE_CHAINS=$(BUILD)/$(LANE)/reports/chains.txt MACRO_PIN_HALO=12 \
  PLAN_OPTIONS='--long 8 --clock-price 40 --hop-bound 150 --slack 4'

# PLACEMENT
# In the lane, global placement's buffer trees on nets of at most eight
# sinks are taken out before the repair.
LAYER_ADJUST := LAYER_ADJUST_METAL2=0.65 LAYER_ADJUST_METAL3=0.5 LAYER_ADJUST_UPPER=0.15
$(LANE)_place := $(LAYER_ADJUST) TEST_PORTS=scan_en,test_mode $($(LANE)_PLANNED) SRAM_HELD_OUTPUTS=$(SRAM_HELD) \
  GPL_BUFFER_PREFIX=rebuffer
$(TOP)_place := $(LAYER_ADJUST) TEST_PORTS=scan_en,test_mode $($(TOP)_PLANNED) SRAM_HELD_OUTPUTS=$(SRAM_HELD)

# LAYOUT CELLS
# From the clock tree on, repairs may use delay cells for hold, and never
# scan flops, latches, plain clock gates or cells that serve no logic.
LAYOUT_DONT_USE := sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*
TIMING := CORNERS=slow,fast LAYOUT_DONT_USE=$(call commas,$(LAYOUT_DONT_USE))

# CLOCK TREE
# The lane's mean insertion is 2.2 ns at the slow corner, which the top
# matches at the lane's clock pin. Hold into the SRAM inputs needs 0.1 ns
# in hand at the fast corner. The leaves aim at 0.13 ns of slew at the
# registers, not the libraries' 0.094 ns, which took 0.45 mW off the lane's
# clock network in rendering. A lane SRAM clock pin that the tree taps more
# than 0.05 ns late moves up the tree, and an early one gets delay.
CLOCK_FINE_CELLS := $(call commas,sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16)
CLOCK := $(LAYER_ADJUST) CTS_CLUSTER_SIZE=8 CLOCK_DELAY_CELL=sg13g2_buf_2 \
  CLOCK_FINE_CELLS=$(CLOCK_FINE_CELLS) CLOCK_SINK_SLEW=0.13
REPAIR := SETUP_MARGIN=0.1 HOLD_MARGIN=0.1 DESIGN_MARGIN=15
$(LANE)_cts := $(TIMING) $(CLOCK) $(REPAIR) CTS_MAX_SKEW=0.08 CLOCK_INSERTION=2.2 CLOCK_ROOT_CELL=sg13g2_buf_4 \
  MACRO_LATE_TOLERANCE=0.05
# The top's H-tree reaches the lanes' clock pins at 2.2 ns, and its own
# sinks are balanced to the lanes' registers at 4.4 ns. Four repeaters
# cover each half of the trunk and two each lane's branch. The top's delay
# chains are built of inverter pairs, so that the falling edge, which opens
# the lockup latches, keeps pace with the rising edge.
$(TOP)_cts := $(TIMING) $(CLOCK) $(REPAIR) CTS_MAX_SKEW=0.08 LANE_PIN_INSERTION=2.2 CLOCK_INSERTION=4.4 \
  CLOCK_ROOT_CELL=sg13g2_inv_2 \
  LANE_MASTER=$(LANE) CLOCK_MUX=u_clock_reset.u_clock_mux.u_cell CLOCK_GATE_CELL=sg13g2_slgcp_1 \
  TRUNK_CELL=sg13g2_buf_8 TRUNK_REPEATERS=4 LANE_REPEATERS=2 MACRO_PIN_HALO=12 DIODE_CELL=sg13g2_antennanp \
  $(CLOCK_AREA)
$(LANE)_cts += SPARE_PREFIX=$(SPARE_PREFIX)
$(TOP)_cts += SPARE_PREFIX=$(SPARE_PREFIX)

# GLOBAL ROUTE
# Sign-off read an SRAM read path at the top up to 0.28 ns slower than the
# router's estimate, so from here on setup keeps 0.4 ns in hand for the
# guard band of 0.35 ns.
$(LANE)_global_route := $(TIMING) $(LAYER_ADJUST) $(REPAIR) DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=10 \
  SETUP_MARGIN=0.4
$(TOP)_global_route := $($(LANE)_global_route)
# From release 1.6 on, the lane's global route repairs hold to the routed
# stages' margin of 0.16 ns. At 0.1 ns the fresh lane reached detailed
# routing with 672 endpoints short of 0.16 ns, the routed repair's round
# came out worse at one of them and was undone, and sign-off read hold at
# +0.060 ns. Release 1.4's lane keeps its own setting.
LANE_GLOBAL_ROUTE_1_4 := $($(LANE)_global_route)
$(LANE)_global_route += HOLD_MARGIN=0.16

# DETAILED ROUTE
# Sign-off's own extraction reads hold up to 0.06 ns below the router's, so
# routed hold keeps 0.16 ns in hand for the guard band of 0.10 ns, and the
# SRAMs' clock pins, where most of that gap lies, take 0.04 ns of
# uncertainty more than the specification's 0.05 ns. Its slow corner takes
# 12% more capacitance than the router's, which cost a weak cell on a long
# wire 0.17 ns at the top, so routed setup keeps 0.5 ns in hand.
FILL_CELLS := $(call commas,sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1)
ROUTED_REPAIR := SETUP_MARGIN=0.5 HOLD_MARGIN=0.16 DESIGN_MARGIN=15 \
  SRAM_MASTERS=RM_IHPSG13_* SRAM_HOLD_UNCERTAINTY=0.09
# Flat timing reads the top's port paths from the mean arrival of all
# registers, the lanes' included, which came 0.10 ns later at the slow
# corner and 0.04 ns earlier at the fast one than the top's own mean, so the
# top keeps 0.1 ns more setup and 0.02 ns more hold in hand.
TOP_ROUTED_REPAIR := $(ROUTED_REPAIR) SETUP_MARGIN=0.6 HOLD_MARGIN=0.18
# With release 1.7's lanes, flat timing read the parameter and output ports'
# hold 0.10 ns below the top's own reading at the fast corner, not 0.04, and
# param_tdata[31] came to +0.024 ns against the flat guard band of 0.05 ns.
# The registers behind those ports are repaired with 0.06 ns more hold
# uncertainty.
TOP_ROUTED_REPAIR += PORT_HOLD_PORTS=$(call commas,param_tdata param_tvalid param_tlast out_tready) PORT_HOLD_UNCERTAINTY=0.11
$(LANE)_route := $(TIMING) $(ROUTED_REPAIR) DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=10
$(TOP)_route := $(TIMING) $(TOP_ROUTED_REPAIR) DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=10

# CLOCK TRIM
# Each delay chain of the tree is held to the sinks that set it: the lane's
# by their mean, the top's own by the middle of their window. The chains are
# set at the clock tree, trimmed again there once they are legal, on the
# routed design ahead of its repair, and last after that repair.
$(LANE)_TRIMS := clock_root:2.2:*:mean_arrival
$(TOP)_TRIMS := $(call commas,clock_root:2.2:u_lane*:mean_arrival clock_top_delay:4.4:*:middle_arrival \
  clock_gates_delay:4.4:*:middle_arrival)
$(LANE)_trim := $(TIMING) CLOCK_FINE_CELLS=$(CLOCK_FINE_CELLS) CLOCK_TRIMS=$($(LANE)_TRIMS) \
  $(ROUTED_REPAIR) DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=10
$(TOP)_trim := $(TIMING) CLOCK_FINE_CELLS=$(CLOCK_FINE_CELLS) CLOCK_TRIMS=$($(TOP)_TRIMS) \
  $(TOP_ROUTED_REPAIR) DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=10
$(LANE)_cts += CLOCK_TRIMS=$($(LANE)_TRIMS)
$(TOP)_cts += CLOCK_TRIMS=$($(TOP)_TRIMS)
$(LANE)_route += CLOCK_FINE_CELLS=$(CLOCK_FINE_CELLS) CLOCK_TRIMS=$($(LANE)_TRIMS)
$(TOP)_route += CLOCK_FINE_CELLS=$(CLOCK_FINE_CELLS) CLOCK_TRIMS=$($(TOP)_TRIMS)

# FILL
$(LANE)_fill := $(TIMING) FILL_CELLS=$(FILL_CELLS)
$(TOP)_fill := $($(LANE)_fill)

# ECO
# The edit keeps the clock tree's fanout limit and the chains' balance, taps
# a clock leaf only within 60 um, and repairs only its own cells and nets:
# setup where it lost slack, hold with the routed stages' margin.
$(BASE)_eco := $(TIMING) PATCH=$(BUILD)/$(BASE)/eco/patch.tcl CHAINS=$(BUILD)/$(BASE)/reports/chains.txt \
  LOCKUP_CELL=sg13g2_dllrq_1 MAX_FANOUT=8 CLOCK_TAP_REACH=60 CHAIN_BALANCE=0.02 AREA_PER_PERIOD=20 SETUP_MARGIN=0.4 HOLD_MARGIN=0.15 DESIGN_MARGIN=15 \
  DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=10 FILL_CELLS=$(FILL_CELLS)

# The lane's ECO keeps the routed stages' hold margin, since it ends at the
# lane's final stage. Its setup margin is 0.9 ns, because sign-off read the
# long new wires of release 1.5's cones about 0.5 ns slower than the router
# did (+0.509 ns in the router's reading was -0.0001 ns at sign-off). The
# router's repair stops near +0.79 ns either way, and at a price of 40 it
# buys the last 0.04 ns that sign-off needed above its +0.35 ns guard band.
# PULL_FANOUT bounds the nets whose every pin pulls a new cell into place,
# and EDIT_MAX_SLEW (ns) is the slew to which the new nets are repaired.
$(LANE)_eco := $(TIMING) PATCH=$(BUILD)/$(LANE)_1_5/eco/patch.tcl CHAINS=$(BUILD)/$(LANE)_base/reports/chains.txt \
  LOCKUP_CELL=sg13g2_dllrq_1 MAX_FANOUT=8 PULL_FANOUT=16 EDIT_MAX_SLEW=0.5 CLOCK_TAP_REACH=60 CHAIN_BALANCE=0.02 AREA_PER_PERIOD=40 SETUP_MARGIN=0.9 HOLD_MARGIN=0.16 DESIGN_MARGIN=15 \
  DIODE_CELL=sg13g2_antennanp ANTENNA_MARGIN=10 FILL_CELLS=$(FILL_CELLS)

# FINAL
MODES := func,shift,capture,bist
$(LANE)_final := $(TIMING) FILL_CELLS=$(FILL_CELLS) MODES=$(MODES)
$(TOP)_final := $($(LANE)_final)
$(BASE)_eco_final := $($(TOP)_final)
$(LANE)_eco_final := $($(LANE)_final)

# PICTURES
# Placement shows the cells on Metal1, and the routed layout its signal and
# clock wiring on the upper layers, at the size of the README's picture.
PICTURE_place := IMAGE_WIDTH=1600 PICTURE_LAYERS=Metal1 PICTURE_NETS=
PICTURE_final := IMAGE_WIDTH=480 PICTURE_LAYERS=$(call commas,Metal4 Metal5 TopMetal1) \
  PICTURE_NETS=$(call commas,Signal Clock)
# The spare cells are drawn highlighted over the placed cells.
PICTURE_spares := IMAGE_WIDTH=1200 PICTURE_LAYERS=Metal1 PICTURE_NETS= PICTURE_HIGHLIGHT=$(SPARE_PREFIX)*
PICTURE_routed := IMAGE_WIDTH=1600 PICTURE_LAYERS=$(call commas,Metal4 Metal5 TopMetal1) \
  PICTURE_NETS=$(call commas,Signal Clock)

# STAGES
# A stage runs again only when the content of its inputs or its settings
# changes: each writes the hash of both into a stamp, which is replaced only
# when the hash differs, and the stage's result depends on the stamp.
# Each make process hashes into a file of its own, because the sub-makes of
# make -j ci stamp the same stages at once.
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ echo "$(1)"; cat $(2); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# $(1) design, $(2) stage, $(3) input database or netlist, $(4) script,
# $(5) further inputs, $(6) result when it is not the stage's database
define layout_stage
$(BUILD)/$(1)/$(2).hash: $(3) $(4) $(5) flow/common/load.tcl $$($(1)_SDC) $$(PNR_HOOK_TCL) \
  $$(TECH_LEF) $$(SC_LEF) $$(SLOW_LIB_FILES) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) FORCE
	$$(call stamp,$$($(1)_LAYERS) $$($(1)_$(2)),$$(filter-out FORCE,$$^))

$(or $(6),$(BUILD)/$(1)/$(2).odb): $(BUILD)/$(1)/$(2).hash
	@mkdir -p $$(@D)
	@echo "$(1): $(2)"
	@env DESIGN=$(call design_name,$(1)) INPUT=$(3) OUTPUT=$$(basename $$@) REPORT_DIR=$(BUILD)/$(1)/reports \
	  SDC_FILE=$$($(1)_SDC) MACRO_LEFS="$$($(1)_MACRO_LEFS)" MACRO_LIBS="$$($(1)_MACRO_LIBS)" \
	  LIBS_SLOW="$$($(1)_LIBS_SLOW)" LIBS_TYP="$$($(1)_LIBS_TYP)" LIBS_FAST="$$($(1)_LIBS_FAST)" \
	  $$($(1)_LAYERS) $$($(1)_$(2)) \
	  $$(PNR) -log $(BUILD)/$(1)/logs/$(2).log $(4) > /dev/null
endef

define design_synthesis
$(BUILD)/$(1)/synth.hash: $$($(1)_LAYOUT_RTL) $$($(1)_SDC) $$(SYNTH_SCRIPT) $$(TECH_LEF) $$(SC_LEF) \
  $$(SLOW_LIB_FILES) $$($(1)_MACRO_LIBS) FORCE
	$$(call stamp,$$(DONT_USE_CELLS) $$($(1)_BLACKBOXES) $$($(1)_LAYOUT_RTL),$$(filter-out FORCE,$$^))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth.hash
	@mkdir -p $$(@D)
	@echo "$(1): synthesis"
	@env DESIGN=$(call design_name,$(1)) SYNTH_RTL="$$($(1)_LAYOUT_RTL)" SYNTH_SDC=$$($(1)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(SLOW_LIB_FILES) $$($(1)_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" \
	  SYNTH_DONT_USE="$$(DONT_USE_CELLS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SYNTH_THREADS=$$(THREADS) SYNTH_OUT=$$(@D) \
	  $$(SYNTH) $$(SYNTH_SCRIPT) > $(BUILD)/$(1)/logs/synth.log 2>&1
endef

# Global placement starts from the spare cells' stage where a level has one.
placement_start = $(if $($(1)_spares),spares,pdn)

define design_layout
$(call layout_stage,$(1),floorplan,$(BUILD)/$(1)/synth/netlist.v,$$($(1)_FLOW)/floorplan.tcl,flow/common/scan_twins.tcl)
$(call layout_stage,$(1),scan,$(BUILD)/$(1)/floorplan.odb,flow/common/scan.tcl,flow/common/scan_twins.tcl)
$(call layout_stage,$(1),pdn,$(BUILD)/$(1)/scan.odb,$$($(1)_FLOW)/pdn.tcl)
$(if $($(1)_spares),$(call layout_stage,$(1),spares,$(BUILD)/$(1)/pdn.odb,flow/common/spares.tcl))
$(call layout_stage,$(1),global_place,$(BUILD)/$(1)/$(call placement_start,$(1)).odb,flow/common/global_place.tcl,flow/common/chains.tcl flow/common/planned_nets.tcl)
$(call layout_stage,$(1),stitch,$(BUILD)/$(1)/global_place.odb,$$($(1)_FLOW)/stitch.tcl,flow/common/chains.tcl flow/common/chain_plan.py $$($(1)_STITCH_INPUTS))
$(call layout_stage,$(1),place,$(BUILD)/$(1)/stitch.odb,flow/common/place.tcl,flow/common/planned_nets.tcl)
$(call layout_stage,$(1),cts,$(BUILD)/$(1)/place.odb,$$($(1)_FLOW)/cts.tcl,flow/common/clock.tcl $$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST))
$(call layout_stage,$(1),global_route,$(BUILD)/$(1)/cts.odb,flow/common/global_route.tcl,$$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST))
$(call layout_stage,$(1),route,$(BUILD)/$(1)/global_route.odb,flow/common/route.tcl,flow/common/clock.tcl flow/common/routed_repair.tcl $$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST))
$(call layout_stage,$(1),trim,$(BUILD)/$(1)/route.odb,flow/common/trim.tcl,flow/common/clock.tcl flow/common/routed_repair.tcl $$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST))
$(call layout_stage,$(1),fill,$(BUILD)/$(1)/trim.odb,flow/common/fill.tcl,$$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST))
$(call layout_stage,$(1),final,$(BUILD)/$(1)/fill.odb,flow/common/final.tcl,$$($(1)_LIBS_SLOW) $$($(1)_LIBS_FAST),$(BUILD)/$(1)/$($(1)_ROUTED).odb)
endef

define design_results
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/common/gds.py $(CELL_GDS) $$($(1)_MACRO_GDS)
	@echo "$(1): gds"
	@env DESIGN=$(call design_name,$(1)) INPUT=$(BUILD)/$(1)/final.def OUTPUT=$$@ MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  CELL_GDS=$(CELL_GDS) MACRO_GDS="$$($(1)_MACRO_GDS)" \
	  $$(GDS_PYTHON) flow/common/gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1

$(BUILD)/$(1)/place.png $(BUILD)/$(1)/final.png: $(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.odb flow/common/picture.tcl
	@echo "$(1): picture of $$*"
	@env INPUT=$(BUILD)/$(1)/$$*.def OUTPUT=$$@ MACRO_LEFS="$$($(1)_MACRO_LEFS)" $$(PICTURE_$$*) \
	  $$(VIEWER) -log $(BUILD)/$(1)/logs/picture_$$*.log flow/common/picture.tcl > /dev/null

$(BUILD)/$(1)/spares.png: $(BUILD)/$(1)/final.odb flow/common/picture.tcl
	@echo "$(1): picture of the spare cells"
	@env INPUT=$(BUILD)/$(1)/final.def OUTPUT=$$@ MACRO_LEFS="$$($(1)_MACRO_LEFS)" $$(PICTURE_spares) \
	  $$(VIEWER) -log $(BUILD)/$(1)/logs/picture_spares.log flow/common/picture.tcl > /dev/null

$(BUILD)/$(1)/routed.png: $(BUILD)/$(1)/final.odb flow/common/picture.tcl
	@echo "$(1): large picture of final"
	@env INPUT=$(BUILD)/$(1)/final.def OUTPUT=$$@ MACRO_LEFS="$$($(1)_MACRO_LEFS)" $$(PICTURE_routed) \
	  $$(VIEWER) -log $(BUILD)/$(1)/logs/picture_routed.log flow/common/picture.tcl > /dev/null

# The clock tree viewer draws the core clock's tree by arrival at the slow
# corner, in func, on the flow's own extraction, without derates.
$(BUILD)/$(1)/clock_tree.png: $(BUILD)/$(1)/final.odb flow/common/clock_picture.tcl $$($(1)_SDC)
	@echo "$(1): clock tree picture of final"
	@env INPUT=$(BUILD)/$(1)/final.def SPEF=$(BUILD)/$(1)/final.spef OUTPUT=$$@ MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  LIBS="$$($(1)_LIBS_SLOW)" SDC_FILE=$$($(1)_SDC) CLOCK=clk IMAGE_WIDTH=1600 IMAGE_HEIGHT=900 \
	  $$(VIEWER) -log $(BUILD)/$(1)/logs/picture_clock_tree.log flow/common/clock_picture.tcl > /dev/null
endef

define design_stages
$(call design_synthesis,$(1))
$(call design_layout,$(1))
$(call design_results,$(1))
endef

# Release 1.1's build takes every setting of the top's.
BASE_SETTINGS := FLOW RTL SDC MACROS MACRO_LEFS MACRO_LIBS MACRO_GDS BLACKBOXES STITCH_INPUTS \
  LIBS_SLOW LIBS_TYP LIBS_FAST LAYERS floorplan scan pdn global_place stitch place cts global_route \
  route trim fill final
$(foreach setting,$(BASE_SETTINGS),$(eval $(BASE)_$(setting) := $$($(TOP)_$(setting))))

# RELEASES 1.4 AND 1.5
# make release-1-4 and make release-1-5 build the two releases again in
# folders of their own. Release 1.4 is laid out from its copies of the files
# that later releases changed, in rtl/base_lane/, and release 1.5 from its
# copies in rtl/release_1_5/, where one differs from the current RTL.
# Release 1.5's lane is release 1.4's routed lane carried to release 1.5's
# RTL by an ECO, and its top is release 1.4's top, merged with that lane.
# Both rebuild those releases at commit eb4bfce. Release 1.7 changed the
# RTL of both levels, the constraints and the flow, so at later commits
# they lay out other netlists.
release_rtl = $(foreach file,$(2),$(firstword $(foreach dir,$(1),$(wildcard $(dir)/$(notdir $(file)))) $(file)))
RTL_1_5 := rtl/release_1_5
RTL_1_4 := rtl/base_lane $(RTL_1_5)
$(LANE)_RTL_1_5 := $(call release_rtl,$(RTL_1_5),$($(LANE)_RTL))

LANE_BASE := $(LANE)_base
LANE_BASE_VIEWS := $(BUILD)/$(LANE_BASE)/abstract
$(LANE_BASE)_NAME := $(LANE)
$(LANE_BASE)_ROUTED := final
$(LANE_BASE)_LAYOUT_RTL := $(call release_rtl,$(RTL_1_4),$($(LANE)_RTL))
$(foreach setting,$(BASE_SETTINGS) abstract,$(eval $(LANE_BASE)_$(setting) := $$($(LANE)_$(setting))))
$(LANE_BASE)_floorplan := CORE_UTILIZATION=53 $(filter-out CORE_UTILIZATION=% SPARE_SHARE=%,$($(LANE)_floorplan))
$(LANE_BASE)_global_route := $(LANE_GLOBAL_ROUTE_1_4)

RELEASE_1_4 := $(TOP)_1_4
$(RELEASE_1_4)_NAME := $(TOP)
$(RELEASE_1_4)_LAYOUT_RTL := $(call release_rtl,$(RTL_1_4),$($(TOP)_RTL))
$(RELEASE_1_4)_ROUTED := final
$(foreach setting,$(BASE_SETTINGS),$(eval $(RELEASE_1_4)_$(setting) := $$($(TOP)_$(setting))))
$(RELEASE_1_4)_MACRO_LEFS := $(foreach m,$($(TOP)_MACROS),$(call sram_lef,$(m))) $(LANE_BASE_VIEWS)/$(LANE).lef
$(RELEASE_1_4)_MACRO_LIBS := $(foreach m,$($(TOP)_MACROS),$(call sram_lib,$(m))) $(LANE_BASE_VIEWS)/$(LANE)_slow.lib
$(RELEASE_1_4)_MACRO_GDS := $(foreach m,$($(TOP)_MACROS),$(call sram_gds,$(m))) $(BUILD)/$(LANE_BASE)/final.gds
$(RELEASE_1_4)_STITCH_INPUTS := $(BUILD)/$(LANE_BASE)/place.odb
$(RELEASE_1_4)_stitch := $(subst $(BUILD)/$(LANE)/,$(BUILD)/$(LANE_BASE)/,$($(TOP)_stitch))
$(RELEASE_1_4)_global_place := $(TOP_GLOBAL_PLACE_1_4)
$(foreach c,SLOW TYP FAST,$(eval $(RELEASE_1_4)_LIBS_$(c) := $(call corner_libs,$(TOP),$(c)) $(LANE_BASE_VIEWS)/$(LANE)_$(call lower,$(c)).lib))

LANE_1_5 := $(LANE)_1_5
$(LANE_1_5)_NAME := $(LANE)
$(LANE_1_5)_ROUTED := final
$(LANE_1_5)_LAYOUT_RTL := $($(LANE)_RTL_1_5)
$(foreach setting,$(BASE_SETTINGS) abstract eco eco_final,$(eval $(LANE_1_5)_$(setting) := $$($(LANE)_$(setting))))

RELEASE_1_5 := $(TOP)_1_5
RELEASE_1_5_GDS := $(foreach m,$($(TOP)_MACROS),$(call sram_gds,$(m))) $(BUILD)/$(LANE_1_5)/final.gds

$(eval $(call design_stages,$(LANE)))
$(eval $(call design_stages,$(TOP)))
$(eval $(call design_stages,$(BASE)))
$(eval $(call design_stages,$(LANE_BASE)))
$(eval $(call design_stages,$(RELEASE_1_4)))
$(eval $(call design_synthesis,$(LANE_1_5)))
$(eval $(call design_results,$(LANE_1_5)))

# Release 1.5's top is release 1.4's layout with release 1.5's lane merged in.
$(BUILD)/$(RELEASE_1_5)/final.gds: $(BUILD)/$(RELEASE_1_4)/final.odb flow/common/gds.py $(CELL_GDS) $(RELEASE_1_5_GDS)
	@mkdir -p $(@D)/logs
	@echo "$(RELEASE_1_5): gds"
	@env DESIGN=$(TOP) INPUT=$(BUILD)/$(RELEASE_1_4)/final.def OUTPUT=$@ MACRO_LEFS="$($(RELEASE_1_4)_MACRO_LEFS)" \
	  CELL_GDS=$(CELL_GDS) MACRO_GDS="$(RELEASE_1_5_GDS)" \
	  $(GDS_PYTHON) flow/common/gds.py > $(@D)/logs/gds.log 2>&1

# ECO OF RELEASE 1.1
# The top's current RTL is synthesized as the base was. The ECO takes the
# cones of the registers that changed into the routed base, and the final
# stage writes its results as for any routed design.
BASE_ECO_SYNTH := $(BUILD)/$(BASE)/eco/synth/netlist.v

$(BUILD)/$(BASE)/eco/synth.hash: $($(TOP)_RTL) $($(TOP)_SDC) $(SYNTH_SCRIPT) $(TECH_LEF) $(SC_LEF) \
  $(SLOW_LIB_FILES) $($(TOP)_MACRO_LIBS) FORCE
	$(call stamp,$(DONT_USE_CELLS) $($(TOP)_BLACKBOXES) $($(TOP)_RTL),$(filter-out FORCE,$^))

$(BASE_ECO_SYNTH): $(BUILD)/$(BASE)/eco/synth.hash
	@mkdir -p $(@D)
	@echo "$(TOP): synthesis of the current RTL"
	@env DESIGN=$(TOP) SYNTH_RTL="$($(TOP)_RTL)" SYNTH_SDC=$($(TOP)_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(SLOW_LIB_FILES) $($(TOP)_MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF)" \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_BLACKBOXES="$($(TOP)_BLACKBOXES)" \
	  SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(@D) \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(BASE)/eco/logs/synth.log 2>&1

# The patch names the registers that go, the cones of those that come or
# change, and where each cone starts in the routed base.
ECO_PATCH := $(BUILD)/$(BASE)/eco/patch.tcl
ECO_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach m,$($(TOP)_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v) $(BUILD)/$(LANE)/final.v

$(ECO_PATCH): $(BUILD)/$(BASE)/synth/netlist.v $(BASE_ECO_SYNTH) $(BUILD)/$(BASE)/base.odb $(BUILD)/$(LANE)/final.odb \
  flow/top/eco_patch.py tests/scan/netlist.py
	@echo "$(TOP): ECO patch"
	@$(PLAN_PYTHON) -B flow/top/eco_patch.py --top $(TOP) --base-synth $(BUILD)/$(BASE)/synth/netlist.v \
	  --synth $(BASE_ECO_SYNTH) --layout $(BUILD)/$(BASE)/base.v $(addprefix --models ,$(ECO_MODELS)) \
	  --chains $(BUILD)/$(BASE)/reports/chains.txt --lane-chains $(BUILD)/$(LANE)/reports/chains.txt \
	  --output $@ > $(BUILD)/$(BASE)/eco/logs/patch.log

$(eval $(call layout_stage,$(BASE),eco,$(BUILD)/$(BASE)/base.odb,flow/top/eco.tcl,$(ECO_PATCH) $(BUILD)/$(BASE)/reports/chains.txt $$($(BASE)_LIBS_SLOW) $$($(BASE)_LIBS_FAST)))
# The frozen check's exceptions are the cells that the ECO removed, moved or
# resized and the flops it added, written into the sign-off configuration.
eco-frozen: $(BUILD)/$(BASE)/eco.odb flow/top/eco_frozen.py
	$(PLAN_PYTHON) -B flow/top/eco_frozen.py $(BUILD)/$(BASE)/reports/eco_changes.txt signoff/$(TOP)_eco.toml '$$build/base.def'

$(eval $(call layout_stage,$(BASE),eco_final,$(BUILD)/$(BASE)/eco.odb,flow/common/final.tcl,$$($(BASE)_LIBS_SLOW) $$($(BASE)_LIBS_FAST),$(BUILD)/$(BASE)/final.odb))

# ECO OF RELEASE 1.5
# The lane of release 1.5 is the routed base carried to release 1.5's RTL. The patch compares the base's synthesis with the current one, in the
# checks' Python, which has the SAT solver for its proofs, and
# takes the chains that each lane segment counts in from the top's chain
# report. The ECO writes the lane's chain report anew.
LANE_PATCH := $(BUILD)/$(LANE_1_5)/eco/patch.tcl
LANE_ECO_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(foreach m,$($(LANE)_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(m).v)

$(LANE_PATCH): $(BUILD)/$(LANE_BASE)/synth/netlist.v $(BUILD)/$(LANE_1_5)/synth/netlist.v $(BUILD)/$(LANE_BASE)/final.odb \
  $(BUILD)/$(RELEASE_1_4)/stitch.odb flow/lane/eco_patch.py flow/top/eco_patch.py tests/scan/netlist.py tests/sram_ports/design.py \
  $(SLOW_LIB_FILES) $(LANE_ECO_MODELS) | $$(PYTHON_READY)
	@mkdir -p $(@D)/logs
	@echo "$(LANE_1_5): ECO patch"
	@$(TEST_PYTHON) flow/lane/eco_patch.py --top $(LANE) --base-synth $(BUILD)/$(LANE_BASE)/synth/netlist.v \
	  --synth $(BUILD)/$(LANE_1_5)/synth/netlist.v --layout $(BUILD)/$(LANE_BASE)/final.v \
	  $(addprefix --models ,$(LANE_ECO_MODELS)) --liberty $(SLOW_LIB_FILES) \
	  --chains $(BUILD)/$(LANE_BASE)/reports/chains.txt --top-chains $(BUILD)/$(RELEASE_1_4)/reports/chains.txt \
	  --lanes $(LANE_COUNT) --output $@ > $(@D)/logs/patch.log 2>&1 || { tail -3 $(@D)/logs/patch.log; exit 1; }

$(eval $(call layout_stage,$(LANE_1_5),eco,$(BUILD)/$(LANE_BASE)/final.odb,flow/lane/eco.tcl,$(LANE_PATCH) $(BUILD)/$(LANE_BASE)/reports/chains.txt $$($(LANE_1_5)_LIBS_SLOW) $$($(LANE_1_5)_LIBS_FAST)))
$(eval $(call layout_stage,$(LANE_1_5),eco_final,$(BUILD)/$(LANE_1_5)/eco.odb,flow/common/final.tcl,$$($(LANE_1_5)_LIBS_SLOW) $$($(LANE_1_5)_LIBS_FAST),$(BUILD)/$(LANE_1_5)/final.odb))

$(BUILD)/$(LANE)/reports/chains.txt: $(BUILD)/$(LANE)/stitch.odb
	@test -f $@

$(BUILD)/$(LANE_BASE)/reports/chains.txt: $(BUILD)/$(LANE_BASE)/stitch.odb
	@test -f $@

$(BUILD)/$(BASE)/reports/chains.txt: $(BUILD)/$(BASE)/stitch.odb
	@test -f $@

$(BUILD)/$(LANE_1_5)/reports/chains.txt: $(BUILD)/$(LANE_1_5)/eco.odb
	@cp $(BUILD)/$(LANE_1_5)/reports/eco_chains.txt $@

# The routed lane after the ECO, scan held off, must be proved equal to the
# lane's RTL of release 1.5. The check must fail on a copy of that netlist with one
# NAND gate of the new cones turned into a NOR.
LANE_ECO_PROOF := $(BUILD)/$(LANE_1_5)/eco/equivalence
LANE_ECO_CHECK = $(EQUIVALENCE) $(LANE) $(1) $(BUILD)/$(LANE_1_5)/synth/stages $(2) "$($(LANE)_RTL_1_5)" \
  "$(SLOW_LIB_FILES) $($(LANE)_MACRO_LIBS)" "$($(LANE)_MACROS)"

$(LANE_ECO_PROOF)/proved: $(BUILD)/$(LANE_1_5)/final.odb $(BUILD)/$(LANE_1_5)/synth/netlist.v $($(LANE)_RTL_1_5) \
  $(SLOW_LIB_FILES) $($(LANE)_MACRO_LIBS) $(EQUIVALENCE)
	@echo "$(LANE_1_5): equivalence of the ECO"
	@rm -f $@
	@$(call LANE_ECO_CHECK,$(BUILD)/$(LANE_1_5)/final.v,$(LANE_ECO_PROOF)) > $(LANE_ECO_PROOF).log 2>&1 || \
	  { tail -6 $(LANE_ECO_PROOF).log; exit 1; }
	@tail -1 $(LANE_ECO_PROOF).log | tee $@

test-equivalence-eco-lane: $(BUILD)/$(LANE_1_5)/final.odb
	@mkdir -p $(BUILD)/$(LANE_1_5)/test
	sed '0,/sg13g2_nand2_1 eco_/s//sg13g2_nor2_1 eco_/' $(BUILD)/$(LANE_1_5)/final.v > $(BUILD)/$(LANE_1_5)/test/eco_nand_to_nor.v
	! cmp -s $(BUILD)/$(LANE_1_5)/final.v $(BUILD)/$(LANE_1_5)/test/eco_nand_to_nor.v
	! $(call LANE_ECO_CHECK,$(BUILD)/$(LANE_1_5)/test/eco_nand_to_nor.v,$(BUILD)/$(LANE_1_5)/test/eco_equivalence)

# The frozen check's exceptions are the cells that the ECO removed, moved or
# resized and the flops and clock leaves it added. The table is written
# into the build, and make eco-frozen-lane copies it into the sign-off
# configuration. Sign-off stops while the two differ.
LANE_FROZEN := signoff/$(LANE_1_5)_frozen.toml

$(BUILD)/$(LANE_1_5)/eco/frozen.toml: $(BUILD)/$(LANE_1_5)/eco.odb flow/lane/eco_frozen.py
	@$(PLAN_PYTHON) -B flow/lane/eco_frozen.py $(BUILD)/$(LANE_1_5)/reports/eco_changes.txt $@ $(BUILD)/$(LANE_BASE)/final.def

eco-frozen-lane: $(BUILD)/$(LANE_1_5)/eco/frozen.toml
	cp $< $(LANE_FROZEN)

check-frozen-lane: $(BUILD)/$(LANE_1_5)/eco/frozen.toml
	@cmp -s $< $(LANE_FROZEN) || { echo "check-frozen-lane: FAIL, $(LANE_FROZEN) is not the ECO's table (make eco-frozen-lane)"; exit 1; }
	@echo "check-frozen-lane: PASS"

# LANE VIEWS
# Each corner's timing view is written in a session of its own. With
# several corners loaded, every view would take the slow clock-to-output.
define lane_views
$(BUILD)/$(1)/abstract.hash: $(BUILD)/$(1)/final.odb flow/lane/abstract.tcl flow/common/load.tcl \
  $$($(1)_SDC) $$(PNR_HOOK_TCL) $$($(1)_LIBS_SLOW) $$($(1)_LIBS_TYP) $$($(1)_LIBS_FAST) FORCE
	$$(call stamp,$$($(1)_abstract),$$(filter-out FORCE,$$^))

$(foreach view,.lef _slow.lib _typ.lib _fast.lib,$(BUILD)/$(1)/abstract/$(LANE)$(view)) &: $(BUILD)/$(1)/abstract.hash
	@mkdir -p $$(@D)
	@echo "$(1): views"
	@for corner in slow typ fast; do \
	  env DESIGN=$(LANE) INPUT=$(BUILD)/$(1)/final.odb SPEF=$(BUILD)/$(1)/final.spef \
	    OUTPUT=$(BUILD)/$(1)/abstract/$(LANE) SDC_FILE=$$($(1)_SDC) CORNERS=$$$$corner \
	    LIBS_SLOW="$$($(1)_LIBS_SLOW)" LIBS_TYP="$$($(1)_LIBS_TYP)" LIBS_FAST="$$($(1)_LIBS_FAST)" \
	    $$($(1)_abstract) $$(PNR) -log $(BUILD)/$(1)/logs/abstract_$$$$corner.log flow/lane/abstract.tcl \
	    > /dev/null || exit 1; \
	done
endef

$(eval $(call lane_views,$(LANE)))
$(eval $(call lane_views,$(LANE_BASE)))
$(eval $(call lane_views,$(LANE_1_5)))

# TARGETS
synth-lane: $(BUILD)/$(LANE)/synth/netlist.v
floorplan-lane: $(BUILD)/$(LANE)/floorplan.odb
scan-lane: $(BUILD)/$(LANE)/scan.odb
pdn-lane: $(BUILD)/$(LANE)/pdn.odb
spares-lane: $(BUILD)/$(LANE)/spares.odb
global-place-lane: $(BUILD)/$(LANE)/global_place.odb
stitch-lane: $(BUILD)/$(LANE)/stitch.odb
place-lane: $(BUILD)/$(LANE)/place.odb
cts-lane: $(BUILD)/$(LANE)/cts.odb
global-route-lane: $(BUILD)/$(LANE)/global_route.odb
route-lane: $(BUILD)/$(LANE)/route.odb
trim-lane: $(BUILD)/$(LANE)/trim.odb
fill-lane: $(BUILD)/$(LANE)/fill.odb
final-lane: $(BUILD)/$(LANE)/final.odb
gds-lane: $(BUILD)/$(LANE)/final.gds
abstract-lane: $(LANE_VIEWS)/$(LANE).lef

synth-top: $(BUILD)/$(TOP)/synth/netlist.v
floorplan-top: $(BUILD)/$(TOP)/floorplan.odb
scan-top: $(BUILD)/$(TOP)/scan.odb
pdn-top: $(BUILD)/$(TOP)/pdn.odb
spares-top: $(BUILD)/$(TOP)/spares.odb
global-place-top: $(BUILD)/$(TOP)/global_place.odb
stitch-top: $(BUILD)/$(TOP)/stitch.odb
place-top: $(BUILD)/$(TOP)/place.odb
cts-top: $(BUILD)/$(TOP)/cts.odb
global-route-top: $(BUILD)/$(TOP)/global_route.odb
route-top: $(BUILD)/$(TOP)/route.odb
trim-top: $(BUILD)/$(TOP)/trim.odb
fill-top: $(BUILD)/$(TOP)/fill.odb
base-top: $(BUILD)/$(BASE)/base.odb
eco-top: $(BUILD)/$(BASE)/eco.odb $(BUILD)/$(BASE)/final.gds
final-top: $(BUILD)/$(TOP)/final.odb
gds-top: $(BUILD)/$(TOP)/final.gds

pictures: $(BUILD)/$(LANE)/place.png $(BUILD)/$(TOP)/place.png
routed-pictures: $(BUILD)/$(LANE)/final.png $(BUILD)/$(TOP)/final.png
large-pictures: $(BUILD)/$(LANE)/place.png $(BUILD)/$(LANE)/routed.png $(BUILD)/$(TOP)/routed.png \
  $(BUILD)/$(TOP)/clock_tree.png $(BUILD)/$(LANE)/spares.png $(BUILD)/$(TOP)/spares.png

final: gds-lane abstract-lane gds-top routed-pictures

base-lane: $(BUILD)/$(LANE_BASE)/final.gds $(LANE_BASE_VIEWS)/$(LANE).lef
eco-lane: $(BUILD)/$(LANE_1_5)/final.gds $(BUILD)/$(LANE_1_5)/reports/chains.txt $(LANE_ECO_PROOF)/proved \
  $(BUILD)/$(LANE_1_5)/abstract/$(LANE).lef
release-1-4: base-lane $(BUILD)/$(RELEASE_1_4)/final.gds
release-1-5: release-1-4 eco-lane check-frozen-lane $(BUILD)/$(RELEASE_1_5)/final.gds

# SIGN-OFF
# The lane runs whole first, since the top's run reads its report, then
# the top, then the own checks on the final netlists and parasitics.
SIGNOFF_RUNS := $(BUILD)/signoff-runs
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change
# that moves the main figures.
SIGNOFF_FLAGS ?=
RENDERING := -D power_run=test=workload -D power_from=workload_start_ns -D power_to=workload_end_ns

signoff: final
	signoff run signoff/$(LANE).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/lane-full
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_RUNS)/top-full
	signoff run signoff/$(LANE).toml --only power $(RENDERING) --out $(SIGNOFF_RUNS)/lane-rendering
	signoff run signoff/$(TOP).toml --only power $(RENDERING) --out $(SIGNOFF_RUNS)/top-rendering
	$(MAKE) -k x-check chain-check scan-shift sram-ports test-sram-ports atpg clock-check spare-check bench-full-frame bench-long-frame analysis cell-counts handoff handoff-check

# FLOORPLAN CHECK
CHECK := $(STITCH) LANE_CHAINS=$(BUILD)/$(LANE)/reports/chains.txt

check-floorplan: check-floorplan-lane check-floorplan-top

check-floorplan-lane check-floorplan-top: check-floorplan-%: $(BUILD)/$$($$*)/place.odb
	env DESIGN=$(call design_name,$($*)) INPUT=$< START_DEF=$(BUILD)/$($*)/$(call placement_start,$($*)).def MACRO_LEFS="$($($*)_MACRO_LEFS)" \
	  $($($*)_LAYERS) $($($*)_floorplan) $(CHECK) \
	  $(PNR) flow/check_floorplan.tcl

# The check must fail on a lane whose last scan output was moved to the
# south edge.
PIN_MOVED := $(BUILD)/$(LANE)/test/pin_moved.def

$(PIN_MOVED): $(BUILD)/$(LANE)/place.odb tests/cases/check_floorplan/pin_moved.tcl
	@mkdir -p $(@D)
	env INPUT=$< OUTPUT=$@ $(PNR) -log $(@D)/pin_moved.log tests/cases/check_floorplan/pin_moved.tcl > /dev/null

test-check-floorplan: $(PIN_MOVED) $(BUILD)/$(LANE)/place.odb
	env DESIGN=$(LANE) INPUT=$(BUILD)/$(LANE)/place.def START_DEF=$(BUILD)/$(LANE)/$(call placement_start,$(LANE)).def MACRO_LEFS="$($(LANE)_MACRO_LEFS)" \
	  $($(LANE)_LAYERS) $($(LANE)_floorplan) $(CHECK) $(PNR) flow/check_floorplan.tcl > $(BUILD)/$(LANE)/test/good.check.log
	! env DESIGN=$(LANE) INPUT=$(PIN_MOVED) START_DEF=$(BUILD)/$(LANE)/$(call placement_start,$(LANE)).def MACRO_LEFS="$($(LANE)_MACRO_LEFS)" \
	  $($(LANE)_LAYERS) $($(LANE)_floorplan) $(CHECK) $(PNR) flow/check_floorplan.tcl > $(BUILD)/$(LANE)/test/pin_moved.check.log
	grep FAIL $(BUILD)/$(LANE)/test/pin_moved.check.log

clean:
	rm -rf $(BUILD)/$(LANE) $(BUILD)/$(TOP) $(BUILD)/$(LANE_BASE) $(BUILD)/$(LANE_1_5) $(BUILD)/$(RELEASE_1_4) \
  $(BUILD)/$(RELEASE_1_5) $(BUILD)/$(BASE)

include tests/tests.mk
include tests/analysis.mk
include tests/sram_ports.mk
include tests/atpg.mk
include tests/counts.mk
include tests/power_groups.mk
include tests/hold_reading.mk
include flow/ci.mk

# HAND-OFF
include flow/handoff.mk
