SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include flow/settings.mk

STAGES := synth scan floorplan pdn place
.PHONY: $(STAGES) abstract clean FORCE

ifeq ($(LEVEL),)

# both levels, partition first
synth:
	$(MAKE) LEVEL=$(PARTITION) synth
	$(MAKE) LEVEL=$(TOP) synth

scan floorplan pdn place:
	$(MAKE) LEVEL=$(PARTITION) $@
	$(MAKE) LEVEL=$(TOP) $@

abstract:
	$(MAKE) LEVEL=$(PARTITION) abstract

# The whole hand-off from a clean checkout: both levels to GDS with their ECOs, the top on the
# routed partition's views, the sign-off runs recorded, then the project's own checks.
.PHONY: signoff
signoff:
	$(MAKE) LEVEL=$(PARTITION) finish
	-signoff run signoff/$(PARTITION).toml --out build/signoff/$(PARTITION) -j 8 --record
	-$(MAKE) LEVEL=$(TOP) finish ABSTRACT_SOURCE=final
	-$(MAKE) LEVEL=$(TOP) abstract ABSTRACT_SOURCE=final
	-signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) -j 8 --record
	$(MAKE) -k own-checks ABSTRACT_SOURCE=final
	@for level in $(PARTITION) $(TOP); do \
	  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
	    build/signoff/$$level/report.json || { echo "$$level: not signed off"; exit 1; }; \
	done

clean:
	rm -rf build/$(PARTITION) build/$(TOP)

else

D := build/$(LEVEL)
STAMPS := $(D)/stamps
LOGS := $(D)/logs

export DESIGN := $(LEVEL)
export LEVEL_DIR := $(D)
export RTL_FILES := $(RTL_FILES_$(LEVEL))
export SYNTH_PARAMETERS := $(SYNTH_PARAMETERS_$(LEVEL))
export SYNTH_BLACKBOXES := $(SYNTH_BLACKBOXES_$(LEVEL))
export SYNTH_UNSHARED_MODULES := $(SYNTH_UNSHARED_MODULES_$(LEVEL))
export MACRO_LEFS := $(MACRO_LEFS_$(LEVEL))
export MACRO_LIBS_SS := $(MACRO_LIBS_SS_$(LEVEL))
export MACRO_LIBS_TT := $(MACRO_LIBS_TT_$(LEVEL))
export MACRO_LIBS_FF := $(MACRO_LIBS_FF_$(LEVEL))
export SDC_FILES := $(foreach mode,$(MODES),$(SDC_DIR)/$(LEVEL)/$(mode).sdc)
export SDC_DIR
export SCAN_CHAINS := $(SCAN_CHAINS_$(LEVEL))
export PLACE_DENSITY := $(PLACE_DENSITY_$(LEVEL))
export PLACE_MAX_DISPLACEMENT := $(PLACE_MAX_DISPLACEMENT_$(LEVEL))
export PLACE_IMAGE_WIDTH := $(PLACE_IMAGE_WIDTH_$(LEVEL))
export TOP_LAYER := $(TOP_LAYER_$(LEVEL))

COMMON_SETTINGS := LIB_FILES_SS MACRO_LEFS MACRO_LIBS_SS DONT_USE_CELLS DONT_USE_RESIZE THREADS

# A stage runs again only when the hash of its inputs changes: the stamp is rewritten only then.
define stamp
	@mkdir -p $(@D) $(D)/reports $(LOGS)
	@{ md5sum $(1); echo '$(foreach name,$(COMMON_SETTINGS) $(2),$(name)=$($(name)))' | md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): $(basename $(@F)) inputs changed"; fi
endef

stage_settings = $(filter $(1)_%,$(.VARIABLES))

ifeq ($(LEVEL),$(TOP))
# The top is placed with the partition's abstract. The settings that only the top exports are
# taken out of the partition's environment, where they would change its stamps and its clock tree.
.PHONY: partition
partition:
	env $(addprefix -u ,$(TOP_ONLY_SETTINGS)) $(MAKE) LEVEL=$(PARTITION) abstract
scan_needs := partition $(PARTITION_ROUTE_VIEW)
place_needs := partition

$(PARTITION_ROUTE_VIEW): partition flow/partition_route_view.py
	python3 flow/partition_route_view.py $(FLOOR_PARTITION_OPEN_LAYER) build/$(PARTITION)/$(PARTITION).lef $@
