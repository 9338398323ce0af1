# ============================================================================
# signoff.mk  Both levels to GDS, sign-off and project checks
# ============================================================================
# make signoff rebuilds every stage whose inputs changed, from a clean
# checkout to both GDS files, runs the sign-off command on the partition and
# then on the top, and runs the project's checks on the final databases.
# Every step runs even when an earlier one fails; the summary names each.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff signoff-partition signoff-top

signoff-partition:
	signoff run signoff/xpm_partition.toml --out $(SIGNOFF_OUT)/xpm_partition \
	  2>&1 | tee $(BUILD)/signoff-xpm_partition.log

signoff-top:
	signoff run signoff/xpm_tracker.toml --out $(SIGNOFF_OUT)/xpm_tracker \
	  2>&1 | tee $(BUILD)/signoff-xpm_tracker.log

signoff:
	@failed=""; \
	for target in signoff-views back-end-partition signoff-partition back-end-top signoff-top checks; do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target TOP_VIEWS=final || failed="$$failed $$target"; \
	done; \
	for level in xpm_partition xpm_tracker; do \
	  verdict=$$(tail -n 1 $(BUILD)/signoff-$$level.log 2>/dev/null); \
	  echo "$$level: $${verdict:-no verdict}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed="$$failed $$level";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"
