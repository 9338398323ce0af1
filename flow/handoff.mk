# ============================================================================
# handoff.mk  Views of both levels for integration
# ============================================================================
# Each level's views go to build/handoff/LEVEL and are built from its final
# files alone. A final file is named by its absolute path, which no stage
# rule matches (their targets start with the build folder's relative name),
# so that a hand-off never starts the flow. Do not make these paths
# relative: the stage rules' patterns (build/%/6_final.odb and the like)
# would then take them. A missing final file stops a product not yet built, while a
# built one stands, since the Makefile marks every file secondary.
HANDOFF                     := $(BUILD)/handoff
HANDOFF_LOGS                := $(HANDOFF)/logs
HANDOFF_FINAL_xpm_partition ?= $(PARTITION)
HANDOFF_FINAL_xpm_tracker   ?= $(TRACKER)
HANDOFF_PARTITION_VIEWS     ?= $(FINAL_VIEWS)
HANDOFF_TRACKER_VIEWS       ?= $(PARTITION_VIEW_DIR)
HANDOFF_MODES               := func shift

handoff_final = $(abspath $(HANDOFF_FINAL_$(1)))/6_final
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) \
                  .v .spef $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) .pins)

# ============================================================================
# Copies of the final files
# ============================================================================
# The GDS is the flow's own. The top's holds the partition's layout in each
# of its eight copies, and the SRAM is a black box in both. ASAP7 has one
# extraction rule file, so each level has one SPEF, which serves every
# corner.
HANDOFF_COPIED := gds v spef

$(addprefix $(HANDOFF)/xpm_partition/xpm_partition.,$(HANDOFF_COPIED)): \
    $(HANDOFF)/xpm_partition/xpm_partition.%: $(call handoff_final,xpm_partition).%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/xpm_tracker/xpm_tracker.,$(HANDOFF_COPIED)): \
    $(HANDOFF)/xpm_tracker/xpm_tracker.%: $(call handoff_final,xpm_tracker).%
	@mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Abstracts and Liberty views
# ============================================================================
# The partition's views for the top are already written from its final
# database and parasitics, one corner a session and from the SDC without
# its input driver (flow/abstract.tcl), so they are copied.
HANDOFF_PARTITION_NAMES := xpm_partition.lef $(foreach corner,$(VIEW_CORNERS),xpm_partition_$(corner).lib)

$(addprefix $(HANDOFF)/xpm_partition/,$(HANDOFF_PARTITION_NAMES)): \
    $(HANDOFF)/xpm_partition/%: $(abspath $(HANDOFF_PARTITION_VIEWS))/% $(call handoff_final,xpm_partition).odb
	@mkdir -p $(@D)
	cp $< $@

# The top's are written by flow/handoff_abstract.tcl on the partition's
# views that the top was built on.
HANDOFF_TRACKER_INPUTS := $(abspath $(HANDOFF_TRACKER_VIEWS))/xpm_partition.lef \
                          $(foreach corner,$(VIEW_CORNERS),$(abspath $(HANDOFF_TRACKER_VIEWS))/xpm_partition_$(corner).lib)
HANDOFF_TRACKER_ENV     = $(call level_env,xpm_tracker) PARTITION_VIEWS=$(HANDOFF_TRACKER_VIEWS) \
                          MACRO_LEFS="$(SRAM_LEF) $(HANDOFF_TRACKER_VIEWS)/xpm_partition.lef"

$(HANDOFF)/xpm_tracker/xpm_tracker.lef: $(call handoff_final,xpm_tracker).odb $(HANDOFF_TRACKER_INPUTS) \
    flow/handoff_abstract.tcl flow/corners.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_TRACKER_ENV) VIEW=lef HANDOFF_DB=$< HANDOFF_OUT=$@ \
	  $(OPENROAD) flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/xpm_tracker_lef.log 2>&1
	@test -s $@

$(HANDOFF)/xpm_tracker/xpm_tracker_%.lib: $(call handoff_final,xpm_tracker).odb $(call handoff_final,xpm_tracker).spef \
    $(HANDOFF_TRACKER_INPUTS) constraints/xpm_tracker.func.sdc flow/handoff_abstract.tcl flow/view_inputs.tcl flow/view_outputs.tcl flow/corners.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_TRACKER_ENV) VIEW=$* HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_OUT=$@ \
	  $(OPENROAD) flow/handoff_abstract.tcl > $(HANDOFF_LOGS)/xpm_tracker_$*.log 2>&1
	@test -s $@

# ============================================================================
# Constraints of each mode
# ============================================================================
$(HANDOFF)/xpm_partition/xpm_partition.%.sdc: $(call handoff_final,xpm_partition).odb \
    $(call handoff_final,xpm_partition).spef constraints/xpm_partition.%.sdc flow/handoff_sdc.tcl flow/corners.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call level_env,xpm_partition) MODE=$* HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_OUT=$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/xpm_partition_$*_sdc.log 2>&1
	@test -s $@

