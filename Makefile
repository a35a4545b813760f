# fortepiano-ifc implementation: synthesis, floorplan and placement of each level
#
# A stage reruns when the content of its inputs or settings changes: its stamp
# holds their sha256 and is rewritten only when that changes (flow/stamp.py).

SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
ADDER_MAP ?= 1
SETUP_REPAIR_PERCENT ?= 100
SETUP_REPAIR_PASSES ?= 50

STAMP := python3 flow/stamp.py
YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version)

.DELETE_ON_ERROR:
.PHONY: all clean FORCE ci-flow synth-carrier floorplan-carrier place-carrier \
	route-carrier final-carrier abstract-carrier check-floorplan-carrier clean-carrier

all: place-carrier abstract-carrier

# ifc_carrier

CARRIER := build/ifc_carrier
CARRIER_RTL := \
	rtl/ifc_carrier.sv \
	rtl/ifc_carrier_ctrl.sv \
	rtl/ifc_ingest.sv \
	rtl/ifc_ingest_buffer.sv \
	rtl/ifc_chn_buffer.sv \
	rtl/ifc_projection.sv \
	rtl/ifc_proj_mac.sv \
	rtl/ifc_proj_column.sv \
	rtl/ifc_proj_score.sv \
	rtl/ifc_proj_cut.sv \
	rtl/ifc_proj_compare.sv \
	rtl/ifc_proj_direction.sv \
	rtl/ifc_moment.sv \
	rtl/ifc_moment_acc.sv \
	rtl/ifc_cov_bank.sv \
	rtl/ifc_sram_256x128.sv \
	rtl/ifc_clock_gate.sv
CARRIER_STAGES := 2_floorplan 3_scan 4_pdn 5_global_place 6_place 7_scan_chains 8_cts \
	9_global_route 10_detail_route
CARRIER_COMMON := flow/config.tcl sdc/ifc_carrier.sdc
CARRIER_ENV := LEVEL=ifc_carrier THREADS=$(THREADS) \
	SETUP_REPAIR_PERCENT=$(SETUP_REPAIR_PERCENT) SETUP_REPAIR_PASSES=$(SETUP_REPAIR_PASSES)

synth-carrier: $(CARRIER)/1_synth.v
floorplan-carrier: $(CARRIER)/4_pdn.odb
place-carrier: $(CARRIER)/6_place.odb $(CARRIER)/6_place.png
route-carrier: $(CARRIER)/10_detail_route.odb
final-carrier: $(CARRIER)/final.odb $(CARRIER)/final.gds
abstract-carrier: $(CARRIER)/abstract/ifc_carrier.lef $(CARRIER)/abstract/ifc_carrier_ss.lib \
	$(CARRIER)/abstract/ifc_carrier_tt.lib $(CARRIER)/abstract/ifc_carrier_ff.lib

$(CARRIER)/logs $(CARRIER)/abstract:
	@mkdir -p $@

# Synthesis
$(CARRIER)/1_synth.stamp: $(CARRIER_RTL) flow/synth.tcl flow/synth_map.tcl flow/adders.v \
		flow/adder_polarity.py flow/config.tcl FORCE | $(CARRIER)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "yosys=$(YOSYS_VERSION)" --set adder_map=$(ADDER_MAP)

$(CARRIER)/1_synth.v: $(CARRIER)/1_synth.stamp
	@echo "ifc_carrier: synthesis"
	@$(CARRIER_ENV) DESIGN=ifc_carrier RTL_FILES="$(CARRIER_RTL)" ADDER_MAP=$(ADDER_MAP) \
	  sh -c 'yosys -c flow/synth.tcl && yosys -c flow/synth_map.tcl' > $(CARRIER)/logs/1_synth.log 2>&1 \
	  || { tail -n 20 $(CARRIER)/logs/1_synth.log; exit 1; }

# Floorplan to placement, one OpenROAD session a stage
# A checkpoint N_NAME.odb is written by flow/carrier/NAME.tcl.
stage_script = flow/carrier/$(subst $(firstword $(subst _, ,$(1)))_,,$(1)).tcl

