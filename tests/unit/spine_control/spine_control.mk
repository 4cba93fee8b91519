# Spine control unit test

SPINE_CONTROL_DIR := $(BUILD)/spine_control
SPINE_CONTROL_LIST := tests/unit/spine_control/spine_control.f
SPINE_CONTROL_TOP := tb_spine_control
SPINE_CONTROL_BIN := $(SPINE_CONTROL_DIR)/obj/V$(SPINE_CONTROL_TOP)
SPINE_CONTROL_OPTIONS := --binary --timing -j 2

.PHONY: spine-control-test

spine-control-test:
	@mkdir -p $(SPINE_CONTROL_DIR)
	@echo "spine-control: building $(SPINE_CONTROL_TOP), log in $(SPINE_CONTROL_DIR)/build.log"
	@$(call sim_verilate,$(SPINE_CONTROL_OPTIONS) --top-module $(SPINE_CONTROL_TOP) -Mdir $(SPINE_CONTROL_DIR)/obj -f $(SPINE_CONTROL_LIST)) \
	  > $(SPINE_CONTROL_DIR)/build.log 2>&1 || { grep -m 10 -i error $(SPINE_CONTROL_DIR)/build.log; exit 1; }
	@echo "spine-control: two-state run, log in $(SPINE_CONTROL_DIR)/two_state.log"
	@set -o pipefail; $(SPINE_CONTROL_BIN) | tee $(SPINE_CONTROL_DIR)/two_state.log | grep -v '^- '
	@echo "spine-control: four-state run, log in $(SPINE_CONTROL_DIR)/four_state.log"
	@set -o pipefail; $(call sim_four_state,$(SPINE_CONTROL_LIST),$(SPINE_CONTROL_TOP),1,) \
	  | tee $(SPINE_CONTROL_DIR)/four_state.log | grep -v '^- '

# A wrong ID expectation must fail the two-state run at the ID check.
.PHONY: spine-control-selftest
spine-control-selftest:
	@test -x $(SPINE_CONTROL_BIN) || { echo "spine-control-selftest: no $(SPINE_CONTROL_BIN), run spine-control-test first"; exit 1; }
	@echo "spine-control-selftest: two-state run with +wrong_expectation, log in $(SPINE_CONTROL_DIR)/wrong_expectation.log"
	@if $(SPINE_CONTROL_BIN) +wrong_expectation > $(SPINE_CONTROL_DIR)/wrong_expectation.log 2>&1; then \
	  echo "spine-control-selftest: FAIL, the run passed with a wrong expectation"; exit 1; fi; \
	grep -m 1 'FAIL \[[0-9]*\] ID: read' $(SPINE_CONTROL_DIR)/wrong_expectation.log || \
	  { echo "spine-control-selftest: FAIL, the run did not stop at the ID check"; exit 1; }; \
	echo "spine-control-selftest: the wrong ID expectation fails, as it must"
