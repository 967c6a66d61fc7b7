# reads the flow settings when run on its own
ifndef PLATFORM_DIR
include flow/settings.mk
endif

CHECK_LEVEL := $(or $(LEVEL),$(PARTITION))
CHECK_DB ?= build/$(CHECK_LEVEL)/5_place.odb

.PHONY: check-floorplan check-floorplan-selftest check-reset-x check-reset-x-selftest
.PHONY: check-slvt check-slvt-selftest checks-selftest

check-floorplan:
	LEVEL=$(CHECK_LEVEL) CHECK_DB=$(CHECK_DB) \
	SCAN_CHAINS="$(SCAN_CHAINS_$(CHECK_LEVEL))" ROUTE_MAX_LAYER="$(TOP_LAYER_$(CHECK_LEVEL))" \
	openroad -exit -no_init checks/floorplan.tcl

check-floorplan-selftest:
	tests/cases/checks/floorplan_bad.sh $(PARTITION)

check-reset-x:
	checks/reset_x.sh build/checks/reset_x $(RTL_FILES_$(TOP))

check-reset-x-selftest:
	tests/cases/checks/reset_x_missing_reset.sh $(RTL_FILES_$(TOP))

check-slvt:
	LEVEL=$(CHECK_LEVEL) CHECK_DB=$(CHECK_DB) \
	openroad -exit -no_init checks/slvt_share.tcl

check-slvt-selftest:
	tests/cases/checks/slvt_swap.sh $(PARTITION)

# The IR feed pattern: sign-off's sources lie on the top's straps at the specification's pitch.
FEED_DB ?= build/$(TOP)/final.odb
FEED_SOURCES ?= signoff/$(TOP).feed.toml
.PHONY: check-feed-pattern check-feed-pattern-selftest

check-feed-pattern:
	@mkdir -p build/checks
	@openroad -python checks/feed_pattern.py $(FEED_DB) $(FEED_SOURCES) $(IR_FEED_LAYER) $(IR_FEED_PITCH) \
	  > build/checks/feed_pattern.log 2>&1; status=$$?; grep "^ir-feed" build/checks/feed_pattern.log; exit $$status

check-feed-pattern-selftest:
	tests/cases/checks/feed_pattern_bad.sh $(FEED_DB) $(FEED_SOURCES)

# A forwarded clock gate must take its enable from a register, because the timer passes no clock edge
# through a gate whose enable is tied high.
FORWARD_NETLIST ?= build/$(TOP)/synth.v
.PHONY: check-forward-gates check-forward-gates-selftest

check-forward-gates:
	python3 checks/forward_gates.py --top $(TOP) $(FORWARD_NETLIST) $(LIB_FILES_SS) $(SRAM_LIBS)

check-forward-gates-selftest:
	tests/cases/checks/forward_gates_tied.sh $(FORWARD_NETLIST)

checks-selftest: check-floorplan-selftest check-reset-x-selftest check-slvt-selftest check-scan-shift-selftest \
  check-rate-switch-selftest check-flat-timing-selftest check-clock-tree-selftest check-feed-pattern-selftest \
  check-forward-gates-selftest

# flat timing and clock trees across the hierarchy, from one sta session per mode and corner
FLAT_DIR ?= build/checks/flat
FLAT_TOP_NETLIST ?= build/$(TOP)/final.v
FLAT_TOP_SPEF ?= build/$(TOP)/final.spef
FLAT_LANE_NETLIST ?= build/$(PARTITION)/final.v
FLAT_LANE_SPEF ?= build/$(PARTITION)/final.spef
FLAT_SDC_DIR ?= $(SDC_DIR)/$(TOP)
FLAT_CROSSINGS ?= checks/flat_crossings.sdc
FLAT_MODES ?= fullrate gbd12 shift
FLAT_CORNERS ?= SS FF
FLAT_JOBS ?= 2
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF) \
  $(foreach mode,$(FLAT_MODES),$(FLAT_SDC_DIR)/$(mode).sdc) $(FLAT_CROSSINGS)
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).rpt))

.PHONY: check-flat-timing check-clock-tree flat-sessions check-flat-timing-selftest check-clock-tree-selftest

check-flat-timing: flat-sessions
	tclsh checks/flat_timing.tcl $(FLAT_REPORTS)

check-clock-tree: flat-sessions
	tclsh checks/clock_tree.tcl $(FLAT_REPORTS)

# Each session holds both levels flat, about 3 GB, so no more than FLAT_JOBS run at once.
flat-sessions:
	@$(MAKE) --no-print-directory -f checks/checks.mk -j $(FLAT_JOBS) $(FLAT_REPORTS)

