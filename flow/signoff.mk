# Sign-off of both levels, flat timing and the project's own checks

SIGNOFF_DIR := build/signoff
FLAT_DIR := $(SIGNOFF_DIR)/flat
STA ?= sta
FLAT_THREADS ?= 2

# Final views of both levels
SIGNOFF_STAGE_FINAL := build/mat_stage/6_final
SIGNOFF_TOP_FINAL := build/mat_top/6_final
FLAT_INPUTS := $(SIGNOFF_TOP_FINAL).v $(SIGNOFF_STAGE_FINAL).v $(SIGNOFF_TOP_FINAL).spef $(SIGNOFF_STAGE_FINAL).spef

# Flat timing, one session for each mode and corner
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
FLAT_SUMMARIES := $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt)

$(FLAT_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(FLAT_INPUTS) scripts/flat_timing.tcl scripts/view_timing.tcl scripts/boundaries.tcl build/mat_top/abstract/mat_stage_ss.lib build/mat_top/abstract/mat_stage_ff.lib constraints/mat_top.func.sdc constraints/mat_top.shift.sdc flow/asap7.tcl,threads=$(FLAT_THREADS))

$(FLAT_DIR)/%/summary.txt: $(FLAT_DIR)/inputs.stamp | $(PLATFORM_LIBS)
	@mkdir -p $(FLAT_DIR)
	@echo "flat timing: $*"
	@FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_OUT=$(FLAT_DIR) \
	  FLAT_TOP_NETLIST=$(SIGNOFF_TOP_FINAL).v FLAT_STAGE_NETLIST=$(SIGNOFF_STAGE_FINAL).v \
	  FLAT_TOP_SPEF=$(SIGNOFF_TOP_FINAL).spef FLAT_STAGE_SPEF=$(SIGNOFF_STAGE_FINAL).spef \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/$*.log; echo "flat timing: $* failed, see $(FLAT_DIR)/$*.log"; exit 1; }
	@grep 'hold WNS .* TNS' $(FLAT_DIR)/$*.log

flat-timing: $(FLAT_SUMMARIES)

# Flat timing checks
check-flat-slack: $(FLAT_SUMMARIES)
	tclsh scripts/check_flat_slack.tcl $(FLAT_SUMMARIES)

check-tap-spread: $(FLAT_SUMMARIES)
	tclsh scripts/check_tap_spread.tcl $(FLAT_SUMMARIES:summary.txt=tap_arrivals.tsv)

check-clock-skew: $(FLAT_SUMMARIES)
	tclsh scripts/check_clock_skew.tcl $(FLAT_SUMMARIES:summary.txt=clock_arrivals.tsv)

check-insertion-delay: $(FLAT_SUMMARIES)
	tclsh scripts/check_insertion_delay.tcl $(FLAT_SUMMARIES:summary.txt=clock_arrivals.tsv)

# Top timing over the partition's views at each boundary, beside flat timing
VIEW_DIR := $(SIGNOFF_DIR)/view
VIEW_SESSIONS := func_ss func_ff

$(VIEW_DIR)/%/boundaries.rpt: $(FLAT_DIR)/inputs.stamp | $(PLATFORM_LIBS)
	@mkdir -p $(VIEW_DIR)
	@echo "view timing: $*"
	@VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_OUT=$(VIEW_DIR) \
	  VIEW_TOP_NETLIST=$(SIGNOFF_TOP_FINAL).v VIEW_TOP_SPEF=$(SIGNOFF_TOP_FINAL).spef \
	  VIEW_LIBERTY=build/mat_top/abstract/mat_stage_$(lastword $(subst _, ,$*)).lib \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/view_timing.tcl > $(VIEW_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/$*.log; echo "view timing: $* failed, see $(VIEW_DIR)/$*.log"; exit 1; }

