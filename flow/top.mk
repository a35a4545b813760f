# fortepiano_ifc: synthesis, floorplan, power grid and placement of the top

.PHONY: synth-top floorplan-top place-top check-floorplan-top clean-top

TOP := build/fortepiano_ifc
TOP_RTL := \
	rtl/fortepiano_ifc.sv \
	rtl/ifc_reset_ctrl.sv \
	rtl/ifc_clock_ctrl.sv \
	rtl/ifc_axil_regs.sv \
	rtl/ifc_classifier.sv \
	rtl/ifc_classifier_divider.sv \
	rtl/ifc_result_banks.sv \
	rtl/ifc_lookup.sv \
	rtl/ifc_sync.sv \
	rtl/ifc_clock_gate.sv \
	rtl/ifc_sram_256x34.sv
# Slang wants every module that a black box instantiates, so the partition's
# RTL is read too. Its body is never elaborated.
TOP_SYNTH_RTL := $(TOP_RTL) $(filter-out $(TOP_RTL),$(CARRIER_RTL))
# The partitions enter the layout through their abstract. Synthesis keeps
# ifc_carrier as a black box of its RTL ports and does not wait for it.
TOP_ABSTRACT := $(CARRIER)/abstract/ifc_carrier.lef $(CARRIER)/abstract/ifc_carrier_ss.lib
TOP_COMMON := flow/config.tcl sdc/fortepiano_ifc.sdc
TOP_THREADS := $(if $(filter-out 1 2 3 4 5 6,$(THREADS)),6,$(THREADS))
TOP_ENV := LEVEL=fortepiano_ifc THREADS=$(TOP_THREADS)

all: place-top

synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_pdn.odb
place-top: $(TOP)/3_place.odb $(TOP)/3_place.png

$(TOP)/logs:
	mkdir -p $@

# Synthesis
$(TOP)/1_synth.stamp: $(TOP_SYNTH_RTL) flow/synth.tcl flow/synth_map.tcl flow/adders.v flow/adder_polarity.py \
		flow/config.tcl FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "yosys=$(YOSYS_VERSION)" --set adder_map=$(ADDER_MAP)

$(TOP)/1_synth.v: $(TOP)/1_synth.stamp
	@echo "fortepiano_ifc: synthesis"
	@$(TOP_ENV) DESIGN=fortepiano_ifc RTL_FILES="$(TOP_SYNTH_RTL)" ADDER_MAP=$(ADDER_MAP) \
	  BLACKBOXES=ifc_carrier BLACKBOX_LIBERTY="" \
	  sh -c 'yosys -c flow/synth.tcl && yosys -c flow/synth_map.tcl' > $(TOP)/logs/synth.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/synth.log; exit 1; }

# Floorplan with scan flops, then the power grid
$(TOP)/2_floorplan.stamp: flow/top/floorplan.tcl $(TOP)/1_synth.v $(TOP_ABSTRACT) $(TOP_COMMON) \
		FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(TOP)/2_pdn.stamp: flow/top/pdn.tcl $(TOP)/2_floorplan.odb flow/config.tcl FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

# Placement
$(TOP)/3_place.stamp: flow/top/place.tcl $(TOP)/2_pdn.odb $(TOP_ABSTRACT) $(TOP_COMMON) \
		FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.stamp
	@echo "fortepiano_ifc: floorplan"
	@$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/floorplan.tcl \
	  > $(TOP)/logs/floorplan.log 2>&1 || { tail -n 20 $(TOP)/logs/floorplan.log; exit 1; }

$(TOP)/2_pdn.odb: $(TOP)/2_pdn.stamp
	@echo "fortepiano_ifc: power grid"
	@$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/pdn.tcl \
	  > $(TOP)/logs/pdn.log 2>&1 || { tail -n 20 $(TOP)/logs/pdn.log; exit 1; }

$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	@echo "fortepiano_ifc: placement"
	@$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/place.tcl \
	  > $(TOP)/logs/place.log 2>&1 || { tail -n 20 $(TOP)/logs/place.log; exit 1; }

# Floorplan and scan targets of the placed top
check-floorplan-top: $(TOP)/3_place.odb
	LEVEL=fortepiano_ifc DATABASE=$< openroad -no_init -exit scripts/check_floorplan.tcl

# Scan chains through the partitions and the top, with lockup latches
$(TOP)/4_scan_chains.stamp: flow/top/scan_chains.tcl $(TOP)/3_place.odb flow/config.tcl FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(TOP)/4_scan_chains.odb: $(TOP)/4_scan_chains.stamp
	@echo "fortepiano_ifc: scan chains"
	@$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/scan_chains.tcl \
	  > $(TOP)/logs/scan_chains.log 2>&1 || { tail -n 20 $(TOP)/logs/scan_chains.log; exit 1; }

