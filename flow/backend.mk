# clock tree
CLOCK_NETS_dmx_lane := core_clk lane_clock ring_clk
CLOCK_NETS_dmx_top := core_clk ring_clk scan_clk $(foreach lane,0 1 2 3 4 5 6 7,lane_clk$(lane))
export CTS_NETS := $(CLOCK_NETS_$(LEVEL))
CLOCK_ROOT_GATE_dmx_top := u_clock_mux.u_or OR3x4_ASAP7_75t_SL
export CTS_ROOT_GATE := $(CLOCK_ROOT_GATE_$(LEVEL))
# clock ports that drive registers directly get one buffer (port, master)
CLOCK_PORT_BUFFERS_dmx_top := pll_a BUFx4_ASAP7_75t_SL pll_b BUFx4_ASAP7_75t_SL
export CTS_PORT_BUFFERS := $(CLOCK_PORT_BUFFERS_$(LEVEL))
# mode inputs that the flow's functional constraints hold at 0 by case analysis, freed for
# repair_design (flow/cts.tcl)
HELD_INPUTS_dmx_top := test_mode scan_in*
export CTS_HELD_INPUTS := $(HELD_INPUTS_$(LEVEL))
# macro or clock gate, clock pin and the buffer levels above the leaves at which it joins the
# register tree. The forwarded clocks' gates join at the leaves like the SRAMs.
export CTS_MACRO_TAPS := fakeram7_* clk 0 ICGx1_ASAP7_75t_R CLK 0
export CTS_MACRO_BUFFER := BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_SL
export CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE := 20
export CTS_CLUSTER_DIAMETER := 20
export CTS_SETUP_MARGIN := 5
export CTS_HOLD_MARGIN := 10
# The top's core_clk runs from the mux along the south strip and up one riser for each pair of
# lanes, and the builder makes one tree for each pair above its riser.
ifeq ($(LEVEL),dmx_top)
export CTS_TRUNK_SCRIPT := flow/cts_trunk.tcl
export CTS_TRUNK_NET := core_clk
# The trunk's stages are inverters, four from the mux to each pair's tree and two to each
# partition's chain, so that every sink keeps the clock's sense. A buffer falls slower than it rises
# at SS, so a trunk of BUFx16f stages clocked the falling-edge registers about 200 ps later after
# their edge than the SRAMs that their half-cycle paths feed; with inverters a fall and a rise
# alternate (scratch runs top-14 and top-16 on one placement: TNS -570,413 and -418,661 ps at SS
# after the tree, WNS -150.8 and -149.2 ps).
export CTS_TRUNK_BUFFER := INVx13_ASAP7_75t_SL
export CTS_TRUNK_PARTITION := $(PARTITION)
export CTS_TRUNK_CHAIN_BUFFER := BUFx4_ASAP7_75t_SL
export CTS_TRUNK_CHAIN_LENGTH := 7
# In shift mode the partition's converter inputs have a zero-cycle hold check at C0, and its scan_clk
# insertion exceeds its core_clk insertion by 35 to 55 ps, so its scan_clk pin leads by four stages.
# The pin is fed through its test clock gate (an AND2x4, about 25 ps at SS, a little more than one
# chain stage), which therefore hangs five stages before the chain's end.
export CTS_TRUNK_PIN_LEADS := scan_clk 5
# Useful skew for the SRAMs: in run top-17's sign-off every SRAM's writes missed setup at SS (down to
# -156.4 ps, half-cycle paths from falling-edge registers, review row I) while its reads had 187 to
# 423 ps to spare and its inputs at least 275 ps of hold at FF (scratch probe on the final
# database). Seven BUFx4 stages after each SRAM's tap clock it about 140 ps later at SS.
export CTS_MACRO_DELAY := fakeram7_* BUFx4_ASAP7_75t_SL 7
# registers farther than this from their clock buffer get one beside them (microns, buffer)
export CTS_LEAF_REACH := 50 BUFx4_ASAP7_75t_SL
endif
TOP_ONLY_SETTINGS := CTS_TRUNK_SCRIPT CTS_TRUNK_NET CTS_TRUNK_BUFFER CTS_TRUNK_PARTITION CTS_TRUNK_CHAIN_BUFFER \
  CTS_TRUNK_CHAIN_LENGTH CTS_TRUNK_PIN_LEADS CTS_MACRO_DELAY CTS_LEAF_REACH PDN_TOP_STRAP_PITCH \
  PDN_FIELD_STRAP_PITCH PDN_M6_NORTH_CLEARANCE FLOOR_PARTITION_OPEN_LAYER PLACE_MACRO_LATENCY PLACE_MAX_INFLATION ROUTE_RESISTANCE_AWARE \
  ROUTE_REPAIR_DESIGN ROUTE_REPAIR_PLAIN_UPDATES REROUTE_THREADS REROUTE_HOLD_MARGIN \
  REROUTE_SLEW_MARGIN REROUTE_PORT_REGISTERS REROUTE_PORT_WINDOW

