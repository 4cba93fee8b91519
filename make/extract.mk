# Parasitics of the final layouts by the open extractor

# Sign-off extracts each level with the open extractor and the kit's rules. The
# router's own extraction reads a median 8% more wire capacitance on the same
# layout (runs/timer_correlation.rst), so flat timing, the port budgets and the
# slice's timing views read the open extractor's file, which equals sign-off's.
SLICE_RC_SPEF := $(BUILD)/sde_slice/6_final.rc.spef
TOP_RC_SPEF := $(BUILD)/sde_top/6_final.rc.spef

# $(call extract_rc,DEF,LEFS)
define extract_rc
	@echo "rc: extracting $(1), log in $(@:.spef=.log)"; start=$$(date +%s); \
	  RC_DEF=$(1) RC_LEFS="$(2)" RC_SPEF=$@.new openroad -no_init -no_splash -threads $(NUM_CORES) -exit scripts/extract_rc.tcl > $(@:.spef=.log) 2>&1; status=$$?; \
	  echo "rc: took $$(( $$(date +%s) - start )) s"; grep -E "ERROR|Error" $(@:.spef=.log); \
	  if [ $$status != 0 ] || ! grep -q "^rc: wrote" $(@:.spef=.log); then echo "rc: extraction of $(1) failed"; rm -f $@.new; exit 1; fi
	@mv $@.new $@
endef

$(SLICE_RC_SPEF): $(BUILD)/sde_slice/6_final.odb scripts/extract_rc.tcl scripts/via_resistance.tcl
	$(call extract_rc,$(BUILD)/sde_slice/6_final.def,$(foreach macro,fakeram7_256x32 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef))

$(TOP_RC_SPEF): $(BUILD)/sde_top/6_final.odb $(BUILD)/sde_slice/views/sde_slice.lef scripts/extract_rc.tcl scripts/via_resistance.tcl
	$(call extract_rc,$(BUILD)/sde_top/6_final.def,$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(BUILD)/sde_slice/views/sde_slice.lef)
