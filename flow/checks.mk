# ============================================================================
# checks.mk  Project checks beside sign-off
# ============================================================================
# The checks read what the flow left in build/ and fail on a missing file.
# They never start the flow themselves, so that a check of the final
# databases cannot quietly rebuild them from newer sources.
CHECKS          := $(BUILD)/checks
CHECK_THREADS   ?= 4
CHECK_STAGE     ?= 6_final
PARTITION_STAGE ?= $(CHECK_STAGE)
TRACKER_STAGE   ?= $(CHECK_STAGE)
CHECK_TIMEOUT   ?= 3600
STA             ?= sta -no_init -no_splash -exit
OPENROAD_PY     ?= openroad -python -no_init -no_splash -exit

fast_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz

LIBS_ss := $(SLOW_LIBS) $(SRAM_LIB)
LIBS_ff := $(foreach vt,$(VT_LIST),$(call fast_libs,$(vt))) $(SRAM_LIB)

PARTITION_DB    := $(PARTITION)/$(PARTITION_STAGE).odb
TRACKER_DB      := $(TRACKER)/$(TRACKER_STAGE).odb

# ASAP7 has one set of RC values, so one extraction serves both corners.
PARTITION_SPEF  ?= $(PARTITION)/$(PARTITION_STAGE).spef
TRACKER_SPEF    ?= $(TRACKER)/$(TRACKER_STAGE).spef

# ============================================================================
# Netlists
# ============================================================================
# A stage's netlist is the flow's own .v where it wrote one, and otherwise
# is written from the stage's database. Either way it is reached through
# build/checks/netlist, so that no flow rule is started from here.
PARTITION_NETLIST := $(CHECKS)/netlist/xpm_partition.$(PARTITION_STAGE).v
TRACKER_NETLIST   := $(CHECKS)/netlist/xpm_tracker.$(TRACKER_STAGE).v

$(CHECKS)/netlist/%.v: FORCE
	@mkdir -p $(@D)
	@level=$(BUILD)/$(firstword $(subst ., ,$*)); stage=$(word 2,$(subst ., ,$*)); \
	if [ -f $$level/$$stage.v ]; then \
	  ln -sfn $(abspath $(BUILD))/$(firstword $(subst ., ,$*))/$$stage.v $@; \
	elif [ ! -f $$level/$$stage.odb ]; then \
	  echo "FAIL missing database $$level/$$stage.odb"; exit 1; \
	elif [ ! $@ -nt $$level/$$stage.odb ]; then \
	  echo "netlist of $$level/$$stage.odb"; \
	  $(OPENROAD) <(printf 'read_db %s\nwrite_verilog %s\n' $$level/$$stage.odb $@.part) > $@.log 2>&1; \
	  mv $@.part $@; \
	fi

# ============================================================================
# Manufacturability rules and Vt shares
# ============================================================================
check-yield-rules:
	@mkdir -p $(CHECKS)
	PARTITION_DB=$(PARTITION_DB) TRACKER_DB=$(TRACKER_DB) \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD_PY) scripts/check_yield_rules.py \
	  2>&1 | tee $(CHECKS)/yield_rules.log
	@grep -qx "YIELD RULES PASS" $(CHECKS)/yield_rules.log

check-vt-share:
	@mkdir -p $(CHECKS)
	PARTITION_START_DB=$(PARTITION)/2_floorplan.odb PARTITION_DB=$(PARTITION_DB) TRACKER_DB=$(TRACKER_DB) \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) scripts/vt_share.tcl 2>&1 | tee $(CHECKS)/vt_share.log
	@grep -qx "VT SHARE PASS" $(CHECKS)/vt_share.log

# ============================================================================
# Simulations
# ============================================================================
check-four-state:
	OUT=$(CHECKS)/four_state RTL_FILES="$(RTL_xpm_tracker)" TIME_LIMIT=$(CHECK_TIMEOUT) \
	  scripts/four_state/run.sh 2>&1 | tee $(CHECKS)/four_state.log

# SCAN_LEVEL=xpm_partition shifts through the partition's own four chains.
SCAN_LEVEL ?= xpm_tracker

check-scan-shift: $(PARTITION_NETLIST) $(if $(filter xpm_tracker,$(SCAN_LEVEL)),$(TRACKER_NETLIST))
	OUT=$(CHECKS)/scan_shift LEVEL=$(SCAN_LEVEL) PARTITION_NETLIST=$(PARTITION_NETLIST) \
	  TRACKER_NETLIST=$(TRACKER_NETLIST) LIBERTY="$(LIBS_ss)" THREADS=$(CHECK_THREADS) TIME_LIMIT=$(CHECK_TIMEOUT) \
	  scripts/scan_shift/run.sh 2>&1 | tee $(CHECKS)/scan_shift.log

# IDLE_LEVEL=xpm_partition keeps the band in RTL and adds up the power of
# the eight partitions, for use before the top has a netlist.
IDLE_LEVEL ?= xpm_tracker