# routing
CLOCK_LAYERS_dmx_lane := M4-M5
CLOCK_LAYERS_dmx_top := M4-M7
LAYER_ADJUSTMENT_dmx_lane := M2 0.25 M3 0.25 M4 0.25 M5 0.25
# The top's M6 and M7 carry the lane buses in long straight runs with few pin accesses, and over the
# partitions and the SRAMs they are the only layers left, so they keep almost all their tracks.
LAYER_ADJUSTMENT_dmx_top := M2 0.2 M3 0.2 M4 0.2 M5 0.2 M6 0.05 M7 0.05
CLOCK_NDR_dmx_lane := 1
CLOCK_NDR_dmx_top := 0
export ROUTE_CLOCK_NDR := $(CLOCK_NDR_$(LEVEL))
export ROUTE_SIGNAL_LAYERS := M2-$(TOP_LAYER_$(LEVEL))
export ROUTE_CLOCK_LAYERS := $(CLOCK_LAYERS_$(LEVEL))
export ROUTE_LAYER_ADJUSTMENT := $(LAYER_ADJUSTMENT_$(LEVEL))
# Routed setup came out 67 ps worse than at global route in run lane-6 (a BUFx2 placement buffer on
# 50 fF slewed to 314 ps), so repair at global route aims well above zero.
export ROUTE_SETUP_MARGIN := 40
# On global-route parasitics each hold buffer reroutes its nets at once (RepairHold::makeHoldDelay,
# then the router's dirty-net update), so the hold repair's time follows the endpoints within the
# margin: at the top a margin of 20 ps gave 7,087 of them, and the repair had not ended after 1 h 35
# min (run top-24, stopped). Top-23's 10 ps gave 1,070.
export ROUTE_HOLD_MARGIN := 10
# Detailed routing starts only within this much of setup closure at global route. The top's first
# pass is taken to GDS with the known misses of review row E, whose worst, lane 0's outputs, read
# -1,065.1 ps on top-9's global route before repair and -1,011.4 ps in the scratch routed pass.
ROUTE_WNS_LIMIT_dmx_lane := 30
ROUTE_WNS_LIMIT_dmx_top := 1200
export ROUTE_WNS_LIMIT := $(ROUTE_WNS_LIMIT_$(LEVEL))
# A repair round ends with an incremental global route. The top's remaining setup misses are the
# converter and output paths of review row E that repair can't close, but on top-23 its one round
# lost 72 ps of setup (-130.2 to -202.1 ps at SS) and 26 ps of hold once the repaired cells were
# legalized and rerouted (hold at FF from -2.8 to -29.1 ps), so a second round repairs on the new
# routes. A third round, tried in a scratch session on top-27's global route, took setup at SS
# from -94.5 to -82.8 ps, leaving only row E's paths, and hold at FF from -4.2 to +10.0 ps.
# On top-35 the second and third rounds took 1 h 50 min and left the worst setup worse at both
# corners (-139.7 to -176.4 ps at SS, -60.1 to -175.9 ps at FF), while TNS at SS went from -31,491
# to -15,304 ps and hold at FF from -9.5 to +6.7 ps, which the routed repair stage mends on the
# extraction. The top now runs one round, then the closing slew repair (flow/global_route.tcl), so
# that it reaches detailed routing in a session.
ROUTE_REPAIR_ROUNDS_dmx_lane := 3
ROUTE_REPAIR_ROUNDS_dmx_top := 1
# The top's global route weighs layer resistance. On top-23's tree database it moved demand from
# M2, M4 and M5 to M6 and M7 with no overflow, and setup before repair went from -191.7 to -102.1 ps
# at SS (TNS -53,495 to -34,297 ps) and from -186.5 to -30.6 ps at FF, for a route of about 40
# minutes against 9 (scratch run, runs/top.rst).
ifeq ($(LEVEL),$(TOP))
export ROUTE_RESISTANCE_AWARE := 1
endif
# At the top, each repair round first mends slew and capacitance on the global route's parasitics.
# Top-23's sign-off found 234 pins over the slew limit at SS and 4 hold buffers over their
# capacitance limit, on nets that the repair before the global route had judged on placement
# parasitics; on its global route 183 pins missed, and repair_design left 2 (577 buffers, 48 s, and
# setup at SS from -202.1 to -152.9 ps on the estimate, scratch run on top-23's checkpoint).
ifeq ($(LEVEL),$(TOP))
export ROUTE_REPAIR_DESIGN := 1
endif
# The repairs at global route reroute the changed nets after every move, with the settings of the
# last global_route command: after the top's full route (resistance-aware, congestion allowed) run
# top-25's first hold repair took 50 minutes for 98 resizes, after an incremental route its second
# round 14 minutes in all. At the top the repairs start after an empty incremental route.
ifeq ($(LEVEL),$(TOP))
export ROUTE_REPAIR_PLAIN_UPDATES := 1
endif
export ROUTE_REPAIR_ROUNDS := $(ROUTE_REPAIR_ROUNDS_$(LEVEL))
export ROUTE_SLEW_MARGIN := 20
# A congestion iteration took two to three minutes at the top in this pass's scratch routes, against
# seconds in the partition. Five left 2,579 units of overflow at the top's channel mouths.
CONGESTION_ITERATIONS_dmx_lane := 30
CONGESTION_ITERATIONS_dmx_top := 30
export ROUTE_CONGESTION_ITERATIONS := $(CONGESTION_ITERATIONS_$(LEVEL))
# Overflow left to the detailed router, summed over the congestion report. The global router takes
# M6 for a transition layer and halves its capacity wherever M5 is blocked (OpenROAD issue 4786, fat
# vias), which leaves about 3 of the 8 M6 tracks of a 0.57 um gcell over each partition in its model,
# although the top has no M5 there to reach down to: removing the eight partitions from a copy of
# top-8's clock tree database raised M6's resources from 4,329,242 to 5,073,434 while M7's stayed
# at 4,815,136. Top-8's route at 30 iterations left 749 units in the report (788 in the router's
# own total), about 520 of them on M6 over partitions 2 to 6 and under 35 in any channel. The top
# goes on to detailed routing with up to 1,000, whose violations are then counted; the partition
# allows none.
ROUTE_OVERFLOW_LIMIT_dmx_lane := 0
ROUTE_OVERFLOW_LIMIT_dmx_top := 1000
export ROUTE_OVERFLOW_LIMIT := $(ROUTE_OVERFLOW_LIMIT_$(LEVEL))
# Both levels route with eight threads, the partition's detailed route took 74 minutes on four.
ROUTE_THREADS_dmx_lane := 8
ROUTE_THREADS_dmx_top := 8
export ROUTE_THREADS := $(ROUTE_THREADS_$(LEVEL))
# The top's detailed route runs with the machine to itself, on fourteen of its fifteen cores: on
# eight it took 2 h 39 min and 25.8 GB (run top-31), and a session must reach the end of it from the
# global route stage's checkpoint. Only the top's route stamp names it, so the partition's stamps stay
# as they were.
DETAIL_ROUTE_THREADS_dmx_lane := $(ROUTE_THREADS_dmx_lane)
DETAIL_ROUTE_THREADS_dmx_top := 14
DETAIL_ROUTE_THREADS := $(DETAIL_ROUTE_THREADS_$(LEVEL))
DETAIL_STAMP_EXTRA_dmx_top := DETAIL_ROUTE_THREADS
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# routed repair (top only, flow/reroute.tcl)
# The top's routed database missed hold at FF on compensator return inputs and in shift on a scan
# input, slew on 62 pins and port skew on 136 port registers at sign-off (run top-28), where the
# repairs before detailed routing had judged them on the global route's parasitics. The stage repairs
# them on the routed extraction and routes every net again from the guides: on a routed block that
# kept slack within 7 ps ('signoff help closing', asap7), which the margins allow for.
ifeq ($(LEVEL),$(TOP))
export REROUTE_HOLD_MARGIN := 10
export REROUTE_SLEW_MARGIN := 10
# Compensator port registers, and the mean offset (ps) from core_clk's mean arrival beyond which a
# leaf of them moves, the delay of one added stage (ps) and its buffer.
export REROUTE_PORT_REGISTERS := cmp_blk_* u_buffers*.return_*
export REROUTE_PORT_WINDOW := 25 20 BUFx4_ASAP7_75t_SL
# Detailed routing took 2 h 6 min on eight threads at the top (run top-28, 28.6 GB at its peak), and
# 1 h 20 min on fourteen (run top-37, 28.2 GB), which the stage's full route uses as well.
export REROUTE_THREADS := 14
ECO_START := 7_reroute
else
ECO_START := 7_route
endif