view-compare: $(foreach session,$(VIEW_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt $(VIEW_DIR)/$(session)/boundaries.rpt)
	tclsh scripts/compare_boundaries.tcl $(SIGNOFF_DIR)/view_vs_flat.txt \
	  $(foreach session,$(VIEW_SESSIONS),$(FLAT_DIR)/$(session)/boundaries.rpt $(VIEW_DIR)/$(session)/boundaries.rpt)

# The top's tree against the port budgets that the partition was closed to
check-budgets:
	TOP_BUILD_DIR=build/mat_top THREADS=4 SDC_FILE=$(TOP_FUNC_SDC) BUDGETS_CHECK=constraints/mat_stage.budgets.tcl \
	  $(OPENROAD) -threads 4 -no_init -exit scripts/port_budgets.tcl

# Database checks of each level
check-hold-buffers:
	CHECK_DBS="$(SIGNOFF_STAGE_FINAL).odb $(SIGNOFF_TOP_FINAL).odb" \
	  $(OPENROAD) -threads 1 -no_init -exit scripts/check_hold_buffers.tcl

check-slvt:
	CHECK_DBS="$(SIGNOFF_STAGE_FINAL).odb $(SIGNOFF_TOP_FINAL).odb" \
	  $(OPENROAD) -threads 1 -no_init -exit scripts/check_slvt.tcl

check-partition-outline:
	CHECK_DB=$(SIGNOFF_STAGE_FINAL).odb $(OPENROAD) -threads 1 -no_init -exit scripts/check_partition_outline.tcl

check-channels:
	CHECK_DB=$(SIGNOFF_TOP_FINAL).odb $(OPENROAD) -threads 1 -no_init -exit scripts/check_channels.tcl

OWN_CHECKS := check-flat-slack check-tap-spread check-clock-skew check-insertion-delay \
  check-hold-buffers check-slvt check-partition-outline check-channels check-budgets view-compare

# Run every own check on the final views as they are, going on past a miss
signoff-checks:
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS) && echo "own checks: every check passed" \
	  || { echo "own checks: some checks missed or could not run"; exit 1; }

# Sign off both levels, then run the simulations of the netlists and the own checks, and build the
# hand-off views and read them back. Every step runs even when an earlier one fails, so that one run
# shows all that is open. The sign-off runs stand on lines of their own, because make -n executes
# every line that calls $(MAKE).
SIGNOFF_FAILED := $(SIGNOFF_DIR)/signoff.failed
SIGNOFF_STAGE_JOBS := 3
SIGNOFF_TOP_JOBS := 8

# The partition is finished before the top starts, so that the top's abstract comes from the
# partition's final database (the top's make file otherwise takes the partition as far as it has
# come when make starts). The partition's sign-off then runs beside the top's build, each at its
# pinned thread count, the top's build one step at a time. Once the top is finished, its sign-off,
# the simulations and the own checks run side by side, about 13 cores in all.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory mat_stage-final
	$(MAKE) --no-print-directory -j 2 signoff-stage signoff-top-build
	$(MAKE) --no-print-directory -j 3 signoff-top signoff-simulations signoff-own-checks
	$(MAKE) --no-print-directory views check-views || touch $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: some checks failed"; exit 1; fi
	@echo "signoff: every check passed"

# The top's sign-off, with its output in a log of its own beside the simulations and checks
signoff-top:
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: mat_top, output in $(SIGNOFF_DIR)/mat_top.log"
	@signoff run signoff/mat_top.toml --out $(SIGNOFF_DIR)/mat_top -j $(SIGNOFF_TOP_JOBS) \
	  > $(SIGNOFF_DIR)/mat_top.log 2>&1 || touch $(SIGNOFF_FAILED)
	@grep -a 'SIGNOFF' $(SIGNOFF_DIR)/mat_top.log || { echo "signoff: mat_top gave no verdict"; touch $(SIGNOFF_FAILED); }

signoff-simulations:
	$(MAKE) --no-print-directory -k scan-sim four-state || touch $(SIGNOFF_FAILED)

# Two flat timing sessions at a time, at FLAT_THREADS each
signoff-own-checks:
	$(MAKE) --no-print-directory -j 2 signoff-checks || touch $(SIGNOFF_FAILED)

# The partition's sign-off, with its output in a log of its own while the top builds
signoff-stage:
	@mkdir -p $(SIGNOFF_DIR)
	@echo "signoff: mat_stage, output in $(SIGNOFF_DIR)/mat_stage.log"
	@signoff run signoff/mat_stage.toml --out $(SIGNOFF_DIR)/mat_stage -j $(SIGNOFF_STAGE_JOBS) \
	  > $(SIGNOFF_DIR)/mat_stage.log 2>&1 || touch $(SIGNOFF_FAILED)
	@grep -a 'SIGNOFF' $(SIGNOFF_DIR)/mat_stage.log || { echo "signoff: mat_stage gave no verdict"; touch $(SIGNOFF_FAILED); }

signoff-top-build:
	$(MAKE) --no-print-directory -j 1 mat_top-final TOP_ABSTRACT_FROM=$(SIGNOFF_STAGE_FINAL).odb

# Show that the own checks stop on bad inputs
test-check-cases: $(STAGE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb
	bash tests/cases/run_check_cases.sh $(STAGE_DIR)/3_place.odb $(TOP_DIR)/3_place.odb

.PHONY: flat-timing signoff signoff-stage signoff-top signoff-simulations signoff-own-checks signoff-top-build signoff-checks test-check-cases view-compare $(OWN_CHECKS)
