# the landing check, about 20 minutes with make -j 4: function and constraints of both levels, the
# partition through placement
CI_OUT := build/ci

.PHONY: ci ci-function ci-partition ci-top-synth ci-early-partition ci-early-top ci-floorplan ci-forward-gates

ci: ci-function ci-early-partition ci-early-top ci-floorplan ci-forward-gates

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/$(TOP)_function -j 8
	signoff run signoff/$(PARTITION).toml --only lock,design --out $(CI_OUT)/$(PARTITION)_function -j 4

ci-partition:
	$(MAKE) LEVEL=$(PARTITION) place
	$(MAKE) LEVEL=$(PARTITION) abstract

ci-top-synth:
	$(MAKE) LEVEL=$(TOP) synth

ci-early-partition: ci-partition
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/5_place.odb --out $(CI_OUT)/$(PARTITION)_early -j 4

ci-early-top: ci-partition ci-top-synth
	signoff run signoff/$(TOP).toml --early build/$(TOP)/synth.v --out $(CI_OUT)/$(TOP)_early -j 4

ci-floorplan: ci-partition
	$(MAKE) check-floorplan LEVEL=$(PARTITION)

ci-forward-gates: ci-top-synth
	$(MAKE) check-forward-gates FORWARD_NETLIST=build/$(TOP)/synth.v
