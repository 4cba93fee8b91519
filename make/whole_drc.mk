# Whole-layout DRC of both levels with the flow's KLayout deck

# Sign-off checks a sample of windows on a large die. These targets run the same
# kind of deck over every shape of each level's GDS, as a diagnostic outside CI.
DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc

# rules that the slice broke once and that every layout must now keep
DRC_FULL_ZERO := M4.S.2

.PHONY: slice-drc-full top-drc-full
slice-drc-full: $(SLICE_DIR)/drc/$(SLICE)_full.lyrdb
top-drc-full: $(TOP_DIR)/drc/$(TOP)_full.lyrdb

# Run the deck on one GDS and list its markers by rule: $(call full_drc,GDS,REPORT)
define full_drc
	@mkdir -p $(dir $(2))
	@echo "drc: $(1), whole layout, log in $(2:.lyrdb=.log)"
	@start=$$(date +%s); \
	  klayout -b -r $(DRC_DECK) -rd in_gds=$(realpath $(1)) -rd report_file=$(abspath $(2)).new > $(2:.lyrdb=.log) 2>&1 \
	    || { echo "drc: the deck failed, see $(2:.lyrdb=.log)"; exit 1; }; \
	  echo "drc: took $$(( $$(date +%s) - start )) s"
	@python3 -B scripts/drc_markers.py $(2).new --zero $(DRC_FULL_ZERO)
	@mv $(2).new $(2)
endef

$(SLICE_DIR)/drc/$(SLICE)_full.lyrdb: $(SLICE_DIR)/6_final.gds
	$(call full_drc,$<,$@)

$(TOP_DIR)/drc/$(TOP)_full.lyrdb: $(TOP_DIR)/6_final.gds
	$(call full_drc,$<,$@)
