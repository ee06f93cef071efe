# Gate-level four-state rules

FOUR_STATE_GATES_OUT ?= $(BUILD)/four_state_gates/$(VARIANT)
FOUR_STATE_GATES_NETLISTS = $(BUILD)/sru/$(VARIANT)/final.v $(BUILD)/sru_slice/$(VARIANT)/final.v \
  $(BUILD)/sru_router/$(VARIANT)/final.v

.PHONY: check-four-state-gates check-four-state-gates-bad

# Reset the final netlists of every level together, and look for unknown control outputs
check-four-state-gates:
	@tests/four_state/run_gates.sh $(FOUR_STATE_GATES_OUT) $(FOUR_STATE_GATES_NETLISTS)

# Show that a missing APB reset and a cut flop reset both fail
check-four-state-gates-bad:
	@tests/four_state/run_gates_bad.sh $(FOUR_STATE_GATES_OUT)/bad $(FOUR_STATE_GATES_NETLISTS)
