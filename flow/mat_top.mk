# mat_top flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c

# Read the platform settings unless the Makefile has already read them
ifeq ($(filter flow/asap7.mk,$(MAKEFILE_LIST)),)
include flow/asap7.mk
endif

TOP_DIR := build/mat_top
TOP_LOGS := $(TOP_DIR)/logs
TOP_ABSTRACT := $(TOP_DIR)/abstract
# Pinned like the partition's count. The partition's sign-off runs beside the top's first stages at
# 3 jobs, so the two fill the machine's 15 cores.
TOP_THREADS := 12

# The top's own units. The partition's RTL, from the Makefile, is read only for its ports.
TOP_RTL := \
  rtl/mat_pkg.sv \
  rtl/mat_top.sv \
  rtl/mat_ring_node.sv \
  rtl/mat_counter_access.sv \
  rtl/mat_counter_bank.sv \
  rtl/mat_counter_ram.sv \
  rtl/mat_reset_sync.sv \
  rtl/mat_sync2.sv \
  rtl/mat_clock_gate.sv
TOP_STAGE_RTL = $(MAT_STAGE_RTL)

TOP_FUNC_SDC := constraints/mat_top.func.sdc
TOP_SDC := $(TOP_FUNC_SDC) constraints/mat_top.shift.sdc
TOP_STAGE_SDC := constraints/mat_stage.func.sdc
TOP_STAGE_SDC_FILES := $(TOP_STAGE_SDC) constraints/mat_stage.budgets.tcl

# The partition as finished, or as far as it has come
TOP_STAGE_DIR := build/mat_stage
TOP_ABSTRACT_FROM ?= $(firstword $(wildcard $(addprefix $(TOP_STAGE_DIR)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 2_pdn.odb)) $(TOP_STAGE_DIR)/2_floorplan.odb)

TOP_PLATFORM_FILES := flow/asap7.mk flow/asap7.tcl flow/mat_top/config.tcl flow/scripts/common.tcl
TOP_SETTINGS := vt=$(ASAP7_VT) threads=$(TOP_THREADS)

# Rewrite a stamp only when the hash of its inputs (files in $(1), settings in $(2)) changes
define top_stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum | cut -c1-64 > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Run one OpenROAD step of the top with its log, showing the log's end on a failure
define top_openroad
@mkdir -p $(TOP_LOGS)
@echo "mat_top: $(1)"
@TOP_BUILD_DIR=$(TOP_DIR) THREADS=$(TOP_THREADS) SDC_FILE=$(TOP_FUNC_SDC) STAGE_SDC=$(TOP_STAGE_SDC) \
  $(3) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit $(2) > $(TOP_LOGS)/$(1).log 2>&1 \
  || { tail -n 30 $(TOP_LOGS)/$(1).log; echo "mat_top: $(1) failed, see $(TOP_LOGS)/$(1).log"; exit 1; }
endef

# Partition abstract: LEF and a timing model for each corner, each corner in a session of its own
$(TOP_ABSTRACT)/abstract.stamp: FORCE
	@test -f "$(TOP_ABSTRACT_FROM)" || { echo "mat_top: no partition database, build mat_stage-pdn or mat_stage-place first"; exit 1; }
	$(call top_stamp,$(TOP_ABSTRACT_FROM) $(TOP_STAGE_SDC_FILES) flow/mat_top/abstract.tcl $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_ABSTRACT)/mat_stage.lef $(TOP_ABSTRACT)/mat_stage_ss.lib $(TOP_ABSTRACT)/mat_stage_tt.lib $(TOP_ABSTRACT)/mat_stage_ff.lib &: $(TOP_ABSTRACT)/abstract.stamp | $(PLATFORM_LIBS)
	$(call top_openroad,abstract_ss,flow/mat_top/abstract.tcl,ABSTRACT_FROM=$(TOP_ABSTRACT_FROM) ABSTRACT_CORNER=ss)
	$(call top_openroad,abstract_tt,flow/mat_top/abstract.tcl,ABSTRACT_FROM=$(TOP_ABSTRACT_FROM) ABSTRACT_CORNER=tt)
	$(call top_openroad,abstract_ff,flow/mat_top/abstract.tcl,ABSTRACT_FROM=$(TOP_ABSTRACT_FROM) ABSTRACT_CORNER=ff)

# Synthesis of the top's own logic, the partition as a black box
$(TOP_DIR)/1_synth.stamp: FORCE
	$(call top_stamp,$(TOP_RTL) $(TOP_STAGE_RTL) flow/mat_top/synth.tcl $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.stamp | $(PLATFORM_LIBS)
	@mkdir -p $(TOP_LOGS)
	@echo "mat_top: synthesis"
	@TOP_BUILD_DIR=$(TOP_DIR) TOP_RTL_FILES="$(TOP_RTL)" STAGE_RTL_FILES="$(TOP_STAGE_RTL)" \
	  $(YOSYS) -c flow/mat_top/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/1_synth.log; echo "mat_top: synthesis failed"; exit 1; }
	@cat $(TOP_DIR)/1_synth_cells.rpt

