# ============================================================================
# Makefile  Synthesis and physical flow of the XPM tracker
# ============================================================================
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS      ?= 8
PYTHON       ?= python3
YOSYS        ?= yosys
OPENROAD     ?= openroad -no_init -no_splash -exit
BUILD        ?= build

PARTITION    := $(BUILD)/xpm_partition
TRACKER      := $(BUILD)/xpm_tracker

export THREADS

# ============================================================================
# Kit
# ============================================================================
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM
VT_LIST             := LVT RVT SLVT

vt_tag    = $(patsubst %VT,%,$(1))
corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

export TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS    := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export SLOW_LIBS    := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),SS))
TYPICAL_LIBS        := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),TT))
FAST_LIBS           := $(foreach vt,$(VT_LIST),$(call corner_libs,$(vt),FF))

# The flow times the slow corner alone.
export LIB_FILES    := $(SLOW_LIBS)
export FLOP_LIB     := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib
export SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB            := $(LIB_DIR)/fakeregfile_64x64.lib

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and is swapped later.
export DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export CLOCK_PERIOD_PS := 941
export KEEP_SIZE    := 1000

# ============================================================================
# Sources
# ============================================================================
json_files   = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
rtl_sorted   = $(filter %_pkg.sv,$(1)) $(filter-out %_pkg.sv,$(1))