$(TOP)/4_scan_chains.v: $(TOP)/4_scan_chains.odb
	@echo 'read_db $<; write_verilog $@' | openroad -no_init -exit > $(TOP)/logs/scan_chains_v.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/scan_chains_v.log; exit 1; }

# Scan shift simulation through all nine chains of the top with its partitions
.PHONY: scan-shift-top
scan-shift-top: $(CARRIER)/7_scan_chains.v $(TOP)/4_scan_chains.v
	THREADS=3 scripts/scan_shift.sh $(CARRIER)/7_scan_chains.v $(CARRIER)/reports/scan_chains.txt \
	  $(TOP)/4_scan_chains.v $(TOP)/reports/scan_chains.txt

# Launch-on-capture pattern on the final top with its partitions
LOC_TOP_NETLIST ?= $(TOP)/final.v
LOC_TOP_SPEF ?= $(TOP)/final.spef
LOC_TOP_CHAINS ?= $(TOP)/reports/scan_chains.txt
.PHONY: loc-top
loc-top: $(LOC_CARRIER_NETLIST) $(LOC_CARRIER_SPEF) $(LOC_TOP_NETLIST) $(LOC_TOP_SPEF)
	THREADS=2 scripts/loc_capture.sh $(LOC_CARRIER_NETLIST) $(LOC_CARRIER_SPEF) $(LOC_CARRIER_CHAINS) \
	  $(LOC_TOP_NETLIST) $(LOC_TOP_SPEF) $(LOC_TOP_CHAINS)

# Partition views for the clock tree and after
# flow/carrier/abstract.tcl writes the views from the routed partition with its
# tree propagated, so they carry its insertion and are copied with 0. A view
# written from the partition's placement has arcs that start at the clk pin.
# It needs the insertion of the partition's first tree here (680 ps at SS and
# an estimated 440 ps at FF were used), added to its arcs and stated in its
# clock-tree-path arcs.
PARTITION_INSERTION_SS ?= 0
PARTITION_INSERTION_FF ?= 0
TOP_VIEWS := $(TOP)/partition/ifc_carrier_ss.lib $(TOP)/partition/ifc_carrier_ff.lib \
	$(TOP)/partition/ifc_carrier_ss_clock.txt $(TOP)/partition/ifc_carrier_ff_clock.txt

$(TOP)/partition.stamp: flow/top/partition_view.py $(CARRIER)/abstract/ifc_carrier_ss.lib \
		$(CARRIER)/abstract/ifc_carrier_ff.lib $(CARRIER)/abstract/ifc_carrier_ss_clock.txt \
		$(CARRIER)/abstract/ifc_carrier_ff_clock.txt FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set insertion_ss=$(PARTITION_INSERTION_SS) \
	  --set insertion_ff=$(PARTITION_INSERTION_FF)

$(TOP_VIEWS): $(TOP)/partition.stamp
	@mkdir -p $(TOP)/partition
	python3 flow/top/partition_view.py $(CARRIER)/abstract/ifc_carrier_ss.lib \
	  $(PARTITION_INSERTION_SS) $(TOP)/partition/ifc_carrier_ss.lib
	python3 flow/top/partition_view.py $(CARRIER)/abstract/ifc_carrier_ff.lib \
	  $(PARTITION_INSERTION_FF) $(TOP)/partition/ifc_carrier_ff.lib

# Clock trees, global and detailed route, final views and GDS
# A checkpoint N_NAME.odb is written by flow/top/NAME.tcl.
.PHONY: cts-top route-top final-top abstract-top
cts-top: $(TOP)/5_cts.odb
route-top: $(TOP)/7_detail_route.odb
final-top: $(TOP)/final.odb $(TOP)/final.gds

TOP_LATE_STAGES := 5_cts 6_global_route 7_detail_route
top_stage_script = flow/top/$(subst $(firstword $(subst _, ,$(1)))_,,$(1)).tcl
$(TOP)/5_cts.stamp: $(TOP)/4_scan_chains.odb flow/top/hold_margin.tcl
$(TOP)/6_global_route.stamp: $(TOP)/5_cts.odb flow/top/hold_margin.tcl
$(TOP)/7_detail_route.stamp: $(TOP)/6_global_route.odb