# eco
export ECO_SETUP_MARGIN := 10
export ECO_HOLD_MARGIN := 5
export ECO_SETUP_GUARD := 40
export ECO_ROUNDS := 6

# finishing
# Fill cells must match the implant of their neighbours (DPL-0050), so every flavour is listed.
FILL_MASTERS := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FINISH_FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_GDS_dmx_lane := $(CELL_GDS)
LAYOUT_GDS_dmx_top := $(CELL_GDS) build/$(PARTITION)/final.gds
# The kit's fakeram macros have no layout, so the top's GDS holds them as empty cells.
export GDS_ALLOW_EMPTY := fakeram7_.*

BACKEND_STAGES := cts grt route reroute eco finish
.PHONY: $(BACKEND_STAGES)

ifeq ($(LEVEL),)

$(BACKEND_STAGES):
	$(MAKE) LEVEL=$(PARTITION) $@

else

BACKEND_SETTINGS := LIB_FILES_FF MACRO_LIBS_FF ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS HOLD_DELAY_CELLS DESIGN_MAX_FANOUT
LANE_SDC := $(wildcard $(SDC_DIR)/$(LEVEL)/*.sdc)

$(STAMPS)/cts.md5: $(D)/5_place.odb FORCE
	$(call stamp,$(D)/5_place.odb $(LANE_SDC) flow/cts.tcl flow/hold_shift.tcl flow/load.tcl $(CTS_TRUNK_SCRIPT),$(call stage_settings,CTS) $(BACKEND_SETTINGS))

$(STAMPS)/grt.md5: $(D)/6_cts.odb FORCE
	$(call stamp,$(D)/6_cts.odb $(LANE_SDC) flow/global_route.tcl flow/load.tcl,$(call stage_settings,ROUTE) $(BACKEND_SETTINGS))

$(STAMPS)/route.md5: $(D)/7_grt.odb FORCE
	$(call stamp,$(D)/7_grt.odb $(D)/reports/grt_wns.txt flow/detail_route.tcl flow/load.tcl,$(call stage_settings,ROUTE) ROUTE_SIGNAL_LAYERS ROUTE_CLOCK_LAYERS $(DETAIL_STAMP_EXTRA_$(LEVEL)))

ifeq ($(LEVEL),$(TOP))
$(STAMPS)/reroute.md5: $(D)/7_route.odb FORCE
	$(call stamp,$(D)/7_route.odb $(LANE_SDC) flow/reroute.tcl flow/extract.tcl flow/load.tcl,$(call stage_settings,REROUTE) $(BACKEND_SETTINGS) RCX_RULES ROUTE_OVERFLOW_LIMIT)
endif

$(STAMPS)/eco.md5: $(D)/$(ECO_START).odb FORCE
	$(call stamp,$(D)/$(ECO_START).odb $(LANE_SDC) flow/eco.tcl flow/extract.tcl flow/load.tcl,$(call stage_settings,ECO) $(BACKEND_SETTINGS) RCX_RULES)

$(STAMPS)/finish.md5: $(D)/8_eco.odb FORCE
	$(call stamp,$(D)/8_eco.odb $(LANE_SDC) $(LAYOUT_GDS_$(LEVEL)) flow/finish.tcl flow/load.tcl,$(call stage_settings,FINISH) CELL_GDS)

$(D)/6_cts.odb: $(STAMPS)/cts.md5
	openroad -no_init -exit flow/cts.tcl 2>&1 | tee $(LOGS)/6_cts.log
	HOLD_SHIFT_FROM=6_1_tree HOLD_SHIFT_TO=6_cts openroad -no_init -exit flow/hold_shift.tcl 2>&1 | tee $(LOGS)/6_cts_shift.log

# Global and detailed routing are stages of their own, so that a session can start detailed routing
# from the saved global route: at the top it takes hours.
$(D)/7_grt.odb: $(STAMPS)/grt.md5
	openroad -no_init -exit flow/global_route.tcl 2>&1 | tee $(LOGS)/7_grt.log

$(D)/7_route.odb: $(STAMPS)/route.md5
	ROUTE_THREADS=$(DETAIL_ROUTE_THREADS) openroad -no_init -exit flow/detail_route.tcl 2>&1 | tee $(LOGS)/7_route.log

# Shift-mode hold swaps can slow a cell that also carries a functional path, so the functional
# setup round comes last.
# The top's routed repair: shift-mode hold, the port registers' clock moves, then the fullrate
# repairs, on the routed extraction with the changed nets estimated from their new global routes,
# then every net routed again.
ifeq ($(LEVEL),$(TOP))
$(D)/7_reroute.odb: $(STAMPS)/reroute.md5
	EXTRACT_FROM=7_route EXTRACT_TO=7_route openroad -no_init -exit flow/extract.tcl 2>&1 | tee $(LOGS)/7_reroute_extract.log
	REROUTE_STEP=shift REROUTE_FROM=7_route REROUTE_TO=7_1_reroute REROUTE_SPEF=7_route \
	  openroad -no_init -exit flow/reroute.tcl 2>&1 | tee $(LOGS)/7_reroute_shift.log
	REROUTE_STEP=ports REROUTE_FROM=7_1_reroute REROUTE_TO=7_2_reroute REROUTE_SPEF=7_route \
	  openroad -no_init -exit flow/reroute.tcl 2>&1 | tee $(LOGS)/7_reroute_ports.log
	REROUTE_STEP=fullrate REROUTE_FROM=7_2_reroute REROUTE_TO=7_3_reroute REROUTE_SPEF=7_route \
	  openroad -no_init -exit flow/reroute.tcl 2>&1 | tee $(LOGS)/7_reroute_fullrate.log
	REROUTE_STEP=route REROUTE_FROM=7_3_reroute REROUTE_TO=7_reroute \
	  openroad -no_init -exit flow/reroute.tcl 2>&1 | tee $(LOGS)/7_reroute_route.log
endif

$(D)/8_eco.odb: $(STAMPS)/eco.md5
	EXTRACT_FROM=$(ECO_START) EXTRACT_TO=$(ECO_START) openroad -no_init -exit flow/extract.tcl 2>&1 | tee $(LOGS)/8_extract.log
	ECO_FROM=$(ECO_START) ECO_TO=8_1_eco ECO_MODE=fullrate ECO_SETUP=1 ECO_SPEF=$(ECO_START) \
	  openroad -no_init -exit flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco_fullrate.log
	ECO_FROM=8_1_eco ECO_TO=8_2_eco ECO_MODE=shift ECO_SETUP=0 ECO_SPEF=$(ECO_START) \
	  openroad -no_init -exit flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco_shift.log
	ECO_FROM=8_2_eco ECO_TO=8_3_eco ECO_MODE=gbd12 ECO_SETUP=1 ECO_SPEF=$(ECO_START) \
	  openroad -no_init -exit flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco_gbd12.log
	ECO_FROM=8_3_eco ECO_TO=8_eco ECO_MODE=fullrate ECO_SETUP=1 ECO_SPEF=$(ECO_START) \
	  openroad -no_init -exit flow/eco.tcl 2>&1 | tee $(LOGS)/8_eco_final.log

# The technology file's LEF paths count from the DEF's folder, and a wrong one drops every via with
# only a warning, so the file is written beside the DEF and any warning fails the stage, except the
# units, the empty SRAM cells and, at the top, the routing blockages over the partitions' M5, which
# are no layout (the DEF's blockages on FLOOR_PARTITION_OPEN_LAYER).
STREAM_ALLOWED := DEF UNITS does not match reader DBU\|Matches GDS_ALLOW_EMPTY
ifeq ($(LEVEL),$(TOP))
STREAM_ALLOWED := $(STREAM_ALLOWED)\|No mapping for layer '$(FLOOR_PARTITION_OPEN_LAYER)', purpose 'BLK'
endif
FINAL_VIEWS := $(D)/9_final.odb $(D)/final.odb $(D)/final.def $(D)/final.v $(D)/final.gds

$(FINAL_VIEWS) &: $(STAMPS)/finish.md5
	openroad -no_init -exit flow/finish.tcl 2>&1 | tee $(LOGS)/9_finish.log
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(D)/final.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(D)
	klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(D)/final.def -rd in_files="$(LAYOUT_GDS_$(LEVEL))" \
	  -rd seal_file="" -rd out_file=$(D)/final.gds -rd tech_file=$(D)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/9_stream.log
	@! grep -v "$(STREAM_ALLOWED)" $(LOGS)/9_stream.log | grep -i "warning\|error"

# A picture of the last global route's congestion report over the floorplan, for the run records.
.PHONY: congestion-map
congestion-map:
	openroad -python flow/congestion_map.py $(D)/6_cts.odb $(D)/reports/congestion.rpt $(D)/congestion.png 1200

# The feed points of sign-off's drop analysis, on the straps of the level's power grid.
.PHONY: feed-points
feed-points:
	openroad -python flow/feed_points.py $(D)/4_pdn.odb signoff/$(LEVEL).feed.toml $(IR_FEED_LAYER) $(IR_FEED_PITCH)

cts: $(D)/6_cts.odb
grt: $(D)/7_grt.odb
route: $(D)/7_route.odb
ifeq ($(LEVEL),$(TOP))
reroute: $(D)/7_reroute.odb
else
reroute: route
endif
eco: $(D)/8_eco.odb
finish: $(D)/final.gds

endif