$(CARRIER)/2_floorplan.stamp: $(CARRIER)/1_synth.v
$(CARRIER)/3_scan.stamp: $(CARRIER)/2_floorplan.odb
$(CARRIER)/4_pdn.stamp: $(CARRIER)/3_scan.odb
$(CARRIER)/5_global_place.stamp: $(CARRIER)/4_pdn.odb
$(CARRIER)/6_place.stamp: $(CARRIER)/5_global_place.odb
$(CARRIER)/7_scan_chains.stamp: $(CARRIER)/6_place.odb
$(CARRIER)/8_cts.stamp: $(CARRIER)/7_scan_chains.odb flow/clock_balance.tcl
$(CARRIER)/9_global_route.stamp: $(CARRIER)/8_cts.odb
$(CARRIER)/10_detail_route.stamp: $(CARRIER)/9_global_route.odb
# The router's result depends on its thread count, so its count is pinned,
# also against THREADS given on make's command line.
ROUTE_THREADS ?= 8
$(CARRIER)/10_detail_route.odb: private override THREADS = $(ROUTE_THREADS)
$(CARRIER)/6_place.stamp: private STAGE_SETTINGS = --set setup_repair_percent=$(SETUP_REPAIR_PERCENT) \
	--set setup_repair_passes=$(SETUP_REPAIR_PASSES)

.SECONDEXPANSION:
$(CARRIER_STAGES:%=$(CARRIER)/%.stamp): $(CARRIER)/%.stamp: $$(call stage_script,$$*) \
		$(CARRIER_COMMON) FORCE | $(CARRIER)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)" $(STAGE_SETTINGS)

$(CARRIER_STAGES:%=$(CARRIER)/%.odb): $(CARRIER)/%.odb: $(CARRIER)/%.stamp
	@echo "ifc_carrier: $*"
	@$(CARRIER_ENV) THREADS=$(THREADS) openroad -no_init -exit -threads $(THREADS) $(call stage_script,$*) \
	  > $(CARRIER)/logs/$*.log 2>&1 || { tail -n 20 $(CARRIER)/logs/$*.log; exit 1; }

# Picture of the placed partition
$(CARRIER)/6_place.png: $(CARRIER)/6_place.odb flow/image.py
	@echo "ifc_carrier: picture"
	@echo 'read_db $(CARRIER)/6_place.odb; write_def $(CARRIER)/6_place.def' \
	  | openroad -no_init -exit > $(CARRIER)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(CARRIER)/logs/picture.log; exit 1; }
	@klayout -b -r flow/image.py -rd level=ifc_carrier -rd def_file=$(CARRIER)/6_place.def \
	  -rd image_file=$@ >> $(CARRIER)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(CARRIER)/logs/picture.log; exit 1; }

# Parasitics of the routed database, then the ECO
# The extraction is stamped like the stages: each SPEF carries the date it
# was written, so extracting again in a checkout whose scripts are newer than
# the build would move the ECO's stamp and run the ECO again.
$(CARRIER)/10_extract.stamp: $(CARRIER)/10_detail_route.odb flow/carrier/extract.tcl flow/config.tcl \
		FORCE | $(CARRIER)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(CARRIER)/10_detail_route.spef: $(CARRIER)/10_extract.stamp
	@echo "ifc_carrier: extraction"
	@$(CARRIER_ENV) STAGE=10_detail_route openroad -no_init -exit -threads $(THREADS) \
	  flow/carrier/extract.tcl > $(CARRIER)/logs/extract.log 2>&1 \
	  || { tail -n 20 $(CARRIER)/logs/extract.log; exit 1; }

# The ECO routes again, so its thread count is pinned as the router's is.
ECO_THREADS ?= 4
$(CARRIER)/11_eco.stamp: $(CARRIER)/10_detail_route.odb $(CARRIER)/10_detail_route.spef \
		flow/carrier/eco.tcl flow/eco.tcl flow/eco_fresh.tcl flow/hold_buffers.tcl flow/misses.tcl \
		flow/clock_balance.tcl $(CARRIER_COMMON) \
		FORCE | $(CARRIER)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)" --set eco_threads=$(ECO_THREADS)

