# ASAP7 platform settings

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Tools
YOSYS ?= yosys
OPENROAD ?= openroad
# Pinned: a stage repeats exactly only at a fixed count. The partition runs alone for
# most of a build, so it takes 12 threads; the top's count is in flow/mat_top.mk.
THREADS := 12

# Threshold voltages, the first one maps flops and clock buffers
ASAP7_VT ?= LVT RVT SLVT

# Run-time copies of the gzipped Liberty, shared by both levels
PLATFORM_BUILD := build/asap7
PLATFORM_LIB_GZ := $(notdir $(wildcard $(addprefix $(PLATFORM_LIB_DIR)/asap7sc7p5t_*_,$(addsuffix _*_nldm_2*.lib.gz,LVT RVT SLVT))))
PLATFORM_LIBS := $(addprefix $(PLATFORM_BUILD)/lib/,$(PLATFORM_LIB_GZ:.gz=))

$(PLATFORM_BUILD)/lib/%.lib: $(PLATFORM_LIB_DIR)/%.lib.gz
	@mkdir -p $(dir $@)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

platform: $(PLATFORM_LIBS)

export FLOW_HOME PLATFORM_DIR PLATFORM_BUILD ASAP7_VT THREADS

.PHONY: platform
