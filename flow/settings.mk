# platform and libraries
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

corner_libs = $(foreach vt,$(2), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

# The wrappers in rtl/lib instantiate RVT cells, so every flavour is loaded. Mapping uses LVT and SLVT.
VT_FLAVOURS := L R SL
export LIB_FILES_SS := $(call corner_libs,SS,$(VT_FLAVOURS))
export LIB_FILES_TT := $(call corner_libs,TT,$(VT_FLAVOURS))
export LIB_FILES_FF := $(call corner_libs,FF,$(VT_FLAVOURS))

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SRAMS := fakeram7_64x256 fakeram7_256x256
SRAM_LEFS := $(foreach ram,$(SRAMS),$(LEF_DIR)/$(ram).lef)
export SRAM_LIBS := $(foreach ram,$(SRAMS),$(LIB_DIR)/$(ram).lib)

export RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_SCRIPT := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Stock exclusions, plus the two Q-output flops, which have no scan twin.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
# Resizing stays on LVT and SLVT, like synthesis.
export DONT_USE_RESIZE := $(DONT_USE_CELLS) *_ASAP7_75t_R
# The stock exclusion of the fractional cells also bars the delay cells, which hold repair needs:
# without them it spent about four BUFx2 on each converter input in shift mode.
export HOLD_DELAY_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL := TIELOx1_ASAP7_75t_L L
export BUFFER_CELL := BUFx2_ASAP7_75t_L A Y
export TAP_CELL := TAPCELL_ASAP7_75t_L
export SITE := asap7sc7p5t

# runs
export THREADS := 4
export QT_QPA_PLATFORM := offscreen

# levels
PARTITION := dmx_lane
TOP := dmx_top
RTL_LIB := $(sort $(wildcard rtl/lib/*.sv))
RTL_FILES_dmx_lane := $(RTL_LIB) $(sort $(wildcard rtl/lane/*.sv)) rtl/dmx_lane.sv
RTL_FILES_dmx_top := $(RTL_LIB) $(sort $(wildcard rtl/top/*.sv)) rtl/dmx_top.sv \
  $(sort $(wildcard rtl/lane/*.sv)) rtl/dmx_lane.sv
SDC_DIR := constraints
MODES := fullrate gbd12

# synthesis
export SYNTH_PERIOD_PS := 833
export SYNTH_FLOP_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_MAP_LIBS := $(call corner_libs,SS,L SL)
export SYNTH_DRIVER := BUFx2_ASAP7_75t_L
export SYNTH_LOAD_FF := 3.9
export SYNTH_PARAMETERS_dmx_lane :=
export SYNTH_PARAMETERS_dmx_top :=
export SYNTH_BLACKBOXES_dmx_lane :=
export SYNTH_BLACKBOXES_dmx_top := dmx_lane
# modules whose registers synthesis keeps one to an instance (see flow/synth.tcl)
SYNTH_UNSHARED_MODULES_dmx_lane :=
SYNTH_UNSHARED_MODULES_dmx_top := dmx_block_buffer dmx_buffers
export SYNTH_BLACKBOX_PARAMETERS := SKEW_RANGE

# scan
export SCAN_EXCLUDE_MODULES := dmx_sync dmx_reset_sync dmx_clock_select dmx_clock_mux
export SCAN_CHAINS_dmx_lane := lane:0-3 core:4-6 ring:7
export SCAN_CHAINS_dmx_top := core:64-78 ring:79
export SCAN_MAX_LENGTH := 1000

# macros per level
MACRO_LEFS_dmx_lane :=
# The top reads the partition's routing view, made from its hand-off LEF (flow/partition_route_view.py).
PARTITION_ROUTE_VIEW := build/$(TOP)/$(PARTITION)_route.lef
MACRO_LEFS_dmx_top := $(SRAM_LEFS) $(PARTITION_ROUTE_VIEW)
MACRO_LIBS_SS_dmx_lane :=
MACRO_LIBS_TT_dmx_lane :=
MACRO_LIBS_FF_dmx_lane :=
$(foreach corner,SS TT FF,$(eval MACRO_LIBS_$(corner)_dmx_top := $(SRAM_LIBS) build/$(PARTITION)/$(PARTITION)_$(corner).lib))

# floorplan
# Lane pitch P = (3 x 33.25 + 2 c) / 2 with c = 18 um gives 67.875 um. P is taken down to 67.824 um,
# a multiple of the 0.432 um grid on which partitions are placed, so c is 17.949 um.
FLOOR_SCRIPT := flow/floorplan_$(LEVEL:dmx_%=%).tcl
export FLOOR_CORE_MARGIN := 1.08
export FLOOR_UTILIZATION := 0.62
export FLOOR_REPAIR_GROWTH := 0.10
export FLOOR_LANE_PITCH := 67.824
export FLOOR_LANE_CHANNEL := 10.0
# Lane 0's output band in the lower part of the partition row, as a share of the row's height. With
# the partitions' west and east pins squeezed into their upper 64.8 um instead, the output registers
# were placed up to 11 um from their port buffers and missed by up to 44 ps at global route (run lane-7).
export FLOOR_ROW_BAND := 0.4
export FLOOR_STRIP := 9.72
export FLOOR_MACRO_HALO := 1.08
export FLOOR_PIN_DEPTH := 0.5

# power grid
PDN_SCRIPT := flow/pdn_$(LEVEL:dmx_%=%).tcl
export PDN_PARTITION := $(PARTITION)
export PDN_MACRO_HALO := $(FLOOR_MACRO_HALO)
export PDN_TAP_DISTANCE := 25
export PDN_STRAP_WIDTH := 0.12
export PDN_STRAP_SPACING := 0.072
export PDN_STRAP_PITCH := 5.4
export PDN_STRAP_OFFSET := 1.0
# At 5.4 um the partition's static drop read 0.54% of VDD against its 0.5% share (run lane-4),
# mostly in the rails and the M2 to M5 via stacks between straps, so its straps stand twice as dense.
export PDN_LANE_STRAP_PITCH := 2.7
export PDN_M6_WIDTH := 0.288
export PDN_M6_SPACING := 0.096
# M6 is the only horizontal layer over the partitions and the SRAMs, and a trial global route of run
# cts-4 overflowed by 20% less with every second M6 strap taken out.
export PDN_M6_PITCH := 10.8
export PDN_M6_OFFSET := 2.0
export PDN_M7_WIDTH := 0.544
export PDN_M7_SPACING := 0.128
export PDN_M7_PITCH := 10.8
export PDN_M7_OFFSET := 3.0
export PDN_V6_CUT_PITCH := 0.078

# The top's own settings, kept out of the partition's environment (TOP_ONLY_SETTINGS in flow/backend.mk).
# Outside the SRAMs the top's M5 straps stand twice as dense, since the channels between partitions
# had a single strap of each net, and the registers and clock buffers between the SRAM columns draw
# up to 9 W/mm2 over 10 um. The SRAMs keep their straps at PDN_STRAP_PITCH, and the space between
# the SRAM columns gets one more strap of each net every PDN_FIELD_STRAP_PITCH.
ifeq ($(LEVEL),$(TOP))
export PDN_TOP_STRAP_PITCH := 2.7
export PDN_FIELD_STRAP_PITCH := 5.4
# M7 pairs centred in the core. At 3.0 the last pair stood 9.5 um from the east edge of the core,
# and the band's output buffers there read the band's largest drop.
PDN_M7_OFFSET := 6.36
# One M6 pair centred on the middle of the partitions' M5 pins (68.04 um, with the pins from 1.071 to
# 113.409 um of the partition and the row at 10.8 um), where the drop analysis draws each
# partition's current. At an offset of 2.0 the nearest straps crossed the pins 2.4 um (VDD) and
# 2.0 um (VSS) above that point: a drop estimate on top-12's tree with each partition at 20.63 mW
# read 3.90% and 3.78% at a 40 um feed pitch, 2.91% and 2.90% with the pair centred. The power grid
# stage fails when the pair is off the middle.
PDN_M6_OFFSET := 12.768
# No M6 pair within 4.25 um of the core's north edge, where top-32's last pair stood and routed clean.
export PDN_M6_NORTH_CLEARANCE := 4.25
# The layer under the top's lowest layer over the partitions. The routing view keeps its obstruction
# only in the pin bands, and the floorplan blocks the rest (flow/floorplan_top.tcl).
export FLOOR_PARTITION_OPEN_LAYER := M5
endif

# The chip's grid feeds the top's M7 straps at most 20 um apart along each (specification, Power):
# the sources of sign-off's drop analysis, in signoff/dmx_top.feed.toml (make feed-points LEVEL=dmx_top).
# At 40 um the routed top-13 read 3.83% (VDD) and 3.72% (VSS) against 2.5%.
IR_FEED_LAYER := M7
IR_FEED_PITCH := 20

# placement
export DESIGN_MAX_FANOUT := 24
export PLACE_DENSITY_dmx_lane := 0.70
export PLACE_DENSITY_dmx_top := 0.60
# The top's SRAM clock pins are timed at placement with the latency that the tree gives them over
# the registers (about 250 ps at SS in runs top-18 and top-21), and no cell is inflated beyond 1.5
# times its area by the routability loop (the placer's default is 2.5), so that the cells between
# the SRAM columns stay beside them (flow/place.tcl).
ifeq ($(LEVEL),$(TOP))
export PLACE_MACRO_LATENCY := fakeram7_* clk 250
export PLACE_MAX_INFLATION := 1.5
endif
export PLACE_DERATE := 0.05
export PLACE_PARTITION := $(PARTITION)
# The picture shows cells only above about one pixel a row, hence the wider top.
export PLACE_IMAGE_WIDTH_dmx_lane := 800
export PLACE_IMAGE_WIDTH_dmx_top := 2400
# Port buffers under the top's north pins land on the SRAM columns and must move into a channel,
# up to 33 um away, which is beyond the legalizer's default reach.
export PLACE_MAX_DISPLACEMENT_dmx_lane := 0
export PLACE_MAX_DISPLACEMENT_dmx_top := 100 60
# Order of a scan chain's falling-edge and rising-edge parts (flow/scan_stitch.tcl). The partition
# keeps the placement's order, with which it was signed off. The top's serpentine left steps of up to
# 433 um from a falling-edge flop into a rising-edge one (run top-13), with half a cycle for them.
PLACE_SCAN_JOIN := serpentine
ifeq ($(LEVEL),$(TOP))
PLACE_SCAN_JOIN := nearest
endif
export PLACE_SCAN_JOIN

# abstract
# CI abstracts the placed partition. The top's own back end takes it from the routed one
# (ABSTRACT_SOURCE=final), or from the clock tree stage to start early (6_cts).
ABSTRACT_CORNERS := SS TT FF
export ABSTRACT_SOURCE := 5_place

# routing layers by level
export TOP_LAYER_dmx_lane := M5
export TOP_LAYER_dmx_top := M7