check-idle-ratio: $(PARTITION_NETLIST) $(if $(filter xpm_tracker,$(IDLE_LEVEL)),$(TRACKER_NETLIST))
	OUT=$(CHECKS)/idle_ratio LEVEL=$(IDLE_LEVEL) PARTITION_NETLIST=$(PARTITION_NETLIST) \
	  TRACKER_NETLIST=$(TRACKER_NETLIST) PARTITION_SPEF=$(PARTITION_SPEF) TRACKER_SPEF=$(TRACKER_SPEF) \
	  LIBERTY="$(LIBS_ss)" RTL_FILES="$(RTL_xpm_tracker)" \
	  THREADS=$(CHECK_THREADS) TIME_LIMIT=$(CHECK_TIMEOUT) \
	  scripts/idle_ratio.sh 2>&1 | tee $(CHECKS)/idle_ratio.log

# ============================================================================
# Flat timing
# ============================================================================
# Four sessions, one for each mode and corner, run side by side on one
# thread each.
check-flat-timing: $(PARTITION_NETLIST) $(TRACKER_NETLIST)
	@mkdir -p $(CHECKS)/flat_timing
	@for mode in func shift; do \
	  for corner in ss ff; do \
	    libs="$(LIBS_ss)"; [ $$corner = ff ] && libs="$(LIBS_ff)"; \
	    CORNER=$$corner MODE=$$mode LIBERTY="$$libs" SDC=constraints/xpm_tracker.$$mode.sdc \
	      TRACKER_NETLIST=$(TRACKER_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) \
	      TRACKER_SPEF=$(TRACKER_SPEF) PARTITION_SPEF=$(PARTITION_SPEF) REPORTS=$(CHECKS)/flat_timing \
	      timeout $(CHECK_TIMEOUT) $(STA) scripts/flat_timing.tcl > $(CHECKS)/flat_timing/$$mode.$$corner.log 2>&1 & \
	  done; \
	done; wait
	@cat $(CHECKS)/flat_timing/{func,shift}.{ss,ff}.log | grep -E "^(FIGURE|FAIL|note|  |FLAT)" \
	  | tee $(CHECKS)/flat_timing.log
	@passed=$$(grep -c "^FLAT TIMING .* PASS$$" $(CHECKS)/flat_timing.log || true); \
	if [ "$$passed" -eq 4 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL ($$passed of 4 sessions passed)"; exit 1; fi

# ============================================================================
# Clock slew
# ============================================================================
# Every clock-tree pin of each level's final layout, at every corner and in
# both modes, one session each and the three corners side by side. The
# limit is the SDC's clock-path limit and, where it sets none, the
# clock-pin slew limit that sign-off holds ASAP7 to at TT.
CLOCK_SLEW_PS ?= 60
CLOCK_SLEW    := $(CHECKS)/clock_slew
LIBS_tt       := $(TYPICAL_LIBS) $(SRAM_LIB)
VIEW_ss       := slow
VIEW_tt       := typical
VIEW_ff       := fast

check-clock-slew:
	@mkdir -p $(CLOCK_SLEW)
	@rm -f $(CLOCK_SLEW)/*.log $(CLOCK_SLEW)/*.rpt
	@for level in xpm_partition xpm_tracker; do \
	  db=$(PARTITION_DB); spef=$(PARTITION_SPEF); \
	  [ $$level = xpm_tracker ] && db=$(TRACKER_DB) && spef=$(TRACKER_SPEF); \
	  for mode in func shift; do \
	    for corner in ss tt ff; do \
	      case $$corner in \
	        ss) libs="$(LIBS_ss)"; view=$(VIEW_ss);; \
	        tt) libs="$(LIBS_tt)"; view=$(VIEW_tt);; \
	        ff) libs="$(LIBS_ff)"; view=$(VIEW_ff);; \
	      esac; \
	      [ $$level = xpm_tracker ] && libs="$$libs $(PARTITION_VIEW_DIR)/xpm_partition_$$view.lib"; \
	      LEVEL=$$level CORNER=$$corner MODE=$$mode DB=$$db SPEF=$$spef LIBERTY="$$libs" \
	        SDC=constraints/$$level.$$mode.sdc REPORTS=$(CLOCK_SLEW) CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) \
	        timeout $(CHECK_TIMEOUT) $(OPENROAD) scripts/clock_slew.tcl \
	        > $(CLOCK_SLEW)/$$level.$$mode.$$corner.log 2>&1 & \
	    done; \
	    wait; \
	  done; \
	done
	@cat $(CLOCK_SLEW)/xpm_{partition,tracker}.{func,shift}.{ss,tt,ff}.log | grep -E "^(FIGURE|FAIL|clock_slew|  |CLOCK)" \
	  | tee $(CHECKS)/clock_slew.log
	@passed=$$(grep -c "^CLOCK SLEW .* PASS$$" $(CHECKS)/clock_slew.log || true); \
	if [ "$$passed" -eq 12 ]; then echo "CLOCK SLEW PASS"; else echo "CLOCK SLEW FAIL ($$passed of 12 sessions passed)"; exit 1; fi

# ============================================================================
# All
# ============================================================================
CHECK_TARGETS := check-yield-rules check-vt-share check-four-state check-scan-shift \
                 check-idle-ratio check-flat-timing check-clock-slew

.PHONY: checks $(CHECK_TARGETS)

# Every check runs even when an earlier one fails, and the summary names
# each verdict.
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"