$(TOP_LATE_STAGES:%=$(TOP)/%.stamp): $(TOP)/%.stamp: $$(call top_stage_script,$$*) $(TOP_VIEWS) \
		$(TOP_COMMON) FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(TOP_LATE_STAGES:%=$(TOP)/%.odb): $(TOP)/%.odb: $(TOP)/%.stamp
	@echo "fortepiano_ifc: $*"
	@$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) $(call top_stage_script,$*) \
	  > $(TOP)/logs/$*.log 2>&1 || { tail -n 20 $(TOP)/logs/$*.log; exit 1; }

# Parasitics of the routed top, then the ECO on them, the extraction stamped
# as in the partition
$(TOP)/7_extract.stamp: $(TOP)/7_detail_route.odb flow/top/extract.tcl flow/config.tcl FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(TOP)/7_detail_route.spef: $(TOP)/7_extract.stamp
	@echo "fortepiano_ifc: extraction"
	@$(TOP_ENV) STAGE=7_detail_route openroad -no_init -exit -threads $(TOP_THREADS) \
	  flow/top/extract.tcl > $(TOP)/logs/7_extract.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/7_extract.log; exit 1; }

# Enable-copy clock: the copies' clock moves later until their setup and
# their gates' share the slack, on the routed and extracted top
$(TOP)/7_copy_clock.stamp: $(TOP)/7_detail_route.odb $(TOP)/7_detail_route.spef flow/top/copy_clock.tcl flow/misses.tcl \
		$(TOP_VIEWS) $(TOP_COMMON) FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(TOP)/7_copy_clock.odb: $(TOP)/7_copy_clock.stamp
	@echo "fortepiano_ifc: enable-copy clock"
	@$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/copy_clock.tcl \
	  > $(TOP)/logs/7_copy_clock.log 2>&1 || { tail -n 20 $(TOP)/logs/7_copy_clock.log; exit 1; }

$(TOP)/7_copy_clock.spef: $(TOP)/7_copy_clock.odb ;

$(TOP)/8_eco.stamp: $(TOP)/7_copy_clock.odb $(TOP)/7_copy_clock.spef flow/top/eco.tcl flow/eco.tcl \
		flow/hold_buffers.tcl flow/misses.tcl \
		flow/top/eco_reroute.tcl flow/top/eco_rerouted.tcl flow/top/scan_enable_wires.tcl \
		$(TOP_VIEWS) $(TOP_COMMON) FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)" --set eco_threads=$(ECO_THREADS)

# The first pass fails on a missed target. Only a pass that reached its
# route has written 8_eco_routed.odb, and only then is the top routed again
# for the second pass; a pass that stopped before its route fails the stage.
$(TOP)/8_eco.odb: $(TOP)/8_eco.stamp
	@echo "fortepiano_ifc: eco"
	@rm -f $(TOP)/8_eco_routed.odb
	@$(TOP_ENV) THREADS=$(ECO_THREADS) openroad -no_init -exit -threads $(ECO_THREADS) flow/top/eco.tcl \
	  > $(TOP)/logs/8_eco.log 2>&1 || { tail -n 3 $(TOP)/logs/8_eco.log; \
	  [ -f $(TOP)/8_eco_routed.odb ] || { echo "fortepiano_ifc: eco stopped before its route"; \
	  tail -n 20 $(TOP)/logs/8_eco.log; exit 1; }; \
	  echo "fortepiano_ifc: eco, every wire routed again"; \
	  $(TOP_ENV) THREADS=$(ECO_THREADS) openroad -no_init -exit -threads $(ECO_THREADS) flow/top/eco_reroute.tcl \
	  > $(TOP)/logs/8_eco_reroute.log 2>&1 || { tail -n 20 $(TOP)/logs/8_eco_reroute.log; exit 1; }; \
	  echo "fortepiano_ifc: eco, second pass"; \
	  $(TOP_ENV) THREADS=$(ECO_THREADS) openroad -no_init -exit -threads $(ECO_THREADS) flow/top/eco_rerouted.tcl \
	  > $(TOP)/logs/8_eco_rerouted.log 2>&1 || { tail -n 20 $(TOP)/logs/8_eco_rerouted.log; exit 1; }; }

# Clock ECO: splits the slow clock nets and delays the early port registers,
# in a second round only if the first leaves slow clock pins or early port
# registers, then mends the timing that this moves with the ECO's own passes.
# The second pass reads the first one's routed database with its parasitics.
$(TOP)/8_clock.stamp: $(TOP)/8_eco.odb flow/top/clock_eco.tcl flow/top/scan_enable_wires.tcl flow/clock_balance.tcl flow/misses.tcl \
		$(TOP_VIEWS) $(TOP_COMMON) FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)" --set eco_threads=$(ECO_THREADS)

