# Static drop of the routed top with the slice load spread over its pins

IR_SPREAD_DIR ?= $(BUILD)/$(TOP)/ir_spread
IR_SPREAD_DEF ?= $(TOP_DIR)/6_final.def
IR_SPREAD_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
IR_SPREAD_SOURCES ?= signoff/$(TOP).toml
# The slice draws what its own sign-off run measured on the workload.
IR_SPREAD_SLICE_RUN ?= $(BUILD)/signoff/$(SLICE)/report.json
IR_SPREAD_SLICE_MW ?= $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(IR_SPREAD_SLICE_RUN) 2> /dev/null)
# Each macro's power on top of the table's, as the sign-off files give it (name and mW)
IR_SPREAD_MACRO_MW ?= sde_slice $(IR_SPREAD_SLICE_MW) fakeram7_2048x39 2.5
IR_SPREAD_LIB ?= $(BUILD)/sde_slice/views/sde_slice_TT.lib
IR_SPREAD_LIMIT ?= 1.5
IR_SPREAD_PIECES ?= 29
IR_SPREAD_CUT_OPTIONS ?=
IR_SPREAD_BUMP_OPTIONS ?=
IR_SPREAD_CUT_LEF := $(IR_SPREAD_DIR)/sde_slice_cut.lef

.PHONY: top-ir-spread top-ir-spread-check

# Cut the slice abstract's M6 supply straps so that its load sinks along their length.
# The layout and the abstract are read as they stand and never rebuilt from here.
$(IR_SPREAD_CUT_LEF): FORCE
	@test -f $(TOP_SLICE_LEF) || { echo "ir-spread: no slice abstract $(TOP_SLICE_LEF)"; exit 1; }
	@mkdir -p $(dir $@)
	@python3 -B scripts/cut_pin_straps.py $(TOP_SLICE_LEF) $@.new --layer M6 --pieces $(IR_SPREAD_PIECES) $(IR_SPREAD_CUT_OPTIONS)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run the analysis in a folder of its own: $(call ir_spread,FOLDER,LIMIT,BUMP_OPTIONS)
define ir_spread
	@test -f $(IR_SPREAD_DEF) || { echo "ir-spread: no layout $(IR_SPREAD_DEF)"; exit 1; }
	@test -f $(IR_SPREAD_POWER) || { echo "ir-spread: no instance power table $(IR_SPREAD_POWER); run the top's power sign-off or set IR_SPREAD_POWER"; exit 1; }
	@mkdir -p $(1)
	@echo "ir-spread: $(IR_SPREAD_DEF), log in $(1)/ir_spread.log"
	@start=$$(date +%s); \
	  IR_OUT_DIR=$(1) IR_LIMIT_PCT=$(2) IR_BUMP_OPTIONS="$(3)" IR_SUPPLY=0.7 IR_BUMP_BOX=2.0 \
	  IR_MACRO_MW="$(IR_SPREAD_MACRO_MW)" IR_DEF=$(IR_SPREAD_DEF) IR_POWER_TSV=$(IR_SPREAD_POWER) \
	  IR_SOURCES=$(IR_SPREAD_SOURCES) IR_LIBERTY=$(IR_SPREAD_LIB) IR_SCRIPTS=scripts \
	  IR_LEFS="$(foreach macro,$(TOP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(IR_SPREAD_CUT_LEF)" \
	  openroad -no_init -threads $(NUM_CORES) -exit scripts/ir_spread.tcl 2>&1 | tee $(1)/ir_spread.log \
	  | grep --line-buffered -E '^(ir-spread|bump_points|\[ERROR|Percentage drop)'; status=$${PIPESTATUS[0]}; \
	  echo "ir-spread: took $$(( $$(date +%s) - start )) s"; exit $$status
endef

top-ir-spread: $(IR_SPREAD_CUT_LEF)
	@test -n "$(IR_SPREAD_SLICE_MW)" || { echo "ir-spread: no slice power in $(IR_SPREAD_SLICE_RUN); run the slice's sign-off or set IR_SPREAD_SLICE_MW"; exit 1; }
	@echo "ir-spread: each slice at $(IR_SPREAD_SLICE_MW) mW"
	$(call ir_spread,$(IR_SPREAD_DIR)/run,$(IR_SPREAD_LIMIT),$(IR_SPREAD_BUMP_OPTIONS))

# Bad input: the same layout against a limit of 0.3% must fail on the limit.
top-ir-spread-check: $(IR_SPREAD_CUT_LEF)
	-$(call ir_spread,$(IR_SPREAD_DIR)/tight,0.3,)
	@if grep -q '^ir-spread: FAIL, [0-9]* areas over' $(IR_SPREAD_DIR)/tight/ir_spread.log; then \
	  echo "ir-spread-check: the 0.3% limit failed, as it should"; \
	else echo "ir-spread-check: the 0.3% limit did not fail on the limit"; exit 1; fi

# Power by class and unit, and each bank's activity, from both levels' sign-off runs
POWER_TABLE_RUNS ?= $(BUILD)/signoff
POWER_TABLE_DIR ?= $(BUILD)/power
.PHONY: power-table power-table-check

power-table:
	@mkdir -p $(POWER_TABLE_DIR)
	@for level in $(SLICE) $(TOP); do \
	  case $$level in $(SLICE)) kind=slice; netlist=$(SLICE_DIR)/6_final.v; blocks="";; \
	    *) kind=top; netlist=$(TOP_DIR)/6_final.v; blocks="--block $(SLICE)=$(POWER_TABLE_RUNS)/$(SLICE)/report.json";; esac; \
	  python3 -B scripts/power_table.py $(POWER_TABLE_RUNS)/$$level --config signoff/$$level.toml --level $$kind $$blocks \
	    --netlist $$netlist --json $(POWER_TABLE_DIR)/$$level.json > $(POWER_TABLE_DIR)/$$level.txt || exit 1; \
	  sed -n '1,12p' $(POWER_TABLE_DIR)/$$level.txt; \
	done

# Bad input: a slice table with its largest instance left out must fail on the sum.
power-table-check:
	@rm -rf $(POWER_TABLE_DIR)/bad && mkdir -p $(POWER_TABLE_DIR)/bad/power
	@cp -r $(POWER_TABLE_RUNS)/$(SLICE)/activity $(POWER_TABLE_RUNS)/$(SLICE)/report.json $(POWER_TABLE_DIR)/bad/
	@cp $(POWER_TABLE_RUNS)/$(SLICE)/power/macro*.lib $(POWER_TABLE_DIR)/bad/power/
	@table=$(POWER_TABLE_RUNS)/$(SLICE)/power/instances.tsv; \
	  { head -1 $$table; sed 1d $$table | sort -t$$'\t' -k6,6 -g -r | sed 1d; } > $(POWER_TABLE_DIR)/bad/power/instances.tsv
	@if python3 -B scripts/power_table.py $(POWER_TABLE_DIR)/bad --config signoff/$(SLICE).toml --level slice \
	  > $(POWER_TABLE_DIR)/bad/table.txt 2> $(POWER_TABLE_DIR)/bad/table.log; then \
	  echo "power-table-check: FAIL, a table without its largest instance passed"; exit 1; fi
	@grep -m 1 "add up to" $(POWER_TABLE_DIR)/bad/table.log
	@echo "power-table-check: a table without its largest instance fails on the sum, as it must"