PARTITION_JSON := $(wildcard designs/xpm_partition.json)
TRACKER_JSON   := $(wildcard design.json)
RTL_FALLBACK   := $(call rtl_sorted,$(sort $(wildcard rtl/*.sv)))

RTL_xpm_partition  := $(if $(PARTITION_JSON),$(call json_files,$(PARTITION_JSON)),$(RTL_FALLBACK))
RTL_xpm_tracker    := $(if $(TRACKER_JSON),$(call json_files,$(TRACKER_JSON)),$(RTL_FALLBACK))

# ============================================================================
# Levels
# ============================================================================
# The partition's views come in two sets: interim ones from its placed
# database, which let the top be placed early (CI), and final ones from its
# routed and extracted database. TOP_VIEWS chooses the set the top is built
# on; a release build uses the final set. INTERIM_FROM names the partition's
# stage that the interim views are written from: CI takes its global
# placement, so that the top is placed while the partition's detailed
# placement runs.
TOP_VIEWS          ?= final
INTERIM_FROM       ?= 4_place
view_files          = $(1)/xpm_partition.lef $(1)/xpm_partition_slow.lib \
                      $(1)/xpm_partition_typical.lib $(1)/xpm_partition_fast.lib
INTERIM_VIEW_DIR   := $(PARTITION)/views
INTERIM_VIEWS      := $(call view_files,$(INTERIM_VIEW_DIR))
PARTITION_VIEW_DIR ?= $(if $(filter interim,$(TOP_VIEWS)),$(INTERIM_VIEW_DIR),$(PARTITION)/views/final)
PARTITION_VIEWS    := $(call view_files,$(PARTITION_VIEW_DIR))

BLACKBOXES_xpm_partition := fakeregfile_64x64
BLACKBOXES_xpm_tracker   := fakeregfile_64x64 xpm_partition

MACRO_LEFS_xpm_partition := $(SRAM_LEF)
MACRO_LIBS_xpm_partition := $(SRAM_LIB)
MACRO_LEFS_xpm_tracker   := $(SRAM_LEF) $(PARTITION_VIEW_DIR)/xpm_partition.lef
MACRO_LIBS_xpm_tracker   := $(SRAM_LIB) $(PARTITION_VIEW_DIR)/xpm_partition_slow.lib

FLOORPLAN_xpm_partition  := flow/floorplan_partition.tcl flow/outline.tcl flow/cell_area.tcl flow/scan_replace.tcl
# The top's floorplan reads the partition's LEF and slow view (MACRO_LEFS,
# MACRO_LIBS), which its stamp hashes; the other views only order it.
FLOORPLAN_xpm_tracker    := flow/floorplan_tracker.tcl flow/cell_area.tcl flow/scan_replace.tcl
PDN_xpm_partition        := flow/pdn_partition.tcl
PDN_xpm_tracker          := flow/pdn_tracker.tcl
# The band holds the top's own cells at the partitions' 52%. With padding
# and timing-driven growth they fill about two thirds of it, above the
# partitions' target, and at 0.55 the top's global placement diverged.
GLOBAL_PLACE_xpm_partition  := flow/global_place.tcl
GLOBAL_PLACE_xpm_tracker    := flow/global_place_tracker.tcl
# CI sets GPL_TIMING_DRIVEN = 0 for the top (global_place_tracker.tcl).
GPL_TIMING_DRIVEN ?= 1
PLACE_DENSITY_xpm_partition := 0.62
PLACE_DENSITY_xpm_tracker   := 0.70

# Booth multipliers at the top, whose turn products and angle steps are its
# longest paths; the partition's multipliers keep the stock map.
SYNTH_BOOTH_xpm_partition   := 0
SYNTH_BOOTH_xpm_tracker     := 1

# Thread counts are pinned per stage so that a rebuild repeats a run exactly:
# the top's floorplan and placement run at four threads, as run 036 did.
PLACE_THREADS_xpm_partition := $(THREADS)
PLACE_THREADS_xpm_tracker   := 4

# Fanout limit of the flow's repair (none where 0), not of sign-off. Without
# it the scan-enable nets reached 40 to 105 flops each, and once routed they
# arrived at up to 352 ps (top, run 037) and 401 ps (partition, run 039),
# over Liberty's 320 ps, where their drivers switched in under 40 ps; the
# routed wire of such a net makes the slew.
MAX_FANOUT_xpm_partition    := 24
MAX_FANOUT_xpm_tracker      := 24

level_env = DESIGN=$(1) LEVEL_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" \
            SYNTH_BOOTH=$(SYNTH_BOOTH_$(1)) \
            BLACKBOXES="$(BLACKBOXES_$(1))" MACRO_LEFS="$(MACRO_LEFS_$(1))" \
            MACRO_LIBS="$(MACRO_LIBS_$(1))" SDC_FUNC=constraints/$(1).func.sdc \
            SDC_SHIFT=constraints/$(1).shift.sdc PLACE_DENSITY=$(PLACE_DENSITY_$(1)) \
            MAX_FANOUT=$(MAX_FANOUT_$(1))

COMMON_TCL   := flow/load.tcl
LEVEL_DIRS    = $(addprefix $(BUILD)/$(1)/,logs reports stamps views images)

.PHONY: FORCE
FORCE:

.SECONDARY:

# ============================================================================
# Stages, each redone when the content of its inputs changes
# ============================================================================
$(BUILD)/%/stamps/synth: FORCE
	@mkdir -p $(call LEVEL_DIRS,$*)
	@flow/stamp.sh $@ $(RTL_$*) flow/synth.tcl $(SRAM_LIB) \
	  -- $(VT_LIST) $(DONT_USE) $(BLACKBOXES_$*) $(CLOCK_PERIOD_PS) $(KEEP_SIZE) \
	  $(if $(filter 1,$(SYNTH_BOOTH_$*)),booth)

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	@echo "synthesis of $*"
	$(call level_env,$*) MACRO_LIBS=$(SRAM_LIB) $(YOSYS) -c flow/synth.tcl > $(BUILD)/$*/logs/1_synth.log 2>&1
	@cat $(BUILD)/$*/reports/cell_count.txt

$(BUILD)/%/stamps/floorplan: $(BUILD)/%/1_synth.v FORCE
	@flow/stamp.sh $@ $< $(FLOORPLAN_$*) $(COMMON_TCL) \
	  $(MACRO_LEFS_$*) $(MACRO_LIBS_$*)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan
	@echo "floorplan of $*"
	$(call level_env,$*) THREADS=$(PLACE_THREADS_$*) $(OPENROAD) $(word 1,$(FLOORPLAN_$*)) > $(BUILD)/$*/logs/2_floorplan.log 2>&1

$(BUILD)/%/stamps/pdn: $(BUILD)/%/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $< $(PDN_$*) $(COMMON_TCL)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/stamps/pdn
	@echo "power grid of $*"
	$(call level_env,$*) THREADS=$(PLACE_THREADS_$*) $(OPENROAD) $(PDN_$*) > $(BUILD)/$*/logs/3_pdn.log 2>&1

# Placement times its paths through the macros' Liberty views, which the
# floorplan's database does not hold, so its stages hash them too.
$(BUILD)/%/stamps/global_place: $(BUILD)/%/3_pdn.odb FORCE
	@flow/stamp.sh $@ $< $(GLOBAL_PLACE_$*) flow/scan_stitch.tcl flow/flow_sdc.tcl flow/padding.tcl $(COMMON_TCL) constraints/$*.func.sdc \
	  $(MACRO_LIBS_$*) -- $(PLACE_DENSITY_$*) $(MAX_FANOUT_$*) $(if $(and $(filter xpm_tracker,$*),$(filter 0,$(GPL_TIMING_DRIVEN))),untimed)

$(BUILD)/%/4_1_global_place.odb: $(BUILD)/%/stamps/global_place
	@echo "global placement of $*"
	$(call level_env,$*) THREADS=$(PLACE_THREADS_$*) GPL_TIMING_DRIVEN=$(GPL_TIMING_DRIVEN) $(OPENROAD) $(GLOBAL_PLACE_$*) > $(BUILD)/$*/logs/4_1_global_place.log 2>&1

$(BUILD)/%/stamps/place: $(BUILD)/%/4_1_global_place.odb FORCE
	@flow/stamp.sh $@ $< flow/place.tcl flow/flow_sdc.tcl flow/padding.tcl $(COMMON_TCL) constraints/$*.func.sdc \
	  $(MACRO_LIBS_$*) -- $(MAX_FANOUT_$*)

$(BUILD)/%/4_place.odb: $(BUILD)/%/stamps/place
	@echo "repair and detailed placement of $*"
	$(call level_env,$*) THREADS=$(PLACE_THREADS_$*) $(OPENROAD) flow/place.tcl > $(BUILD)/$*/logs/4_2_place.log 2>&1

$(BUILD)/%/stamps/timing: $(BUILD)/%/4_place.odb FORCE
	@flow/stamp.sh $@ $< flow/report_place.tcl flow/flow_sdc.tcl $(COMMON_TCL) constraints/$*.func.sdc \
	  -- $(MAX_FANOUT_$*)

$(BUILD)/%/reports/4_place_timing.rpt: $(BUILD)/%/stamps/timing
	@echo "timing at placement of $*"
	$(call level_env,$*) $(OPENROAD) flow/report_place.tcl > $(BUILD)/$*/logs/4_3_report.log 2>&1

$(TRACKER)/stamps/floorplan: $(PARTITION_VIEWS)

$(BUILD)/%/images/4_place.png: $(BUILD)/%/stamps/timing flow/image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(BUILD)/$* $(OPENROAD) -gui flow/image.tcl \
	  > $(BUILD)/$*/logs/4_4_image.log 2>&1
	@test -s $@

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------
$(PARTITION)/stamps/views: $(PARTITION)/$(INTERIM_FROM).odb FORCE
	@flow/stamp.sh $@ $< flow/views.tcl flow/view_inputs.tcl $(COMMON_TCL) constraints/xpm_partition.func.sdc -- $(INTERIM_FROM)

$(INTERIM_VIEWS) &: $(PARTITION)/stamps/views
	@echo "abstract and timing views of xpm_partition"
	$(call level_env,xpm_partition) VIEW_INPUT=$(INTERIM_FROM) VIEW_CORNER=slow LIB_FILES="$(SLOW_LIBS)" \
	  $(OPENROAD) flow/views.tcl > $(PARTITION)/logs/5_views_slow.log 2>&1
	$(call level_env,xpm_partition) VIEW_INPUT=$(INTERIM_FROM) VIEW_CORNER=typical LIB_FILES="$(TYPICAL_LIBS)" \
	  $(OPENROAD) flow/views.tcl > $(PARTITION)/logs/5_views_typical.log 2>&1
	$(call level_env,xpm_partition) VIEW_INPUT=$(INTERIM_FROM) VIEW_CORNER=fast LIB_FILES="$(FAST_LIBS)" \
	  $(OPENROAD) flow/views.tcl > $(PARTITION)/logs/5_views_fast.log 2>&1

# ============================================================================
# Targets
# ============================================================================
.PHONY: synth-partition floorplan-partition pdn-partition global-place-partition \
        place-partition timing-partition views-partition \
        synth-top floorplan-top pdn-top global-place-top place-top timing-top \
        synth place ci-flow check-floorplan clean-partition clean-top

synth-partition:        $(PARTITION)/1_synth.v
floorplan-partition:    $(PARTITION)/2_floorplan.odb
pdn-partition:          $(PARTITION)/3_pdn.odb
global-place-partition: $(PARTITION)/4_1_global_place.odb
place-partition:        $(PARTITION)/4_place.odb $(PARTITION)/reports/4_place_timing.rpt $(PARTITION)/images/4_place.png
timing-partition:       $(PARTITION)/reports/4_place_timing.rpt
views-partition:        $(INTERIM_VIEWS)

synth-top:              $(TRACKER)/1_synth.v
floorplan-top:          $(TRACKER)/2_floorplan.odb
pdn-top:                $(TRACKER)/3_pdn.odb
global-place-top:       $(TRACKER)/4_1_global_place.odb
place-top:              $(TRACKER)/4_place.odb $(TRACKER)/reports/4_place_timing.rpt $(TRACKER)/images/4_place.png
timing-top:             $(TRACKER)/reports/4_place_timing.rpt

synth: synth-partition synth-top
place: place-partition place-top

# The partition through global placement, then the checks that CI holds it to.
ci-flow: $(PARTITION)/4_1_global_place.odb
	$(call level_env,xpm_partition) STAGE_DB=$< $(OPENROAD) scripts/check_flow.tcl \
	  2>&1 | tee $(PARTITION)/logs/ci_flow.log

# TRACKER_PLACED names the top's placed stage that the check reads: CI stops
# the top at global placement, which holds its scan chains and port buffers.
TRACKER_PLACED ?= 4_place
check-floorplan: $(PARTITION)/4_place.odb $(TRACKER)/$(TRACKER_PLACED).odb
	BUILD=$(BUILD) TRACKER_PLACED=$(TRACKER_PLACED) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

clean-partition:
	rm -rf $(PARTITION)

clean-top:
	rm -rf $(TRACKER)
include flow/checks.mk
include flow/ci.mk
include flow/back_end.mk
include flow/views.mk
include flow/signoff.mk
include flow/handoff.mk
