# Mirabilite-MAT build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/asap7.mk
-include flow/mat_top.mk

# Partition RTL
MAT_STAGE_RTL := \
  rtl/mat_pkg.sv \
  rtl/mat_stage.sv \
  rtl/mat_ring_node.sv \
  rtl/mat_sync2.sv \
  rtl/mat_stage_config.sv \
  rtl/mat_stage_key.sv \
  rtl/mat_stage_pipe.sv \
  rtl/mat_lookup.sv \
  rtl/mat_lookup_ram.sv \
  rtl/mat_match.sv \
  rtl/mat_action.sv \
  rtl/mat_action_ram.sv \
  rtl/mat_clock_gate.sv

# Lookups per stage for a trial synthesis; the RTL's default is used unless it is given
LOOKUPS ?= default
STAGE_DIR := build/mat_stage$(if $(filter-out default,$(LOOKUPS)),/lookups_$(LOOKUPS))
STAGE_LOGS := $(STAGE_DIR)/logs

# Settings every stage shares, and the procedures of the OpenROAD stages
PLATFORM_FILES := flow/asap7.mk flow/asap7.tcl flow/mat_stage/config.tcl
STAGE_FILES := $(PLATFORM_FILES) flow/scripts/common.tcl
SETTINGS := vt=$(ASAP7_VT) threads=$(THREADS) lookups=$(LOOKUPS)

# Rewrite a stamp only when the hash of its inputs (files in $(1), settings in $(2)) changes, so that
# a stage reruns on a change of content and never on a new file date alone
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one OpenROAD stage with its log, showing the log's end on a failure, with settings $(3)
define openroad_stage
@mkdir -p $(STAGE_LOGS)
@echo "mat_stage: $(1)"
@BUILD_DIR=$(STAGE_DIR) SDC_FILE=$(MAT_STAGE_FUNC_SDC) $(3) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -threads $(THREADS) -no_init -exit $(2) > $(STAGE_LOGS)/$(1).log 2>&1 \
  || { tail -n 30 $(STAGE_LOGS)/$(1).log; echo "mat_stage: $(1) failed, see $(STAGE_LOGS)/$(1).log"; exit 1; }
endef

MAT_STAGE_FUNC_SDC := constraints/mat_stage.func.sdc
MAT_STAGE_SDC := $(MAT_STAGE_FUNC_SDC) constraints/mat_stage.shift.sdc constraints/mat_stage.budgets.tcl

# Synthesis
$(STAGE_DIR)/1_synth.stamp: FORCE
	$(call content_stamp,$(MAT_STAGE_RTL) flow/mat_stage/synth.tcl $(PLATFORM_FILES),$(SETTINGS))

$(STAGE_DIR)/1_synth.v: $(STAGE_DIR)/1_synth.stamp | $(PLATFORM_LIBS)
	@mkdir -p $(STAGE_LOGS)
	@echo "mat_stage: synthesis"
	@BUILD_DIR=$(STAGE_DIR) RTL_FILES="$(MAT_STAGE_RTL)" LOOKUPS=$(LOOKUPS) \
	  $(YOSYS) -c flow/mat_stage/synth.tcl > $(STAGE_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(STAGE_LOGS)/1_synth.log; echo "mat_stage: synthesis failed"; exit 1; }
	@cat $(STAGE_DIR)/1_synth_cells.rpt

