# Scan shift simulation rules

SCAN_SHIFT_BUILD ?= $(or $(BUILD),build)/scan_shift
SCAN_SHIFT_LEVELS := sru_slice sru_router sru

.PHONY: check-scan-shift check-scan-shift-bad

# Shift random bits through every chain of one level and revision (VARIANT),
# placed or at SCAN_SHIFT_STAGE
check-scan-shift:
	@case " $(SCAN_SHIFT_LEVELS) " in *" $(LEVEL) "*) ;; \
	  *) echo "check-scan-shift: LEVEL must be one of $(SCAN_SHIFT_LEVELS)"; exit 1;; esac
	@BUILD=$(BUILD) VARIANT=$(VARIANT) tests/scan_shift/run.sh $(LEVEL) \
	  $(SCAN_SHIFT_BUILD)/$(LEVEL)$(if $(filter-out base,$(VARIANT)),-$(VARIANT))

# Show that a report one flop off and a cut chain both fail
check-scan-shift-bad:
	@BUILD=$(BUILD) tests/scan_shift/run_bad.sh $(SCAN_SHIFT_BUILD)/bad
