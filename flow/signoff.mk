# Sign-off of both levels from a clean checkout: GDS of each, the signoff
# command at each level, and the project's own checks on the final databases.
# The partition is signed off once its own layout is done, whatever becomes
# of the top's. Each signoff run's exit status is kept beside its folder, and
# each own check's in build/signoff/checks/, so that a failed verdict or a
# failed check stops neither the other level's run nor the checks after it.
# make signoff ends by naming every target that the flow left unmet
# (flow/misses.tcl), every own check's and every level's exit status, and
# fails if one of them failed or left no status. The own checks run one at a
# time, in a fixed order, to keep memory down; each has its own target for a
# rerun. tests/flow/signoff_chain.sh (make test-signoff-chain) runs this file
# with stub commands and a failing check.

.PHONY: signoff signoff-layout signoff-carrier signoff-top signoff-floorplan \
	signoff-level-figures signoff-power-ratios signoff-summed-drop signoff-flat-timing \
	signoff-scan-shift signoff-four-state signoff-loc-capture signoff-netlist-bench

SIGNOFF_OUT := build/signoff

OWN_CHECKS := signoff-floorplan signoff-level-figures signoff-power-ratios signoff-summed-drop \
	signoff-flat-timing signoff-scan-shift signoff-four-state signoff-loc-capture signoff-netlist-bench
CHECKS_OUT := $(SIGNOFF_OUT)/checks

signoff: signoff-carrier signoff-top $(OWN_CHECKS)
	@cat $(CARRIER)/reports/misses/*.txt $(TOP)/reports/misses/*.txt 2>/dev/null \
	  | sed 's/^/target the flow left unmet: /' || true
	@status=0; for check in $(OWN_CHECKS); do \
	  code=$$(cat $(CHECKS_OUT)/$$check.exit 2>/dev/null || echo none); \
	  echo "own check $$check: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	for level in ifc_carrier fortepiano_ifc; do \
	  code=$$(cat $(SIGNOFF_OUT)/$$level.exit 2>/dev/null || echo none); \
	  echo "signoff run of $$level: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; exit $$status

# The abstract is written from the routed partition, whose arcs carry its
# clock tree, so the top's partition views take no insertion delay of their own.
signoff: PARTITION_INSERTION_SS = 0
signoff: PARTITION_INSERTION_FF = 0

# Layout
# The top's GDS takes the partition's, which does not exist yet when make
# reads top.mk in a clean checkout.
$(TOP)/final.gds: | $(CARRIER)/final.gds
signoff-layout: final-carrier abstract-carrier final-top

# Sign-off of each level
# Each run keeps the whole machine, so the two never overlap. The exit
# status of each is written to build/signoff/LEVEL.exit for the summary.
signoff-carrier: final-carrier abstract-carrier
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/ifc_carrier.exit
	signoff run signoff/ifc_carrier.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/ifc_carrier; \
	  echo $$? > $(SIGNOFF_OUT)/ifc_carrier.exit

signoff-top: signoff-layout | signoff-carrier
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/fortepiano_ifc.exit
	signoff run signoff/fortepiano_ifc.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/fortepiano_ifc; \
	  echo $$? > $(SIGNOFF_OUT)/fortepiano_ifc.exit

# Own checks on the final databases
# Each recipe keeps its commands' exit status in CHECKS_OUT/TARGET.exit and
# itself succeeds, so the checks after a failed one still run. The order-only
# prerequisites keep them one at a time: the power ratios start six sign-off
# power runs and the summed drop reruns the bench.
check_begin = mkdir -p $(CHECKS_OUT) && rm -f $(CHECKS_OUT)/$@.exit
check_end = status=$$?; echo $$status > $(CHECKS_OUT)/$@.exit; \
	  [ $$status = 0 ] || echo "own check $@ failed with exit $$status"

signoff-level-figures: signoff-layout | signoff-top
	@$(check_begin)
	{ DATABASE=$(CARRIER)/final.odb FIGURES=$(CARRIER)/reports/level_figures.txt \
	  openroad -no_init -exit scripts/level_figures.tcl && \
	  DATABASE=$(TOP)/final.odb PARTITION_FIGURES=$(CARRIER)/reports/level_figures.txt \
	  openroad -no_init -exit scripts/level_figures.tcl; }; $(check_end)

signoff-power-ratios: signoff-layout | signoff-level-figures
	@$(check_begin)
	scripts/power_ratios.sh; $(check_end)

signoff-summed-drop: signoff-layout | signoff-power-ratios
	@$(check_begin)
	scripts/summed_drop.sh $(CARRIER)/final.odb $(TOP)/final.odb $(CARRIER)/abstract/ifc_carrier_ss.lib \
	  $(SIGNOFF_OUT)/ifc_carrier/power/instances.tsv $(TOP)/final.spef; $(check_end)

signoff-flat-timing: signoff-layout | signoff-summed-drop
	@$(check_begin)
	scripts/flat_timing.sh $(CARRIER)/final.v $(TOP)/final.v $(CARRIER)/final.spef $(TOP)/final.spef; $(check_end)

signoff-scan-shift: signoff-layout | signoff-flat-timing
	@$(check_begin)
	THREADS=3 scripts/scan_shift.sh $(CARRIER)/final.v $(CARRIER)/reports/scan_chains.txt \
	  $(TOP)/final.v $(TOP)/reports/scan_chains.txt; $(check_end)

signoff-four-state: signoff-layout | signoff-scan-shift
	@$(check_begin)
	scripts/four_state.sh $(CARRIER)/1_synth.v $(TOP)/1_synth.v; $(check_end)

signoff-loc-capture: signoff-layout | signoff-four-state
	@$(check_begin)
	{ THREADS=2 scripts/loc_capture.sh $(CARRIER)/final.v $(CARRIER)/final.spef \
	  $(CARRIER)/reports/scan_chains.txt && \
	  THREADS=2 scripts/loc_capture.sh $(CARRIER)/final.v $(CARRIER)/final.spef \
	  $(CARRIER)/reports/scan_chains.txt $(TOP)/final.v $(TOP)/final.spef $(TOP)/reports/scan_chains.txt; }; \
	  $(check_end)

# The bench, its runs and the sleep monitor on both final netlists, without
# delays (scripts/run_bench.sh with BENCH_NETLISTS).
signoff-netlist-bench: signoff-layout | signoff-loc-capture
	@$(check_begin)
	BENCH_JOBS=3 BENCH_NETLISTS="$(CARRIER)/final.v $(TOP)/final.v" scripts/run_bench.sh; $(check_end)

# Floorplan and scan targets of the final top
# The check only reads the database, so it waits for no other check and still
# runs when sign-off of a level fails.
signoff-floorplan: signoff-layout
	@$(check_begin)
	LEVEL=fortepiano_ifc DATABASE=$(TOP)/final.odb openroad -no_init -exit scripts/check_floorplan.tcl; $(check_end)
