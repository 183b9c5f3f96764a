# Hand-off views of both levels

VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEWS_RUN ?= unnamed
VIEWS_STAGE_RUN ?= $(VIEWS_RUN)
VIEWS_TOP_RUN ?= $(VIEWS_RUN)
VIEWS_THREADS := 4
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff
VIEWS_STAGE := $(VIEWS_DIR)/mat_stage
VIEWS_TOP := $(VIEWS_DIR)/mat_top

# Final files of both levels, as they are. Nothing here rebuilds them.
VIEWS_STAGE_FINAL := build/mat_stage/6_final
VIEWS_TOP_FINAL := build/mat_top/6_final
VIEWS_ABSTRACT := build/mat_top/abstract
VIEWS_FLAT := build/signoff/flat
VIEWS_FLAT_REPORTS := summary.txt boundaries.rpt setup_paths.rpt hold_paths.rpt
VIEWS_INPUTS := $(addprefix $(VIEWS_STAGE_FINAL),.gds .v .spef) \
  $(VIEWS_ABSTRACT)/mat_stage.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ABSTRACT)/mat_stage_$(corner).lib) \
  $(addprefix $(VIEWS_TOP_FINAL),.gds .odb .v .spef) \
  $(foreach session,$(VIEWS_FLAT_SESSIONS),$(addprefix $(VIEWS_FLAT)/$(session)/,$(VIEWS_FLAT_REPORTS)))
VIEWS_SCRIPTS := flow/views.mk flow/views/top_liberty.tcl flow/views/write_sdc.tcl flow/asap7.tcl \
  flow/mat_top/config.tcl flow/scripts/common.tcl constraints/mat_stage.budgets.tcl \
  $(foreach mode,$(VIEWS_MODES),constraints/mat_stage.$(mode).sdc constraints/mat_top.$(mode).sdc)
VIEWS_STAMP := $(VIEWS_WORK)/inputs.stamp

VIEWS_STAGE_FILES := $(addprefix $(VIEWS_STAGE)/mat_stage,.gds .lef .v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),.$(mode).sdc))
VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP)/mat_top,.gds .lef .v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),.$(mode).sdc)) \
  $(VIEWS_WORK)/flat.done

# Record how the view $(1) was made, for its manifest
views_note = mkdir -p $(dir $(VIEWS_WORK)/made/$(1)) && echo '$(2)' > $(VIEWS_WORK)/made/$(1)

# Copy $(1) to the target and record note $(2)
define views_copy
@mkdir -p $(@D)
@echo "views: $(@F) from $(1)"
@cp $(1) $@.tmp && mv -f $@.tmp $@
@$(call views_note,$(@:$(VIEWS_DIR)/%=%),$(2))
endef

# Run OpenROAD on script $(1) with log $(2) and settings $(3)
define views_openroad
@mkdir -p $(VIEWS_WORK)/logs $(@D)
@echo "views: $(2)"
@THREADS=$(VIEWS_THREADS) $(3) QT_QPA_PLATFORM=offscreen \
  $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -exit $(1) > $(VIEWS_WORK)/logs/$(2).log 2>&1 \
  || { tail -n 20 $(VIEWS_WORK)/logs/$(2).log; echo "views: $(2) failed, see $(VIEWS_WORK)/logs/$(2).log"; exit 1; }
endef

# Stop on a missing final file or flat timing older than the final netlists and parasitics
$(VIEWS_STAMP): FORCE
	@missing=0; for file in $(VIEWS_INPUTS); do \
	  test -f $$file || { echo "views: $$file is missing, build it first (make mat_stage-final mat_top-final flat-timing)"; missing=1; }; \
	done; test $$missing -eq 0
	@for session in $(VIEWS_FLAT_SESSIONS); do \
	  for file in $(addprefix $(VIEWS_STAGE_FINAL),.v .spef) $(addprefix $(VIEWS_TOP_FINAL),.v .spef); do \
	    test $(VIEWS_FLAT)/$$session/summary.txt -nt $$file \
	      || { echo "views: flat timing of $$session is older than $$file, run make flat-timing"; exit 1; }; \
	  done; \
	done
	$(call content_stamp,$(VIEWS_INPUTS) $(wildcard $(VIEWS_FLAT)/*/boundary_*.rpt $(VIEWS_FLAT)/*/clock_*.rpt) $(VIEWS_SCRIPTS),threads=$(VIEWS_THREADS))

# Partition: layout, abstract and timing views as the top was built and signed off with them
$(VIEWS_STAGE)/mat_stage.gds: $(VIEWS_STAMP)
	$(call views_copy,$(VIEWS_STAGE_FINAL).gds,copy of $(VIEWS_STAGE_FINAL).gds as signed off with fill)