# Floorplan: die, rows, macros, pins, halos and taps
$(STAGE_DIR)/2_floorplan.stamp: $(STAGE_DIR)/1_synth.v FORCE
	$(call content_stamp,$< flow/mat_stage/floorplan.tcl $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/2_floorplan.odb: $(STAGE_DIR)/2_floorplan.stamp
	$(call openroad_stage,2_floorplan,flow/mat_stage/floorplan.tcl)

# Power grid
$(STAGE_DIR)/2_pdn.stamp: $(STAGE_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/mat_stage/pdn.tcl $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/2_pdn.odb: $(STAGE_DIR)/2_pdn.stamp
	$(call openroad_stage,2_pdn,flow/mat_stage/pdn.tcl)

# Placement with scan
$(STAGE_DIR)/3_place.stamp: $(STAGE_DIR)/2_pdn.odb FORCE
	$(call content_stamp,$< flow/mat_stage/place.tcl flow/scripts/scan.tcl $(MAT_STAGE_SDC) $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/3_place.odb: $(STAGE_DIR)/3_place.stamp
	$(call openroad_stage,3_place,flow/mat_stage/place.tcl)
	@cat $(STAGE_DIR)/reports/3_place.rpt $(STAGE_DIR)/reports/3_place_cells.rpt

# Clock trees, with setup and hold repair
$(STAGE_DIR)/4_cts.stamp: $(STAGE_DIR)/3_place.odb FORCE
	$(call content_stamp,$< flow/mat_stage/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/hold.tcl $(MAT_STAGE_SDC) $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/4_cts.odb: $(STAGE_DIR)/4_cts.stamp
	$(call openroad_stage,4_cts,flow/mat_stage/cts.tcl)
	@cat $(STAGE_DIR)/reports/4_cts.rpt $(STAGE_DIR)/reports/4_cts_cells.rpt

# Global routing, with repair on its parasitics
$(STAGE_DIR)/5_1_grt.stamp: $(STAGE_DIR)/4_cts.odb FORCE
	$(call content_stamp,$< flow/mat_stage/grt.tcl $(MAT_STAGE_SDC) $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/5_1_grt.odb: $(STAGE_DIR)/5_1_grt.stamp
	$(call openroad_stage,5_1_grt,flow/mat_stage/grt.tcl)
	@cat $(STAGE_DIR)/reports/5_1_grt.rpt $(STAGE_DIR)/reports/5_1_grt_cells.rpt

# Detailed routing and filler cells
$(STAGE_DIR)/5_2_route.stamp: $(STAGE_DIR)/5_1_grt.odb FORCE
	$(call content_stamp,$< flow/mat_stage/route.tcl $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/5_2_route.odb: $(STAGE_DIR)/5_2_route.stamp
	$(call openroad_stage,5_2_route,flow/mat_stage/route.tcl)

# Timing ECO on the routed design, on its extracted parasitics, in two rounds: the second sees the
# extracted wires of the nets that the first created. Each round repairs and routes globally in one
# stage (flow/mat_stage/eco.tcl) and routes in detail in another (flow/mat_stage/eco_route.tcl),
# which ends with code 3 after a stop at a pin without access point and then runs again in a new
# process (flow/scripts/eco.tcl).
ECO_FILES := flow/mat_stage/eco.tcl flow/mat_stage/eco_route.tcl flow/scripts/eco.tcl flow/scripts/clock_trim.tcl \
  flow/scripts/extract.tcl \
  $(MAT_STAGE_SDC) $(STAGE_FILES)
ECO_ROUTE_RUNS := 6

# Run the detailed route of ECO round $(1) until it ends without a stop at a pin without access point
define eco_route
@rm -f $(STAGE_DIR)/$(1)_access_pins.txt
@for run in $$(seq $(ECO_ROUTE_RUNS)); do \
  echo "mat_stage: $(1)_route, run $$run"; \
  log=$(STAGE_LOGS)/$(1)_route_$$run.log; \
  BUILD_DIR=$(STAGE_DIR) SDC_FILE=$(MAT_STAGE_FUNC_SDC) ECO_TO=$(1) ECO_LOG=$$log QT_QPA_PLATFORM=offscreen \
    $(OPENROAD) -threads $(THREADS) -no_init -exit flow/mat_stage/eco_route.tcl > $$log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ]; then exit 0; fi; \
  if [ $$status -ne 3 ]; then tail -n 30 $$log; echo "mat_stage: $(1)_route failed, see $$log"; exit 1; fi; \
done; \
echo "mat_stage: $(1)_route still stopped at a pin without access point after $(ECO_ROUTE_RUNS) runs"; exit 1
endef

define eco_round
@echo "mat_stage: $(1)_extract"
@EXTRACT_FROM=$(STAGE_DIR)/$(1).odb EXTRACT_TO=$(STAGE_DIR)/$(1).spef \
  $(OPENROAD) -threads $(THREADS) -no_init -exit flow/scripts/extract.tcl > $(STAGE_LOGS)/$(1)_extract.log 2>&1 \
  || { tail -n 30 $(STAGE_LOGS)/$(1)_extract.log; echo "mat_stage: $(1)_extract failed"; exit 1; }
$(call openroad_stage,$(2),flow/mat_stage/eco.tcl,ECO_FROM=$(1) ECO_TO=$(2))
$(call eco_route,$(2))
@cat $(STAGE_DIR)/reports/$(2)_before.rpt $(STAGE_DIR)/reports/$(2)_repaired.rpt $(STAGE_DIR)/reports/$(2).rpt
endef

$(STAGE_DIR)/5_3_eco.stamp: $(STAGE_DIR)/5_2_route.odb FORCE
	$(call content_stamp,$< $(ECO_FILES),$(SETTINGS))

$(STAGE_DIR)/5_3_eco.odb: $(STAGE_DIR)/5_3_eco.stamp
	$(call eco_round,5_2_route,5_3_eco)

$(STAGE_DIR)/5_4_eco.stamp: $(STAGE_DIR)/5_3_eco.odb FORCE
	$(call content_stamp,$< $(ECO_FILES),$(SETTINGS))

$(STAGE_DIR)/5_4_eco.odb: $(STAGE_DIR)/5_4_eco.stamp
	$(call eco_round,5_3_eco,5_4_eco)

# The nets around the router's markers left after the ECO, routed again (flow/mat_stage/markers.tcl)
$(STAGE_DIR)/5_4_markers.stamp: $(STAGE_DIR)/5_4_eco.odb FORCE
	$(call content_stamp,$< $(STAGE_DIR)/reports/5_4_eco_drc.rpt flow/mat_stage/markers.tcl flow/scripts/eco.tcl $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/5_4_markers.odb: $(STAGE_DIR)/5_4_markers.stamp
	$(call openroad_stage,5_4_markers,flow/mat_stage/markers.tcl)
	@cat $(STAGE_DIR)/reports/5_4_markers.rpt

# Slew trim: the driver of each load still over the slew limit on the extracted wires of the last
# round takes a faster threshold voltage, with no wire changed (flow/mat_stage/slew.tcl)
$(STAGE_DIR)/5_5_slew.stamp: $(STAGE_DIR)/5_4_markers.odb FORCE
	$(call content_stamp,$< flow/mat_stage/slew.tcl flow/scripts/extract.tcl $(MAT_STAGE_SDC) $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/5_5_slew.odb: $(STAGE_DIR)/5_5_slew.stamp
	@echo "mat_stage: 5_4_markers_extract"
	@EXTRACT_FROM=$(STAGE_DIR)/5_4_markers.odb EXTRACT_TO=$(STAGE_DIR)/5_4_markers.spef \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit flow/scripts/extract.tcl > $(STAGE_LOGS)/5_4_markers_extract.log 2>&1 \
	  || { tail -n 30 $(STAGE_LOGS)/5_4_markers_extract.log; echo "mat_stage: 5_4_markers_extract failed"; exit 1; }
	$(call openroad_stage,5_5_slew,flow/mat_stage/slew.tcl)
	@cat $(STAGE_DIR)/reports/5_5_slew.rpt

# Port timing trim at each corner alone: setup at SS, then hold at FF, as the sign-off times them, by
# threshold voltages alone (flow/mat_stage/ports.tcl)
$(STAGE_DIR)/5_6_ports.stamp: $(STAGE_DIR)/5_5_slew.odb FORCE
	$(call content_stamp,$< flow/mat_stage/ports.tcl $(MAT_STAGE_SDC) $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/5_6_ports.odb: $(STAGE_DIR)/5_6_ports.stamp
	$(call openroad_stage,5_6_ports_setup,flow/mat_stage/ports.tcl,PORTS_STEP=setup)
	$(call openroad_stage,5_6_ports_hold,flow/mat_stage/ports.tcl,PORTS_STEP=hold)
	@cat $(STAGE_DIR)/reports/5_6_ports.rpt

# Final database, netlist, parasitics and timing on them
$(STAGE_DIR)/6_final.stamp: $(STAGE_DIR)/5_6_ports.odb FORCE
	$(call content_stamp,$< flow/mat_stage/final.tcl $(MAT_STAGE_SDC) $(STAGE_FILES),$(SETTINGS))

$(STAGE_DIR)/6_final.odb $(STAGE_DIR)/6_final.def $(STAGE_DIR)/6_final.v $(STAGE_DIR)/6_final.spef &: $(STAGE_DIR)/6_final.stamp
	$(call openroad_stage,6_final,flow/mat_stage/final.tcl)
	@cat $(STAGE_DIR)/reports/6_final.rpt $(STAGE_DIR)/reports/6_final_cells.rpt

# Layout stream, with the cells' own layouts merged in. The SRAM models have no layout.
STAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
STAGE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.def flow/scripts/write_gds.py
	@echo "mat_stage: GDS"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$< -rd out_file=$@ -rd top=mat_stage -rd lef_files="$(STAGE_LEFS)" \
	  -rd gds_files="$(STAGE_CELL_GDS)" -rd allow_empty='fake.*' -r flow/scripts/write_gds.py \
	  > $(STAGE_LOGS)/6_gds.log 2>&1 || { tail -n 30 $(STAGE_LOGS)/6_gds.log; exit 1; }

mat_stage-synth: $(STAGE_DIR)/1_synth.v
mat_stage-floorplan: $(STAGE_DIR)/2_floorplan.odb
mat_stage-pdn: $(STAGE_DIR)/2_pdn.odb
mat_stage-place: $(STAGE_DIR)/3_place.odb
mat_stage-cts: $(STAGE_DIR)/4_cts.odb
mat_stage-grt: $(STAGE_DIR)/5_1_grt.odb
mat_stage-route: $(STAGE_DIR)/5_2_route.odb
mat_stage-eco: $(STAGE_DIR)/5_4_eco.odb
mat_stage-markers: $(STAGE_DIR)/5_4_markers.odb
mat_stage-final: $(STAGE_DIR)/6_final.gds

# Hold the placed design to the floorplan and scan targets
mat_stage-check: $(STAGE_DIR)/3_place.odb
	CHECK_LEVEL=mat_stage FLOORPLAN_ODB=$(STAGE_DIR)/2_floorplan.odb PLACED_ODB=$(STAGE_DIR)/3_place.odb \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit scripts/check_floorplan.tcl

# Early sign-off of the constraints and taps on the placed database
mat_stage-early: $(STAGE_DIR)/3_place.odb
	signoff run signoff/mat_stage.toml --early $(STAGE_DIR)/3_place.odb

# Show that the flow and the floorplan check stop on bad inputs
test-flow-cases: $(STAGE_DIR)/2_pdn.odb $(STAGE_DIR)/3_place.odb
	bash tests/cases/run_flow_cases.sh $(STAGE_DIR)

FORCE:

.PHONY: FORCE mat_stage-synth mat_stage-floorplan mat_stage-pdn mat_stage-place mat_stage-check \
  mat_stage-early test-flow-cases mat_stage-cts \
  mat_stage-grt mat_stage-route mat_stage-eco mat_stage-markers mat_stage-final

# Model checking of the ring handshake and the counter pipeline (outside CI)
include model/model.mk
.PHONY: model

# Simulations of the netlists, own sign-off checks and the full sign-off run
-include flow/sim.mk
-include flow/signoff.mk
-include flow/views.mk

# Continuous integration
include flow/ci.mk
