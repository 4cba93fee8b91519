# Whole-layout DRC of both levels with the flow's KLayout deck

# Sign-off checks a large die on a sample of 10 um windows. These targets run the
# flow's deck over every shape of each level's GDS, as a diagnostic outside CI.
#
# The whole deck on the whole slice had not passed its device-layer rules after
# 45 minutes, and those layers come from the kit's own cell layouts alone. Each
# run here therefore takes a run-time copy of the deck with its layer setup and
# one section of interconnect rules, M2 to M9 and V1 to V9, and the sections run
# side by side. The device layers, V0 and M1 stay with sign-off's windows.
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
DRC_SECTIONS := M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9

# rules that the slice broke once and that every layout must now keep
DRC_FULL_ZERO := M4.S.2

.PHONY: slice-drc-full top-drc-full
slice-drc-full: $(SLICE_DIR)/drc/summary.txt
top-drc-full: $(TOP_DIR)/drc/summary.txt

# Write the deck's setup and one section of its rules: $(call drc_section_deck,SECTION,FILE)
define drc_section_deck
	@mkdir -p $(dir $(2))
	@awk -v section="$(1)" '/^###   WELL/ { keep = 0; skipped = 1 } \
	  /^###   / && skipped { keep = ($$0 ~ "^###   " section "\r?$$") } \
	  /^#####/ && skipped { keep = 0 } \
	  /<\/text>|<\/klayout-macro>/ { print; next } \
	  !skipped || keep' $(DRC_DECK) > $(2)
	@grep -q 'output(' $(2) || { echo "drc: the deck has no section $(1)"; exit 1; }
endef

# Run one section over one GDS: $(call drc_section,GDS,SECTION,REPORT)
define drc_section
	$(call drc_section_deck,$(2),$(3:.lyrdb=.lydrc))
	@start=$$(date +%s); \
	  klayout -b -r $(abspath $(3:.lyrdb=.lydrc)) -rd in_gds=$(realpath $(1)) -rd report_file=$(abspath $(3)).new > $(3:.lyrdb=.log) 2>&1 \
	    || { echo "drc: section $(2) of $(1) failed, see $(3:.lyrdb=.log)"; exit 1; }; \
	  echo "drc: section $(2) of $(1) took $$(( $$(date +%s) - start )) s"
	@mv $(3).new $(3)
endef

$(SLICE_DIR)/drc/section_%.lyrdb: $(SLICE_DIR)/6_final.gds
	$(call drc_section,$<,$*,$@)

$(TOP_DIR)/drc/section_%.lyrdb: $(TOP_DIR)/6_final.gds
	$(call drc_section,$<,$*,$@)

$(SLICE_DIR)/drc/summary.txt: $(foreach section,$(DRC_SECTIONS),$(SLICE_DIR)/drc/section_$(section).lyrdb)
	@python3 -B scripts/drc_markers.py $^ --zero $(DRC_FULL_ZERO) | tee $@.new; exit $${PIPESTATUS[0]}
	@mv $@.new $@

$(TOP_DIR)/drc/summary.txt: $(foreach section,$(DRC_SECTIONS),$(TOP_DIR)/drc/section_$(section).lyrdb)
	@python3 -B scripts/drc_markers.py $^ --zero $(DRC_FULL_ZERO) | tee $@.new; exit $${PIPESTATUS[0]}
	@mv $@.new $@