# A session runs again only when an input, the session script or a constraint file changes.
$(FLAT_DIR)/inputs.md5: FORCE
	@mkdir -p $(@D)
	@missing=0; for file in $(FLAT_INPUTS); do \
	  [ -f $$file ] || { printf '%-18s %-70s FAIL\n' flat-inputs "$$file is missing"; missing=1; }; \
	done; exit $$missing
	@md5sum $(FLAT_INPUTS) $(wildcard $(FLAT_SDC_DIR)/*.sdc) checks/flat_sta.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT_DIR)/%.rpt: $(FLAT_DIR)/inputs.md5
	@echo "flat session $* on $(FLAT_TOP_NETLIST), log in $(FLAT_DIR)/$*.log"
	@FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) \
	FLAT_LIBS="$(LIB_FILES_$(lastword $(subst _, ,$*))) $(SRAM_LIBS)" FLAT_REPORT=$@ \
	FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" \
	FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
	FLAT_CROSSINGS=$(FLAT_CROSSINGS) \
	sta -no_init -no_splash -exit checks/flat_sta.tcl > $(FLAT_DIR)/$*.log 2>&1 || \
	  { grep -A9 "^Error" $(FLAT_DIR)/$*.log | head -12; printf '%-18s %-70s FAIL\n' flat-$* "session failed, see $(FLAT_DIR)/$*.log"; exit 1; }

check-flat-timing-selftest:
	tests/cases/checks/flat_timing_delay.sh $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)

check-clock-tree-selftest:
	tests/cases/checks/clock_tree_delay.sh $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)

FORCE:

# scan shift and netlist rate switches
CHECKS_OUT ?= build/checks
SHIFT_NETLIST ?= build/$(CHECK_LEVEL)/final.v
SHIFT_PARTITION_NETLIST ?= build/$(PARTITION)/final.v
SHIFT_OUT ?= $(CHECKS_OUT)/scan_shift/$(CHECK_LEVEL)

.PHONY: check-scan-shift check-scan-shift-selftest

# The top's run takes its partitions' chains from the partition's netlist.
check-scan-shift:
	PLATFORM_DIR=$(PLATFORM_DIR) checks/scan_shift.sh $(CHECK_LEVEL) $(SHIFT_NETLIST) $(SHIFT_OUT) \
	  $(if $(filter $(TOP),$(CHECK_LEVEL)),$(SHIFT_PARTITION_NETLIST))

check-scan-shift-selftest:
	CHECKS_OUT=$(CHECKS_OUT) tests/cases/checks/scan_shift_bad.sh $(PARTITION)
	CHECKS_OUT=$(CHECKS_OUT) SHIFT_PARTITION_NETLIST=$(SHIFT_PARTITION_NETLIST) tests/cases/checks/scan_shift_bad.sh $(TOP)

# The default netlists are the final ones of both levels. The synthesized netlists, which hold the
# partitions as black boxes, run with RATE_SWITCH_NETLISTS="build/dmx_top/synth.v build/dmx_lane/synth.v".
RATE_SWITCH_NETLISTS ?= build/$(TOP)/final.v build/$(PARTITION)/final.v
RATE_SWITCH_OUT ?= $(CHECKS_OUT)/rate_switch

.PHONY: check-rate-switch check-rate-switch-rtl check-rate-switch-selftest

check-rate-switch:
	PLATFORM_DIR=$(PLATFORM_DIR) checks/rate_switch.sh $(RATE_SWITCH_OUT) netlist $(RATE_SWITCH_NETLISTS)

check-rate-switch-rtl:
	checks/rate_switch.sh $(RATE_SWITCH_OUT)_rtl rtl $(RTL_FILES_$(TOP))

check-rate-switch-selftest:
	CHECKS_OUT=$(CHECKS_OUT) tests/cases/checks/rate_switch_no_break.sh $(RTL_FILES_$(TOP))

# the project's own checks on the finished levels, for make signoff
.PHONY: own-checks
own-checks:
	$(MAKE) check-floorplan LEVEL=$(PARTITION) CHECK_DB=build/$(PARTITION)/final.odb
	$(MAKE) check-floorplan LEVEL=$(TOP) CHECK_DB=build/$(TOP)/final.odb
	$(MAKE) check-slvt LEVEL=$(PARTITION) CHECK_DB=build/$(PARTITION)/final.odb
	$(MAKE) check-slvt LEVEL=$(TOP) CHECK_DB=build/$(TOP)/final.odb
	$(MAKE) check-reset-x
	$(MAKE) check-scan-shift LEVEL=$(PARTITION)
	$(MAKE) check-scan-shift LEVEL=$(TOP)
	$(MAKE) check-rate-switch
	$(MAKE) check-flat-timing
	$(MAKE) check-clock-tree
	$(MAKE) check-feed-pattern
	$(MAKE) check-forward-gates FORWARD_NETLIST=build/$(TOP)/final.v