$(HANDOFF)/xpm_tracker/xpm_tracker.%.sdc: $(call handoff_final,xpm_tracker).odb \
    $(call handoff_final,xpm_tracker).spef $(HANDOFF_TRACKER_INPUTS) constraints/xpm_tracker.%.sdc \
    flow/handoff_sdc.tcl flow/corners.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(HANDOFF_TRACKER_ENV) MODE=$* HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_OUT=$@ \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/xpm_tracker_$*_sdc.log 2>&1
	@test -s $@

# ============================================================================
# Pin order
# ============================================================================
# The pin list is kept only when its lane order passes.
$(HANDOFF)/xpm_partition/xpm_partition.pins: $(call handoff_final,xpm_partition).odb scripts/pin_order.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	PIN_DB=$< PIN_FILE=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(HANDOFF_LOGS)/xpm_partition_pins.log

$(HANDOFF)/xpm_tracker/xpm_tracker.pins: $(call handoff_final,xpm_tracker).odb scripts/pin_order.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	PIN_DB=$< PIN_FILE=$@ $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(HANDOFF_LOGS)/xpm_tracker_pins.log

# ============================================================================
# Notes
# ============================================================================
$(HANDOFF)/README.txt: flow/handoff.mk
	@mkdir -p $(@D)
	@printf '%s\n' \
	  "Hand-off views of the XPM tracker, generated by flow/handoff.mk" \
	  "" \
	  "xpm_partition/ and xpm_tracker/ each hold the level's GDS, abstract LEF," \
	  "Liberty views at the slow (SS), typical (TT) and fast (FF) corners," \
	  "final Verilog netlist, SPEF, the SDC of modes func and shift, and the" \
	  "pin list (LEVEL.pins), all from the level's final database." \
	  "" \
	  "The fakeregfile_64x64 SRAM is a black box in both GDS files. The top's" \
	  "GDS holds the partition's layout in each of its eight copies." \
	  "" \
	  "ASAP7 has one extraction rule file, so there is one extraction corner" \
	  "and one SPEF a level, which serves every corner." \
	  "" \
	  "The SRAM has a typical Liberty model only, which every corner reads." \
	  "Every Liberty view here, and any timing of either level, therefore" \
	  "rests on that model and is an estimate, at SS and FF most of all." \
	  "" \
	  "Each Liberty view was written in a session with its corner alone, on" \
	  "the SPEF and the functional SDC without its input driver. Each SDC is" \
	  "the mode's constraints read on the final layout at every corner, with" \
	  "scan_enable held as in sign-off, and its port delays refer to the" \
	  "register at the mean clock arrival." \
	  "" \
	  "The partition's LEF and Liberty views come from flow/abstract.tcl," \
	  "the top's from flow/handoff_abstract.tcl, the SDC files from" \
	  "flow/handoff_sdc.tcl and the pin lists from scripts/pin_order.tcl." \
	  > $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: handoff handoff-partition handoff-top check-pin-order

handoff-partition: $(call handoff_files,xpm_partition) $(HANDOFF)/README.txt
handoff-top:       $(call handoff_files,xpm_tracker) $(HANDOFF)/README.txt
handoff:           handoff-partition handoff-top

# Both final databases must pass, and the bad case (two west lane pins of
# the partition swapped) must fail, on the lane order and not on a crash.
PIN_CHECKS := $(CHECKS)/pin_order

check-pin-order:
	@mkdir -p $(PIN_CHECKS)
	PIN_DB=$(HANDOFF_FINAL_xpm_partition)/6_final.odb PIN_FILE=$(PIN_CHECKS)/xpm_partition.pins \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(PIN_CHECKS)/xpm_partition.log
	PIN_DB=$(HANDOFF_FINAL_xpm_tracker)/6_final.odb PIN_FILE=$(PIN_CHECKS)/xpm_tracker.pins \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(PIN_CHECKS)/xpm_tracker.log
	@if PIN_DB=$(HANDOFF_FINAL_xpm_partition)/6_final.odb PIN_FILE=$(PIN_CHECKS)/bad_pin_order.pins \
	  CHECK_CASE=tests/cases/bad_pin_order/alter.tcl \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) scripts/pin_order.tcl > $(PIN_CHECKS)/bad_pin_order.log 2>&1; then \
	  echo "PIN ORDER CHECK FAIL: bad_pin_order passed"; exit 1; \
	fi
	@grep -E "^(FAIL|PIN ORDER)" $(PIN_CHECKS)/bad_pin_order.log | sed 's/^/bad_pin_order: /'
	@grep -q "^FAIL W: .* lane" $(PIN_CHECKS)/bad_pin_order.log \
	  && grep -qx "PIN ORDER FAIL ([0-9]*)" $(PIN_CHECKS)/bad_pin_order.log \
	  || { echo "PIN ORDER CHECK FAIL: bad_pin_order did not fail on the lane order"; exit 1; }
	@echo "PIN ORDER CHECK PASS"