# Floorplan: die, partitions, channels, rows, register files, pins and taps
$(TOP_DIR)/2_floorplan.stamp: $(TOP_DIR)/1_synth.v $(TOP_ABSTRACT)/mat_stage.lef FORCE
	$(call top_stamp,$(TOP_DIR)/1_synth.v $(TOP_ABSTRACT)/mat_stage.lef flow/mat_top/floorplan.tcl $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.stamp
	$(call top_openroad,2_floorplan,flow/mat_top/floorplan.tcl)

# Power grid
$(TOP_DIR)/2_pdn.stamp: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call top_stamp,$< flow/mat_top/pdn.tcl $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/2_pdn.stamp
	$(call top_openroad,2_pdn,flow/mat_top/pdn.tcl)

# Placement with scan, repair and timing at SS
$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_pdn.odb $(TOP_ABSTRACT)/mat_stage_ss.lib FORCE
	$(call top_stamp,$< $(TOP_ABSTRACT)/mat_stage_ss.lib flow/mat_top/place.tcl flow/scripts/scan.tcl $(TOP_SDC),$(TOP_SETTINGS))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_place.stamp
	$(call top_openroad,3_place,flow/mat_top/place.tcl)
	@cat $(TOP_DIR)/reports/3_place.rpt

# H-tree of core_clk, laid afresh on every build
TOP_CLOCK_FILES := flow/mat_top/clock.tcl $(TOP_SDC) $(TOP_ABSTRACT)/mat_stage_ss.lib $(TOP_ABSTRACT)/mat_stage_ff.lib

$(TOP_DIR)/4_1_htree.stamp: $(TOP_DIR)/3_place.odb FORCE
	$(call top_stamp,$< flow/mat_top/htree.tcl $(TOP_CLOCK_FILES) $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/4_1_htree.odb: $(TOP_DIR)/4_1_htree.stamp
	$(call top_openroad,4_1_htree,flow/mat_top/htree.tcl)
	@cat $(TOP_DIR)/reports/4_1_htree.rpt

# Register and ring trees, balancing, and repair at SS and FF
$(TOP_DIR)/4_cts.stamp: $(TOP_DIR)/4_1_htree.odb FORCE
	$(call top_stamp,$< flow/mat_top/cts.tcl flow/scripts/hold_cells.tcl $(TOP_CLOCK_FILES) $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.stamp
	$(call top_openroad,4_cts,flow/mat_top/cts.tcl)
	@cat $(TOP_DIR)/reports/4_cts_clock.rpt $(TOP_DIR)/reports/4_cts.rpt

# Global and detailed routing
$(TOP_DIR)/5_route.stamp: $(TOP_DIR)/4_cts.odb FORCE
	$(call top_stamp,$< flow/mat_top/route.tcl $(TOP_SDC) $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.stamp
	$(call top_openroad,5_route,flow/mat_top/route.tcl)
	@cat $(TOP_DIR)/reports/5_1_global_route.rpt $(TOP_DIR)/reports/5_route.rpt

# Timing ECO on the routed top: hold repaired on the extracted parasitics and the changed nets routed
# again globally (flow/mat_top/eco.tcl), then in detail in a stage of its own
# (flow/mat_top/eco_route.tcl), which ends with code 3 after a stop at a pin without access point
# and then runs again in a new process (flow/scripts/eco.tcl)
TOP_ECO_ROUTE_RUNS := 6

$(TOP_DIR)/5_eco.stamp: $(TOP_DIR)/5_route.odb FORCE
	$(call top_stamp,$< $(TOP_DIR)/5_route.spef flow/mat_top/eco.tcl flow/mat_top/eco_route.tcl flow/mat_top/tap_trim.tcl flow/scripts/eco.tcl flow/scripts/hold_cells.tcl \
	  flow/scripts/clock_trim.tcl flow/mat_top/clock.tcl $(TOP_ABSTRACT)/mat_stage_ss.lib $(TOP_ABSTRACT)/mat_stage_ff.lib $(TOP_SDC) $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/5_eco.odb: $(TOP_DIR)/5_eco.stamp
	$(call top_openroad,5_eco,flow/mat_top/eco.tcl)
	@rm -f $(TOP_DIR)/5_eco_access_pins.txt
	@for run in $$(seq $(TOP_ECO_ROUTE_RUNS)); do \
	  echo "mat_top: 5_eco_route, run $$run"; \
	  log=$(TOP_LOGS)/5_eco_route_$$run.log; \
	  TOP_BUILD_DIR=$(TOP_DIR) THREADS=$(TOP_THREADS) SDC_FILE=$(TOP_FUNC_SDC) STAGE_SDC=$(TOP_STAGE_SDC) ECO_LOG=$$log \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit flow/mat_top/eco_route.tcl > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$run -eq $(TOP_ECO_ROUTE_RUNS) ]; then \
	    tail -n 30 $$log; echo "mat_top: 5_eco_route failed, see $$log"; exit 1; \
	  fi; \
	done
	@cat $(TOP_DIR)/reports/5_eco_before.rpt $(TOP_DIR)/reports/5_eco.rpt

# Fill, hand-off views and drop analysis
# The nets around the router's markers left after the ECO, routed again (flow/mat_top/markers.tcl)
$(TOP_DIR)/5_markers.stamp: $(TOP_DIR)/5_eco.odb FORCE
	$(call top_stamp,$< $(TOP_DIR)/reports/5_eco_drc.rpt flow/mat_top/markers.tcl flow/scripts/eco.tcl $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/5_markers.odb: $(TOP_DIR)/5_markers.stamp
	$(call top_openroad,5_markers,flow/mat_top/markers.tcl)
	@cat $(TOP_DIR)/reports/5_markers.rpt

# Tap and hold trims: each H-tree branch buffer takes the threshold voltage that brings the four taps
# closest together on the extracted parasitics, and registers that launch short hold paths take
# slower flavours, with no wire changed (flow/mat_top/taps.tcl)
$(TOP_DIR)/5_taps.stamp: $(TOP_DIR)/5_markers.odb FORCE
	$(call top_stamp,$< flow/mat_top/taps.tcl flow/mat_top/tap_trim.tcl flow/scripts/hold_trim.tcl flow/scripts/extract.tcl $(TOP_ABSTRACT)/mat_stage_ss.lib $(TOP_ABSTRACT)/mat_stage_ff.lib $(TOP_SDC) $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/5_taps.odb: $(TOP_DIR)/5_taps.stamp
	@echo "mat_top: 5_markers_extract"
	@THREADS=$(TOP_THREADS) EXTRACT_FROM=$(TOP_DIR)/5_markers.odb EXTRACT_TO=$(TOP_DIR)/5_markers.spef \
	  $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit flow/scripts/extract.tcl > $(TOP_LOGS)/5_markers_extract.log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/5_markers_extract.log; echo "mat_top: 5_markers_extract failed"; exit 1; }
	$(call top_openroad,5_taps,flow/mat_top/taps.tcl)
	@tail -n 1 $(TOP_DIR)/reports/5_taps.rpt

$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/5_taps.odb FORCE
	$(call top_stamp,$< flow/mat_top/final.tcl $(TOP_SDC) $(TOP_PLATFORM_FILES),$(TOP_SETTINGS))

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.spef $(TOP_DIR)/6_final.sdc &: $(TOP_DIR)/6_final.stamp
	$(call top_openroad,6_final,flow/mat_top/final.tcl)
	@cat $(TOP_DIR)/reports/6_final.rpt $(TOP_DIR)/reports/6_final_ir.rpt

# Stream the layout with the cells' and the partition's own layouts merged in. The counter register
# files have no layout in the kit, so their cells stay empty.
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(TOP_ABSTRACT)/mat_stage.lef
TOP_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_STAGE_DIR)/6_final.gds flow/scripts/write_gds.py
	@echo "mat_top: GDS"
	@QT_QPA_PLATFORM=offscreen klayout -zz -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(TOP_DIR)/6_final.def -rd out_file=$@ -rd top=mat_top -rd lef_files="$(TOP_LEFS)" \
	  -rd gds_files="$(TOP_CELL_GDS) $(TOP_STAGE_DIR)/6_final.gds" -rd allow_empty='fake.*' \
	  -r flow/scripts/write_gds.py > $(TOP_LOGS)/6_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_LOGS)/6_gds.log; echo "mat_top: GDS failed, see $(TOP_LOGS)/6_gds.log"; exit 1; }

# Port budgets of the partition from the tree's arrivals
mat_top-budgets: $(TOP_DIR)/4_cts.odb
	@TOP_BUILD_DIR=$(TOP_DIR) THREADS=$(TOP_THREADS) SDC_FILE=$(TOP_FUNC_SDC) BUDGETS_FILE=constraints/mat_stage.budgets.tcl \
	  ABSTRACT_FROM=$(TOP_ABSTRACT_FROM) \
	  $(OPENROAD) -threads $(TOP_THREADS) -no_init -exit scripts/port_budgets.tcl

mat_top-abstract: $(TOP_ABSTRACT)/mat_stage.lef
mat_top-synth: $(TOP_DIR)/1_synth.v
mat_top-floorplan: $(TOP_DIR)/2_floorplan.odb
mat_top-pdn: $(TOP_DIR)/2_pdn.odb
mat_top-place: $(TOP_DIR)/3_place.odb
mat_top-htree: $(TOP_DIR)/4_1_htree.odb
mat_top-cts: $(TOP_DIR)/4_cts.odb
mat_top-route: $(TOP_DIR)/5_route.odb
mat_top-eco: $(TOP_DIR)/5_eco.odb
mat_top-markers: $(TOP_DIR)/5_markers.odb
mat_top-taps: $(TOP_DIR)/5_taps.odb
mat_top-final: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds

FORCE:

.PHONY: FORCE mat_top-abstract mat_top-synth mat_top-floorplan mat_top-pdn mat_top-place mat_top-htree \
  mat_top-cts mat_top-route mat_top-eco mat_top-markers mat_top-final mat_top-budgets
