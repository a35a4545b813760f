# CI: the README's test command
#
# Function checks of both levels (mutants at the top, whose bench covers every
# partition copy), the bench again with the sleep monitor that sign-off's
# bench may not hold, the partition's flow through global placement with its
# floorplan check, and the early constraint checks of each level.

.PHONY: ci

SIGNOFF_CORES ?= 14
CI_OUT := build/signoff/ci

ci:
	python3 model/test_model.py
	python3 model/test_projection.py
	signoff run signoff/fortepiano_ifc.toml --only lock,design,bench,mutants \
	  -j $(SIGNOFF_CORES) --out $(CI_OUT)/fortepiano_ifc
	signoff run signoff/ifc_carrier.toml --only lock,design,bench \
	  -j $(SIGNOFF_CORES) --out $(CI_OUT)/ifc_carrier
	BENCH_JOBS=$(SIGNOFF_CORES) scripts/run_bench.sh
	$(MAKE) ci-flow synth-top
	signoff run signoff/ifc_carrier.toml --early $(CARRIER)/5_global_place.odb \
	  -j $(SIGNOFF_CORES) --out $(CI_OUT)/ifc_carrier.early
	signoff run signoff/fortepiano_ifc.toml --early $(TOP)/1_synth.v \
	  -j $(SIGNOFF_CORES) --out $(CI_OUT)/fortepiano_ifc.early