$(TOP)/8_clock.odb: $(TOP)/8_clock.stamp
	@echo "fortepiano_ifc: clock eco"
	@rm -f $@
	@$(TOP_ENV) THREADS=$(ECO_THREADS) CLOCK_ROUND=1 openroad -no_init -exit -threads $(ECO_THREADS) \
	  flow/top/clock_eco.tcl > $(TOP)/logs/8_clock.log 2>&1 || { tail -n 20 $(TOP)/logs/8_clock.log; exit 1; }
	@[ -f $@ ] || { echo "fortepiano_ifc: clock eco, second round"; \
	  $(TOP_ENV) THREADS=$(ECO_THREADS) CLOCK_ROUND=2 openroad -no_init -exit -threads $(ECO_THREADS) \
	  flow/top/clock_eco.tcl > $(TOP)/logs/8_clock_round2.log 2>&1 || { tail -n 20 $(TOP)/logs/8_clock_round2.log; exit 1; }; }

$(TOP)/8_clock_eco.stamp: $(TOP)/8_clock.odb flow/top/clock_eco_timing.tcl flow/top/clock_eco_flavour.tcl flow/top/clock_eco_slew.tcl \
		flow/top/scan_enable_wires.tcl \
		flow/eco.tcl flow/hold_buffers.tcl flow/misses.tcl $(TOP_VIEWS) $(TOP_COMMON) FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)" --set eco_threads=$(ECO_THREADS)

# As in the ECO, the flavour pass runs only on a routed database of the first.
$(TOP)/8_clock_eco.odb: $(TOP)/8_clock_eco.stamp
	@echo "fortepiano_ifc: clock eco, timing"
	@rm -f $(TOP)/8_clock_eco_routed.odb
	@$(TOP_ENV) THREADS=$(ECO_THREADS) openroad -no_init -exit -threads $(ECO_THREADS) flow/top/clock_eco_timing.tcl \
	  > $(TOP)/logs/8_clock_eco.log 2>&1 || { tail -n 3 $(TOP)/logs/8_clock_eco.log; \
	  [ -f $(TOP)/8_clock_eco_routed.odb ] || { echo "fortepiano_ifc: clock eco stopped before its route"; \
	  tail -n 20 $(TOP)/logs/8_clock_eco.log; exit 1; }; \
	  echo "fortepiano_ifc: clock eco, second pass"; \
	  cp $(TOP)/8_clock_eco.spef $(TOP)/8_clock_eco_routed.spef; \
	  $(TOP_ENV) THREADS=$(ECO_THREADS) openroad -no_init -exit -threads $(ECO_THREADS) flow/top/clock_eco_flavour.tcl \
	  > $(TOP)/logs/8_clock_eco_flavour.log 2>&1 || { tail -n 20 $(TOP)/logs/8_clock_eco_flavour.log; exit 1; }; }

$(TOP)/final.stamp: $(TOP)/8_clock_eco.odb flow/top/finish.tcl flow/top/bump_pads.tcl $(TOP_VIEWS) $(TOP_COMMON) \
		FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(TOP)/final.odb: $(TOP)/final.stamp
	@echo "fortepiano_ifc: final views"
	@$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/finish.tcl \
	  > $(TOP)/logs/final.log 2>&1 || { tail -n 20 $(TOP)/logs/final.log; exit 1; }

# The partition's GDS goes into the top's. Until it exists, make final-top
# PARTITION_GDS_ABSENT=1 streams the top with empty partition cells.
$(TOP)/final_gds.stamp: $(TOP)/final.odb flow/gds.sh $(wildcard $(CARRIER)/final.gds) FORCE | $(TOP)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set partition_gds_absent=$(PARTITION_GDS_ABSENT)

$(TOP)/final.gds: $(TOP)/final_gds.stamp
	@echo "fortepiano_ifc: GDS"
	@PARTITION_GDS_ABSENT=$(PARTITION_GDS_ABSENT) flow/gds.sh fortepiano_ifc $(TOP) \
	  > $(TOP)/logs/gds.log 2>&1 || { tail -n 20 $(TOP)/logs/gds.log; exit 1; }

# Abstract views of the top for chip integration, one session each
$(TOP)/abstract:
	@mkdir -p $@

$(TOP)/abstract.stamp: $(TOP)/final.odb flow/top/abstract.tcl $(TOP_VIEWS) \
		$(CARRIER)/abstract/ifc_carrier_tt.lib $(TOP_COMMON) FORCE | $(TOP)/abstract
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

