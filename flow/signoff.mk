# ============================================================================
# signoff.mk  Both levels to GDS, sign-off and project checks
# ============================================================================
# make signoff rebuilds every stage whose inputs changed, from a clean
# checkout to both GDS files, runs the sign-off command on the partition and
# then on the top, and runs the project's checks on the final databases.
# Every step runs even when an earlier one fails; the summary names each.
SIGNOFF_OUT   := $(BUILD)/signoff
# --record writes the run's figures into runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-partition signoff-top

signoff-partition:
	signoff run signoff/xpm_partition.toml --out $(SIGNOFF_OUT)/xpm_partition $(SIGNOFF_FLAGS) \
	  2>&1 | tee $(BUILD)/signoff-xpm_partition.log

signoff-top:
	signoff run signoff/xpm_tracker.toml --out $(SIGNOFF_OUT)/xpm_tracker $(SIGNOFF_FLAGS) \
	  2>&1 | tee $(BUILD)/signoff-xpm_tracker.log

# The partition's sign-off runs beside the top's back end, which needs only
# the partition's views, and the project's checks beside the top's
# sign-off; each pair is done before the next step. A step run beside
# another writes its log to build/ and shows it when both are done.
signoff:
	@failed=""; \
	step() { echo "== $$1"; $(MAKE) --no-print-directory $$1 TOP_VIEWS=final; }; \
	pair() { \
	  echo "== $$1 (beside $$2, log in $(BUILD)/make-$$1.log)"; \
	  ( $(MAKE) --no-print-directory $$1 TOP_VIEWS=final > $(BUILD)/make-$$1.log 2>&1 ) & side=$$!; \
	  step $$2 || failed="$$failed $$2"; \
	  wait $$side || failed="$$failed $$1"; \
	  echo "== $$1"; cat $(BUILD)/make-$$1.log; \
	}; \
	mkdir -p $(BUILD); \
	step signoff-views || failed="$$failed signoff-views"; \
	step back-end-partition || failed="$$failed back-end-partition"; \
	pair signoff-partition back-end-top; \
	pair checks signoff-top; \
	for level in xpm_partition xpm_tracker; do \
	  verdict=$$(tail -n 1 $(BUILD)/signoff-$$level.log 2>/dev/null); \
	  echo "$$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"
