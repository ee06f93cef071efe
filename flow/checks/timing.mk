# Flat timing and clock skew checks

STA ?= sta
CHECKS_OUT ?= $(BUILD)/checks
FLAT_TIMING_OUT ?= $(CHECKS_OUT)/flat_timing
CLOCK_SKEW_OUT ?= $(CHECKS_OUT)/clock_skew
FLAT_TIMING_BAD := tests/cases/flat_timing_bad
CLOCK_SKEW_BAD := tests/cases/clock_skew_bad

.PHONY: check-flat-timing check-flat-timing-bad check-clock-skew check-clock-skew-bad

# Start one session in the background with its full log in a file, and
# show its progress, FAIL and summary lines as they come. Its exit status
# goes to a file beside the log.
# $(1) log path without extension, $(2) command
define start_session
{ $(2) 2>&1 | tee $(1).log | grep --line-buffered -E '^(==|FAIL|ESTIMATE:|flat_timing|clock_skew) '; \
  echo $${PIPESTATUS[0]} > $(1).status; } &
endef

# Wait for the sessions in a folder, print their summary lines and fail
# if any of them failed
# $(1) folder, $(2) summary prefix
define finish_sessions
wait; echo "== summary"; grep -h "^$(2) " $(1)/*.log; \
! grep -qv '^0$$' $(1)/*.status
endef

# Hold broken-case sessions to their expected failures. Each line of the
# list names a session log and a check that must fail in it.
# $(1) folder, $(2) list of expected failures, $(3) target name
define expect_session_failures
wait; missing=0; \
for status in $(1)/*.status; do \
  if grep -q '^0$$' $$status; then echo "$(3): $$(basename $$status .status) passed"; missing=1; fi; \
done; \
while read -r session name; do \
  grep -q "^FAIL $$name:" $(1)/$$session.log || { echo "$(3): '$$name' did not fail in $$session"; missing=1; }; \
done < $(2); \
test $$missing -eq 0 && echo "$(3): every expected check failed"
endef

FLAT_TIMING_RUN = FLAT_REPORTS=$(FLAT_TIMING_OUT) BUILD=$(BUILD) VARIANT=$(VARIANT) \
  $(STA) -no_init -no_splash -exit flow/checks/flat_timing.tcl

# Flat timing of the top with its partitions expanded, setup at the slow
# corner and hold at both, in both modes side by side
check-flat-timing:
	@mkdir -p $(FLAT_TIMING_OUT)
	@rm -f $(FLAT_TIMING_OUT)/*.status $(FLAT_TIMING_OUT)/*.log $(FLAT_TIMING_OUT)/*.rpt
	@echo "check-flat-timing: four sessions, logs and reports in $(FLAT_TIMING_OUT)"
	@for session in func_slow func_fast shift_slow shift_fast; do \
	  $(call start_session,$(FLAT_TIMING_OUT)/$$session,FLAT_MODE=$${session%_*} FLAT_CORNER=$${session#*_} $(FLAT_TIMING_RUN)) \
	done; \
	$(call finish_sessions,$(FLAT_TIMING_OUT),flat_timing)

# The broken case misses setup and hold, leaves an output unconstrained,
# and in its last session lacks the block's SPEF
FLAT_TIMING_BAD_OUT := $(CHECKS_OUT)/flat_timing_bad
FLAT_TIMING_BAD_RUN = FLAT_DESIGN=flat_bad_top FLAT_NETLISTS="$(FLAT_TIMING_BAD)/top.v $(FLAT_TIMING_BAD)/block.v" \
  FLAT_TOP_SPEF=$(FLAT_TIMING_BAD)/top.spef FLAT_SDC=$(FLAT_TIMING_BAD)/func.sdc FLAT_MODE=func FLAT_ESTIMATE=0 \
  FLAT_REPORTS=$(FLAT_TIMING_BAD_OUT) $(STA) -no_init -no_splash -exit flow/checks/flat_timing.tcl

check-flat-timing-bad:
	@mkdir -p $(FLAT_TIMING_BAD_OUT)
	@rm -f $(FLAT_TIMING_BAD_OUT)/*.status $(FLAT_TIMING_BAD_OUT)/*.log $(FLAT_TIMING_BAD_OUT)/*.rpt
	@echo "check-flat-timing-bad: checking $(FLAT_TIMING_BAD), which must fail"
	@$(call start_session,$(FLAT_TIMING_BAD_OUT)/setup,FLAT_CORNER=slow \
	  FLAT_PARTITION_SPEFS=u_block=$(FLAT_TIMING_BAD)/block.spef $(FLAT_TIMING_BAD_RUN)) \
	$(call start_session,$(FLAT_TIMING_BAD_OUT)/hold,FLAT_CORNER=fast \
	  FLAT_PARTITION_SPEFS=u_block=$(FLAT_TIMING_BAD)/block.spef $(FLAT_TIMING_BAD_RUN)) \
	$(call start_session,$(FLAT_TIMING_BAD_OUT)/missing_spef,FLAT_CORNER=fast \
	  FLAT_PARTITION_SPEFS=u_block=$(FLAT_TIMING_BAD)/missing.spef $(FLAT_TIMING_BAD_RUN)) \
	$(call expect_session_failures,$(FLAT_TIMING_BAD_OUT),$(FLAT_TIMING_BAD)/expected_failures.txt,check-flat-timing-bad)

# Each level is read from its final database. Before routing ends, you
# can name another stage and estimate the wires, for example
# make check-clock-skew SKEW_STAGE=4_cts SKEW_ESTIMATE=1, which can't pass.
SKEW_LEVELS := sru_slice sru_router sru
SKEW_STAGE ?= final
CLOCK_SKEW_RUN = SKEW_REPORTS=$(CLOCK_SKEW_OUT) BUILD=$(BUILD) VARIANT=$(VARIANT)

# Insertion and skew at each level alone, and across the levels in the
# flat top, all side by side
check-clock-skew:
	@mkdir -p $(CLOCK_SKEW_OUT)
	@rm -f $(CLOCK_SKEW_OUT)/*.status $(CLOCK_SKEW_OUT)/*.log $(CLOCK_SKEW_OUT)/*.rpt
	@echo "check-clock-skew: $(SKEW_LEVELS) and the flat top, logs and reports in $(CLOCK_SKEW_OUT)"
	@for level in $(SKEW_LEVELS); do \
	  $(call start_session,$(CLOCK_SKEW_OUT)/$$level,SKEW_LEVEL=$$level SKEW_ODB=$(BUILD)/$$level/$(VARIANT)/$(SKEW_STAGE).odb $(CLOCK_SKEW_RUN) \
	    $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/checks/clock_skew.tcl) \
	done; \
	$(call start_session,$(CLOCK_SKEW_OUT)/flat,SKEW_LEVEL=flat $(CLOCK_SKEW_RUN) \
	  $(STA) -no_init -no_splash -exit flow/checks/clock_skew.tcl) \
	$(call finish_sessions,$(CLOCK_SKEW_OUT),clock_skew)

# The broken block has one clock branch eight buffers longer than the other,
# alone and as the flat top's partition
CLOCK_SKEW_BAD_OUT := $(CHECKS_OUT)/clock_skew_bad

check-clock-skew-bad:
	@mkdir -p $(CLOCK_SKEW_BAD_OUT)
	@rm -f $(CLOCK_SKEW_BAD_OUT)/*.status $(CLOCK_SKEW_BAD_OUT)/*.log $(CLOCK_SKEW_BAD_OUT)/*.rpt
	@echo "check-clock-skew-bad: checking $(CLOCK_SKEW_BAD), which must fail"
	@$(call start_session,$(CLOCK_SKEW_BAD_OUT)/level,SKEW_LEVEL=skew_bad_block \
	  SKEW_ODB=$(CLOCK_SKEW_BAD)/block.v SKEW_SPEF=$(CLOCK_SKEW_BAD)/block.spef SKEW_SDC=$(CLOCK_SKEW_BAD)/func.sdc \
	  SKEW_ESTIMATE=0 SKEW_REPORTS=$(CLOCK_SKEW_BAD_OUT) $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/checks/clock_skew.tcl) \
	$(call start_session,$(CLOCK_SKEW_BAD_OUT)/flat,SKEW_LEVEL=flat FLAT_DESIGN=skew_bad_top \
	  FLAT_NETLISTS="$(CLOCK_SKEW_BAD)/top.v $(CLOCK_SKEW_BAD)/block.v" FLAT_TOP_SPEF=$(CLOCK_SKEW_BAD)/top.spef \
	  FLAT_PARTITION_SPEFS=u_block=$(CLOCK_SKEW_BAD)/block.spef FLAT_SDC=$(CLOCK_SKEW_BAD)/func.sdc \
	  SKEW_ESTIMATE=0 SKEW_REPORTS=$(CLOCK_SKEW_BAD_OUT) $(STA) -no_init -no_splash -exit flow/checks/clock_skew.tcl) \
	$(call expect_session_failures,$(CLOCK_SKEW_BAD_OUT),$(CLOCK_SKEW_BAD)/expected_failures.txt,check-clock-skew-bad)