# The ECO's result is loaded afresh, its setup misses mended and checked in
# another fresh load (flow/eco_fresh.tcl).
$(CARRIER)/11_eco.odb: $(CARRIER)/11_eco.stamp
	@echo "ifc_carrier: eco"
	@$(CARRIER_ENV) THREADS=$(ECO_THREADS) openroad -no_init -exit -threads $(ECO_THREADS) flow/carrier/eco.tcl \
	  > $(CARRIER)/logs/11_eco.log 2>&1 || { tail -n 20 $(CARRIER)/logs/11_eco.log; exit 1; }
	@rm -f $(CARRIER)/reports/eco_fresh.txt
	@$(CARRIER_ENV) THREADS=$(ECO_THREADS) STAGE=11_eco openroad -no_init -exit -threads $(ECO_THREADS) \
	  flow/eco_fresh.tcl > $(CARRIER)/logs/11_eco_fresh.log 2>&1 || { tail -n 20 $(CARRIER)/logs/11_eco_fresh.log; exit 1; }
	@$(CARRIER_ENV) THREADS=$(ECO_THREADS) STAGE=11_eco ECO_FRESH_CHECK=1 openroad -no_init -exit -threads $(ECO_THREADS) \
	  flow/eco_fresh.tcl > $(CARRIER)/logs/11_eco_check.log 2>&1 || { tail -n 20 $(CARRIER)/logs/11_eco_check.log; exit 1; }

# Final views and GDS
$(CARRIER)/final.stamp: $(CARRIER)/11_eco.odb flow/carrier/finish.tcl $(CARRIER_COMMON) \
		FORCE | $(CARRIER)/logs
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(CARRIER)/final.odb: $(CARRIER)/final.stamp
	@echo "ifc_carrier: final views"
	@$(CARRIER_ENV) openroad -no_init -exit -threads $(THREADS) flow/carrier/finish.tcl \
	  > $(CARRIER)/logs/final.log 2>&1 || { tail -n 20 $(CARRIER)/logs/final.log; exit 1; }

# The GDS is stamped like the stages, since it carries the date it was
# written: a checkout whose flow/gds.sh was newer than the build wrote the
# partition's GDS again, and sign-off's levels check at the top then found no
# partition run that had judged the new file.
$(CARRIER)/final_gds.stamp: $(CARRIER)/final.odb flow/gds.sh FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(CARRIER)/final.gds: $(CARRIER)/final_gds.stamp
	@echo "ifc_carrier: GDS"
	@flow/gds.sh ifc_carrier $(CARRIER) > $(CARRIER)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(CARRIER)/logs/gds.log; exit 1; }

# Scan shift simulation through the partition's eight chains
$(CARRIER)/7_scan_chains.v: $(CARRIER)/7_scan_chains.odb
	@echo 'read_db $<; write_verilog $@' | openroad -no_init -exit \
	  > $(CARRIER)/logs/7_scan_chains_v.log 2>&1 \
	  || { tail -n 20 $(CARRIER)/logs/7_scan_chains_v.log; exit 1; }

.PHONY: scan-shift-carrier
scan-shift-carrier: $(CARRIER)/7_scan_chains.v
	THREADS=3 scripts/scan_shift.sh $< $(CARRIER)/reports/scan_chains.txt

# Launch-on-capture pattern on the final partition
# The inputs can be named on the command line to take another build's files.
LOC_CARRIER_NETLIST ?= $(CARRIER)/final.v
LOC_CARRIER_SPEF ?= $(CARRIER)/final.spef
LOC_CARRIER_CHAINS ?= $(CARRIER)/reports/scan_chains.txt
.PHONY: loc-carrier
loc-carrier: $(LOC_CARRIER_NETLIST) $(LOC_CARRIER_SPEF)
	THREADS=2 scripts/loc_capture.sh $(LOC_CARRIER_NETLIST) $(LOC_CARRIER_SPEF) $(LOC_CARRIER_CHAINS)