TOP_ABSTRACTS := $(TOP)/abstract/fortepiano_ifc.lef $(TOP)/abstract/fortepiano_ifc_ss.lib \
	$(TOP)/abstract/fortepiano_ifc_tt.lib $(TOP)/abstract/fortepiano_ifc_ff.lib
abstract-top: $(TOP_ABSTRACTS)

$(TOP)/abstract/fortepiano_ifc.lef: VIEW = lef
$(TOP)/abstract/fortepiano_ifc_ss.lib: VIEW = ss
$(TOP)/abstract/fortepiano_ifc_tt.lib: VIEW = tt
$(TOP)/abstract/fortepiano_ifc_ff.lib: VIEW = ff
$(TOP_ABSTRACTS): $(TOP)/abstract.stamp
	@echo "fortepiano_ifc: abstract $(VIEW)"
	@$(TOP_ENV) VIEW=$(VIEW) openroad -no_init -exit -threads $(TOP_THREADS) flow/top/abstract.tcl \
	  > $(TOP)/logs/abstract_$(VIEW).log 2>&1 || { tail -n 20 $(TOP)/logs/abstract_$(VIEW).log; exit 1; }

# Picture of the final top
$(TOP)/final.png: $(TOP)/final.odb flow/image.py
	@echo "fortepiano_ifc: final picture"
	@klayout -b -r flow/image.py -rd level=fortepiano_ifc -rd def_file=$(TOP)/final.def \
	  -rd abstract_lef=$(CARRIER)/abstract/ifc_carrier.lef -rd image_file=$@ \
	  > $(TOP)/logs/final_picture.log 2>&1 || { tail -n 20 $(TOP)/logs/final_picture.log; exit 1; }

# Picture of the placed top
$(TOP)/3_place.png: $(TOP)/3_place.odb flow/image.py
	@echo "fortepiano_ifc: picture"
	@echo 'read_db $(TOP)/3_place.odb; write_def $(TOP)/3_place.def' \
	  | openroad -no_init -exit > $(TOP)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(TOP)/logs/picture.log; exit 1; }
	@klayout -b -r flow/image.py -rd level=fortepiano_ifc -rd def_file=$(TOP)/3_place.def \
	  -rd abstract_lef=$(CARRIER)/abstract/ifc_carrier.lef -rd image_file=$@ \
	  >> $(TOP)/logs/picture.log 2>&1 || { tail -n 20 $(TOP)/logs/picture.log; exit 1; }

clean-top:
	rm -rf $(TOP)

clean: clean-top

# Figures that sign-off does not measure, from the placed databases (estimates
# until the final netlists exist): utilization and SLVT share of each level,
# the design's share of flops behind clock gates, and the summed drop of the
# top and a partition. make signoff runs them on the final databases
# (flow/signoff.mk), with the power ratios, which need the final layouts.
.PHONY: level-figures summed-drop
level-figures: $(CARRIER)/6_place.odb $(TOP)/3_place.odb
	DATABASE=$(CARRIER)/6_place.odb FIGURES=$(CARRIER)/reports/level_figures.txt \
	  openroad -no_init -exit scripts/level_figures.tcl
	DATABASE=$(TOP)/3_place.odb PARTITION_FIGURES=$(CARRIER)/reports/level_figures.txt \
	  openroad -no_init -exit scripts/level_figures.tcl

summed-drop: $(CARRIER)/6_place.odb $(TOP)/3_place.odb $(CARRIER)/abstract/ifc_carrier_ss.lib \
		build/signoff/ifc_carrier/power/instances.tsv
	scripts/summed_drop.sh $^

# Four-state check: no control output of the top unknown after reset, on the
# netlists of both levels
.PHONY: four-state
four-state: $(CARRIER)/1_synth.v $(TOP)/1_synth.v
	scripts/four_state.sh $^

# Flat timing of the top with its four partition copies at SS and FF, in
# func and shift. FLAT_SPEF names the partition's and the top's SPEF, once
# they exist; without them the timing is ideal-wire.
.PHONY: flat-timing
flat-timing: $(CARRIER)/7_scan_chains.v $(TOP)/4_scan_chains.v
	scripts/flat_timing.sh $^ $(FLAT_SPEF)

# Feed points of the top's sign-off drop, under the bump pads. The file is
# committed, since sign-off runs from a clean checkout.
.PHONY: bump-sources
bump-sources: $(TOP)/final.odb
	DATABASE=$< BUMPS=$(TOP)/reports/bumps.txt OUT=signoff/fortepiano_ifc.bumps.toml \
	  openroad -no_init -exit scripts/bump_sources.tcl
