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

# The time of V1's five enclosure checks grows with about the square of the area
# checked at once, in deep and flat mode alike: 18 minutes each over the whole
# slice, 37 s on a 41 um window and 2.3 s on a 21 um one. V1 therefore runs flat
# on 20 um windows clipped with a 1 um border, several at a time, and each
# marker is taken from the one window whose core holds its centre.
DRC_WINDOWED := V1
DRC_WINDOW_SIZE := 20
DRC_WINDOW_MARGIN := 1
DRC_WINDOW_JOBS := 4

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

# Turn a section copy into a flat one clipped to -rd window_*: $(call drc_window_deck,FILE)
define drc_window_deck
	@sed -i -e 's/^deep\r\?$$/flat/' -e '/^tiles(\|^tile_borders(/d' \
	  -e 's/^threads(.*/threads(1)\nclip($$window_left.to_f, $$window_bottom.to_f, $$window_right.to_f, $$window_top.to_f)/' $(1)
	@grep -q '^flat$$' $(1) && grep -q '^clip(' $(1) || { echo "drc: cannot set $(1) to flat windows"; exit 1; }
endef

# Run one section over one GDS by windows: $(call drc_section_windows,GDS,SECTION,REPORT)
define drc_section_windows
	$(call drc_section_deck,$(2),$(3:.lyrdb=.lydrc))
	$(call drc_window_deck,$(3:.lyrdb=.lydrc))
	@start=$$(date +%s); \
	  python3 -B scripts/drc_windows.py run --deck $(abspath $(3:.lyrdb=.lydrc)) --gds $(realpath $(1)) \
	    --folder $(3:.lyrdb=_windows) --output $(3).new --size $(DRC_WINDOW_SIZE) --margin $(DRC_WINDOW_MARGIN) \
	    --jobs $(DRC_WINDOW_JOBS) > $(3:.lyrdb=.log) 2>&1 \
	    || { tail -3 $(3:.lyrdb=.log); echo "drc: section $(2) of $(1) failed, see $(3:.lyrdb=.log)"; exit 1; }; \
	  echo "drc: section $(2) of $(1) took $$(( $$(date +%s) - start )) s by windows"
	@mv $(3).new $(3)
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
	$(if $(filter $*,$(DRC_WINDOWED)),$(call drc_section_windows,$<,$*,$@),$(call drc_section,$<,$*,$@))

$(TOP_DIR)/drc/section_%.lyrdb: $(TOP_DIR)/6_final.gds
	$(if $(filter $*,$(DRC_WINDOWED)),$(call drc_section_windows,$<,$*,$@),$(call drc_section,$<,$*,$@))

$(SLICE_DIR)/drc/summary.txt: $(foreach section,$(DRC_SECTIONS),$(SLICE_DIR)/drc/section_$(section).lyrdb)
	@python3 -B scripts/drc_markers.py $^ --zero $(DRC_FULL_ZERO) | tee $@.new; exit $${PIPESTATUS[0]}
	@mv $@.new $@

$(TOP_DIR)/drc/summary.txt: $(foreach section,$(DRC_SECTIONS),$(TOP_DIR)/drc/section_$(section).lyrdb)
	@python3 -B scripts/drc_markers.py $^ --zero $(DRC_FULL_ZERO) | tee $@.new; exit $${PIPESTATUS[0]}
	@mv $@.new $@

# Merge the slice's V1 windows again, whole and then with one report missing or cut
# short, and expect the bad copies to fail.
.PHONY: drc-windows-check
drc-windows-check: $(SLICE_DIR)/drc/section_V1.lyrdb
	@rm -rf $(SLICE_DIR)/drc/windows_check && mkdir -p $(SLICE_DIR)/drc/windows_check
	@cp $(SLICE_DIR)/drc/section_V1_windows/windows.txt $(SLICE_DIR)/drc/section_V1_windows/*.lyrdb $(SLICE_DIR)/drc/windows_check
	@echo "drc: merging every window"
	@python3 -B scripts/drc_windows.py merge --folder $(SLICE_DIR)/drc/windows_check --output $(SLICE_DIR)/drc/windows_check/whole.lyrdb \
	  --margin $(DRC_WINDOW_MARGIN) > $(SLICE_DIR)/drc/windows_check/whole.txt
	@cmp -s $(SLICE_DIR)/drc/windows_check/whole.lyrdb $< || { echo "drc: the merge differs from $<"; exit 1; }
	@echo "drc: merging with window w00_00 missing"
	@rm $(SLICE_DIR)/drc/windows_check/w00_00.lyrdb
	@! python3 -B scripts/drc_windows.py merge --folder $(SLICE_DIR)/drc/windows_check --output $(SLICE_DIR)/drc/windows_check/missing.lyrdb \
	  --margin $(DRC_WINDOW_MARGIN) || { echo "drc: a merge without w00_00 passed"; exit 1; }
	@echo "drc: merging with window w00_01 cut short"
	@cp $(SLICE_DIR)/drc/section_V1_windows/w00_00.lyrdb $(SLICE_DIR)/drc/windows_check
	@head -c 2000 $(SLICE_DIR)/drc/section_V1_windows/w00_01.lyrdb > $(SLICE_DIR)/drc/windows_check/w00_01.lyrdb
	@! python3 -B scripts/drc_windows.py merge --folder $(SLICE_DIR)/drc/windows_check --output $(SLICE_DIR)/drc/windows_check/short.lyrdb \
	  --margin $(DRC_WINDOW_MARGIN) || { echo "drc: a merge with w00_01 cut short passed"; exit 1; }
	@echo "drc: window merge check passed"