$(VIEWS_STAGE)/mat_stage.lef: $(VIEWS_STAMP)
	$(call views_copy,$(VIEWS_ABSTRACT)/mat_stage.lef,copy of $(VIEWS_ABSTRACT)/mat_stage.lef by flow/mat_top/abstract.tcl from $(VIEWS_STAGE_FINAL).odb)

$(VIEWS_STAGE)/mat_stage_%.lib: $(VIEWS_STAMP)
	$(call views_copy,$(VIEWS_ABSTRACT)/mat_stage_$*.lib,copy of $(VIEWS_ABSTRACT)/mat_stage_$*.lib by flow/mat_top/abstract.tcl: $* alone in its session and func constraints without set_driving_cell and the clock slew that it gives core_clk at that corner)

$(VIEWS_STAGE)/mat_stage.v: $(VIEWS_STAMP)
	$(call views_copy,$(VIEWS_STAGE_FINAL).v,copy of $(VIEWS_STAGE_FINAL).v with scan)

# One extraction serves every corner: the kit's extraction rules have a single RC corner
$(VIEWS_STAGE)/mat_stage_%.spef: $(VIEWS_STAMP)
	$(call views_copy,$(VIEWS_STAGE_FINAL).spef,copy of $(VIEWS_STAGE_FINAL).spef: the one extraction since the rules have one RC corner so the ss tt and ff files are the same file)

$(VIEWS_STAGE)/mat_stage.%.sdc: $(VIEWS_STAMP) | $(PLATFORM_LIBS)
	$(call views_openroad,flow/views/write_sdc.tcl,mat_stage_$*_sdc,VIEWS_LEVEL=mat_stage VIEWS_SDC=constraints/mat_stage.$*.sdc \
	  VIEWS_NETLIST=$(VIEWS_STAGE_FINAL).v VIEWS_SPEF=$(VIEWS_STAGE_FINAL).spef VIEWS_OUT=$@)
	@$(call views_note,mat_stage/$(@F),constraints/mat_stage.$*.sdc read at ss on $(VIEWS_STAGE_FINAL).v and written by flow/views/write_sdc.tcl)

# Top: timing views one corner a session, the abstract with the SS view
define views_top_liberty
$(call views_openroad,flow/views/top_liberty.tcl,mat_top_$(1)_lib,VIEWS_CORNER=$(1) VIEWS_OUT=$(VIEWS_TOP))
@$(call views_note,mat_top/mat_top_$(1).lib,flow/views/top_liberty.tcl from $(VIEWS_TOP_FINAL).odb: $(1) alone in its session and func constraints without set_driving_cell)
endef

$(VIEWS_TOP)/mat_top_ss.lib $(VIEWS_TOP)/mat_top.lef &: $(VIEWS_STAMP) | $(PLATFORM_LIBS)
	$(call views_top_liberty,ss)
	@$(call views_note,mat_top/mat_top.lef,write_abstract_lef in flow/views/top_liberty.tcl from $(VIEWS_TOP_FINAL).odb)

$(VIEWS_TOP)/mat_top_tt.lib $(VIEWS_TOP)/mat_top_ff.lib: $(VIEWS_TOP)/mat_top_%.lib: $(VIEWS_STAMP) | $(PLATFORM_LIBS)
	$(call views_top_liberty,$*)

$(VIEWS_TOP)/mat_top.gds: $(VIEWS_STAMP)
	$(call views_copy,$(VIEWS_TOP_FINAL).gds,copy of $(VIEWS_TOP_FINAL).gds as signed off with fill and the layout of every partition)

$(VIEWS_TOP)/mat_top.v: $(VIEWS_STAMP)
	$(call views_copy,$(VIEWS_TOP_FINAL).v,copy of $(VIEWS_TOP_FINAL).v with scan)

$(VIEWS_TOP)/mat_top_%.spef: $(VIEWS_STAMP)
	$(call views_copy,$(VIEWS_TOP_FINAL).spef,copy of $(VIEWS_TOP_FINAL).spef: the one extraction since the rules have one RC corner so the ss tt and ff files are the same file)

