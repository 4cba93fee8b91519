# Karst-SDE build

SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_HOME := /opt/signoff
export FLOW_HOME PLATFORM_DIR NUM_CORES SIGNOFF_HOME

# standard cells of one corner in every threshold flavour, regular first: $(call corner_libs,SS)
VT_FLAVOURS := RVT LVT SLVT
corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
STD_LIB_FILES := $(call corner_libs,SS)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export TECH_LEF SC_LEF

# Small cells are barred to ease routing, as the platform does. DFFHQx4 has no scan twin, so
# synthesis maps to the DFFHQN flops that the scan swap replaces, and to the one flop with a
# clear for the reset synchronisers. Layout may size the scan flops and clock gates.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DHL* DLL*
LAYOUT_DONT_USE := $(filter-out SDF* ICG*,$(DONT_USE_CELLS))

# Rewrite a stamp only when the checksum of its files and words changes, so that stages
# follow the content of their inputs and not their dates: $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(strip $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $(basename $@))"; fi
endef

.PHONY: FORCE all help
FORCE:

include tools/tools.mk
include $(sort $(wildcard make/*.mk))

all: slice

help:
	@echo "make slice-synth     synthesis of the slice"
	@echo "make slice           the slice through detailed placement"
	@echo "make slice-views     the slice's abstract and timing views for the top"
	@echo "make slice-equiv     equivalence of the slice's placed netlist with its RTL"
	@echo "make slice-early     sign-off of the placed slice's constraints and taps"
	@echo "make slice-check     the floorplan and scan checks on the placed slice"