endif

$(STAMPS)/synth.md5: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(call stage_settings,SYNTH) SRAM_LIBS SCAN_EXCLUDE_MODULES TIEHI_CELL TIELO_CELL BUFFER_CELL)

$(STAMPS)/scan.md5: $(D)/synth.v $(scan_needs) FORCE
	$(call stamp,$(D)/synth.v $(D)/scan_exclude.txt $(MACRO_LEFS) flow/scan.tcl flow/load.tcl,$(call stage_settings,SCAN) CELL_LEFS)

$(STAMPS)/floorplan.md5: $(D)/2_scan.odb FORCE
	$(call stamp,$(D)/2_scan.odb $(FLOOR_SCRIPT) flow/load.tcl,$(call stage_settings,FLOOR) PDN_TAP_DISTANCE)

$(STAMPS)/pdn.md5: $(D)/3_floorplan.odb FORCE
	$(call stamp,$(D)/3_floorplan.odb $(PDN_SCRIPT) flow/load.tcl,$(call stage_settings,PDN))

$(STAMPS)/place.md5: $(D)/4_pdn.odb $(place_needs) FORCE
	$(call stamp,$(D)/4_pdn.odb $(SDC_FILES) $(MACRO_LIBS_SS) flow/place.tcl flow/scan_stitch.tcl flow/load.tcl,$(call stage_settings,PLACE) TOP_LAYER DESIGN_MAX_FANOUT)

$(STAMPS)/report.md5: $(D)/5_place.odb FORCE
	$(call stamp,$(D)/5_place.odb $(SDC_FILES) $(MACRO_LIBS_SS) flow/report.tcl flow/load.tcl,PLACE_DERATE PLACE_PARTITION)

$(STAMPS)/abstract.md5: $(D)/$(ABSTRACT_SOURCE).odb FORCE
	$(call stamp,$(D)/$(ABSTRACT_SOURCE).odb $(wildcard $(D)/$(ABSTRACT_SOURCE).spef) $(SDC_FILES) flow/abstract.tcl flow/load.tcl,$(call stage_settings,ABSTRACT) PLACE_DERATE)

$(D)/synth.v: $(STAMPS)/synth.md5
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(D)/reports/synth.rpt

$(D)/2_scan.odb: $(STAMPS)/scan.md5
	openroad -no_init -exit flow/scan.tcl 2>&1 | tee $(LOGS)/2_scan.log

$(D)/3_floorplan.odb: $(STAMPS)/floorplan.md5
	openroad -no_init -exit $(FLOOR_SCRIPT) 2>&1 | tee $(LOGS)/3_floorplan.log

$(D)/4_pdn.odb: $(STAMPS)/pdn.md5
	openroad -no_init -exit $(PDN_SCRIPT) 2>&1 | tee $(LOGS)/4_pdn.log

$(D)/5_place.odb: $(STAMPS)/place.md5
	openroad -no_init -exit flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

# The timing reports stay behind when a check fails. The marks beside them are left only by a pass.
timing_marks := $(foreach mode,$(MODES),$(STAMPS)/place_$(mode).ok)

$(timing_marks) &: $(STAMPS)/report.md5
	$(foreach mode,$(MODES),MODE=$(mode) openroad -no_init -exit flow/report.tcl 2>&1 | tee $(LOGS)/5_place_$(mode).log; \
	  touch $(STAMPS)/place_$(mode).ok;)

abstract_views := $(D)/$(LEVEL).lef $(foreach corner,$(ABSTRACT_CORNERS),$(D)/$(LEVEL)_$(corner).lib)

$(abstract_views) &: $(STAMPS)/abstract.md5
	$(foreach corner,$(ABSTRACT_CORNERS),CORNER=$(corner) openroad -no_init -exit flow/abstract.tcl 2>&1 | tee $(LOGS)/6_abstract_$(corner).log;)

include flow/backend.mk

synth: $(D)/synth.v
scan: $(D)/2_scan.odb
floorplan: $(D)/3_floorplan.odb
pdn: $(D)/4_pdn.odb
place: $(D)/5_place.odb $(timing_marks)
abstract: $(abstract_views)

clean:
	rm -rf $(D)

endif

FORCE:

include checks/checks.mk
include ci.mk