$(VIEWS_TOP)/mat_top.%.sdc: $(VIEWS_STAMP) | $(PLATFORM_LIBS)
	$(call views_openroad,flow/views/write_sdc.tcl,mat_top_$*_sdc,VIEWS_LEVEL=mat_top VIEWS_SDC=constraints/mat_top.$*.sdc \
	  VIEWS_NETLIST=$(VIEWS_TOP_FINAL).v VIEWS_SPEF=$(VIEWS_TOP_FINAL).spef VIEWS_OUT=$@ \
	  VIEWS_PARTITION_LEF=$(VIEWS_ABSTRACT)/mat_stage.lef VIEWS_PARTITION_LIB=$(VIEWS_ABSTRACT)/mat_stage_ss.lib)
	@$(call views_note,mat_top/$(@F),constraints/mat_top.$*.sdc read at ss on $(VIEWS_TOP_FINAL).v and written by flow/views/write_sdc.tcl)

# Flat timing reports at SS and FF in both modes, with the worst path of each boundary and clock
# where flat timing writes them
$(VIEWS_WORK)/flat.done: $(VIEWS_STAMP)
	@rm -rf $(VIEWS_TOP)/flat $(VIEWS_WORK)/made/mat_top/flat
	@for session in $(VIEWS_FLAT_SESSIONS); do \
	  mkdir -p $(VIEWS_TOP)/flat/$$session $(VIEWS_WORK)/made/mat_top/flat/$$session; \
	  for file in $(addprefix $(VIEWS_FLAT)/$$session/,$(VIEWS_FLAT_REPORTS)) \
	    $$(ls $(VIEWS_FLAT)/$$session/boundary_*.rpt $(VIEWS_FLAT)/$$session/clock_*.rpt 2>/dev/null); do \
	    cp $$file $(VIEWS_TOP)/flat/$$session/ || exit 1; \
	    echo "copy of $$file by scripts/flat_timing.tcl" > $(VIEWS_WORK)/made/mat_top/flat/$$session/$$(basename $$file); \
	  done; \
	  echo "views: flat/$$session, $$(ls $(VIEWS_TOP)/flat/$$session | wc -l) reports"; \
	done
	@touch $@

# Manifest of folder $(1): every file with its size, checksum, run, commit and how it was made
define views_manifest
@commit=$$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
printf 'file\tbytes\tsha256\trun\tcommit\tmade\n' > $(1)/MANIFEST.tsv.tmp; \
for file in $$(cd $(1) && find . -type f ! -name 'MANIFEST.tsv*' -printf '%P\n' | LC_ALL=C sort); do \
  note=$(VIEWS_WORK)/made/$(notdir $(1))/$$file; \
  test -f $$note || { echo "views: no record of how $(1)/$$file was made"; exit 1; }; \
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' $$file $$(stat -c %s $(1)/$$file) $$(sha256sum $(1)/$$file | cut -c1-64) \
    '$(2)' $$commit "$$(cat $$note)" >> $(1)/MANIFEST.tsv.tmp; \
done; \
mv -f $(1)/MANIFEST.tsv.tmp $(1)/MANIFEST.tsv; \
echo "views: $(1)/MANIFEST.tsv, $$(($$(wc -l < $(1)/MANIFEST.tsv) - 1)) files, run $(2), commit $$commit"
endef

$(VIEWS_STAGE)/MANIFEST.tsv: $(VIEWS_STAGE_FILES) FORCE
	$(call views_manifest,$(VIEWS_STAGE),$(VIEWS_STAGE_RUN))

$(VIEWS_TOP)/MANIFEST.tsv: $(VIEWS_TOP_FILES) FORCE
	$(call views_manifest,$(VIEWS_TOP),$(VIEWS_TOP_RUN))

# Run one session at a time, each on its own threads
.NOTPARALLEL: $(VIEWS_STAGE)/MANIFEST.tsv $(VIEWS_TOP)/MANIFEST.tsv

views: $(VIEWS_STAGE)/MANIFEST.tsv $(VIEWS_TOP)/MANIFEST.tsv

# Read every view back against its netlist, and the manifests against the files
check-views:
	@failed=0; \
	CHECK_LEVEL=mat_stage CHECK_VIEWS=$(VIEWS_STAGE) $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -exit scripts/check_views.tcl || failed=1; \
	CHECK_LEVEL=mat_top CHECK_VIEWS=$(VIEWS_TOP) CHECK_PARTITION_LEF=$(VIEWS_STAGE)/mat_stage.lef \
	  $(OPENROAD) -threads $(VIEWS_THREADS) -no_init -exit scripts/check_views.tcl || failed=1; \
	test $$failed -eq 0

# Show that the check stops on bad copies of the partition's views
test-views-cases:
	bash tests/cases/run_views_cases.sh $(VIEWS_STAGE) $(VIEWS_WORK)/cases

.PHONY: views check-views test-views-cases
