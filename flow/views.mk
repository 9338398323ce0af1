# ============================================================================
# views.mk  Run-time views for sign-off
# ============================================================================
SIGNOFF_SRAM_LIB := $(BUILD)/views/fakeregfile_64x64_signoff.lib

$(SIGNOFF_SRAM_LIB): $(SRAM_LIB) scripts/sram_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_liberty.py $< $@

.PHONY: signoff-views
signoff-views: $(SIGNOFF_SRAM_LIB)