# Abstract views for the top, one session each
$(CARRIER)/abstract.stamp: $(CARRIER)/final.odb flow/carrier/abstract.tcl flow/timing_view.tcl \
		$(CARRIER_COMMON) FORCE | $(CARRIER)/abstract
	@$(STAMP) $@ $(filter-out FORCE,$^) --set "openroad=$(OPENROAD_VERSION)"

$(CARRIER)/abstract/ifc_carrier.lef: VIEW = lef
$(CARRIER)/abstract/ifc_carrier_ss.lib: VIEW = ss
$(CARRIER)/abstract/ifc_carrier_tt.lib: VIEW = tt
$(CARRIER)/abstract/ifc_carrier_ff.lib: VIEW = ff
$(CARRIER)/abstract/ifc_carrier.lef $(CARRIER)/abstract/ifc_carrier_ss.lib \
		$(CARRIER)/abstract/ifc_carrier_tt.lib $(CARRIER)/abstract/ifc_carrier_ff.lib: \
		$(CARRIER)/abstract.stamp
	@echo "ifc_carrier: abstract $(VIEW)"
	@$(CARRIER_ENV) VIEW=$(VIEW) openroad -no_init -exit -threads $(THREADS) \
	  flow/carrier/abstract.tcl > $(CARRIER)/logs/abstract_$(VIEW).log 2>&1 \
	  || { tail -n 20 $(CARRIER)/logs/abstract_$(VIEW).log; exit 1; }

# Each Liberty session also writes the register mean beside its view.
$(CARRIER)/abstract/ifc_carrier_ss_clock.txt: $(CARRIER)/abstract/ifc_carrier_ss.lib
$(CARRIER)/abstract/ifc_carrier_ff_clock.txt: $(CARRIER)/abstract/ifc_carrier_ff.lib

# Floorplan and scan targets of the placed partition
check-floorplan-carrier: $(CARRIER)/6_place.odb
	LEVEL=ifc_carrier DATABASE=$< openroad -no_init -exit scripts/check_floorplan.tcl

# CI: the partition through global placement. The stages stop on an
# unconstrained endpoint, an SDC name that matches nothing, a misplaced macro
# or an unconnected supply, and the floorplan check runs on the result.
ci-flow: $(CARRIER)/5_global_place.odb
	LEVEL=ifc_carrier DATABASE=$< openroad -no_init -exit scripts/check_floorplan.tcl
	$(MAKE) test-hold-buffers
	tests/flow/signoff_chain.sh

.PHONY: test-signoff-chain
# make signoff's chain with stub commands: a failed own check or sign-off run
# stops none of the checks after it, and make signoff fails naming it
test-signoff-chain:
	tests/flow/signoff_chain.sh

# The ECO's delay buffers behind a kept net (tests/flow/hold_buffers.tcl), then
# the same test with the endpoint as the only pin choice, which must fail on
# its checks
.PHONY: test-hold-buffers
test-hold-buffers: $(CARRIER)/5_global_place.odb | $(CARRIER)/logs
	LEVEL=ifc_carrier THREADS=4 openroad -no_init -exit tests/flow/hold_buffers.tcl
	@LEVEL=ifc_carrier THREADS=4 HOLD_TEST_OLD_CHOICE=1 openroad -no_init -exit tests/flow/hold_buffers.tcl \
	  > $(CARRIER)/logs/hold_buffers_old_choice.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "hold buffer test: FAILED" $(CARRIER)/logs/hold_buffers_old_choice.log; then \
	    echo "hold buffer test with the old pin choice fails, as it must:"; \
	    grep "hold buffer test: FAILED" $(CARRIER)/logs/hold_buffers_old_choice.log; \
	  else \
	    echo "hold buffer test with the old pin choice did not fail on its checks (exit $$status)"; \
	    tail -n 20 $(CARRIER)/logs/hold_buffers_old_choice.log; exit 1; \
	  fi

clean-carrier:
	rm -rf $(CARRIER)

clean: clean-carrier

FORCE:

# The top level and CI
-include flow/top.mk
include flow/ci.mk

# Sign-off of both levels
include flow/signoff.mk

# Hand-off views
include flow/handoff.mk

# Size of each unit
include flow/unit_size.mk
