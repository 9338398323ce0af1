# ============================================================================
# back_end.mk  Clock tree, routing, ECO, fill, GDS and views of each level
# ============================================================================
# Both levels run the same stage scripts. What differs between them is set
# here, per level, and reaches the scripts as environment variables; each
# stage's stamp holds the settings, so that a changed setting redoes it.
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS       := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
FINAL_VIEWS    := $(PARTITION)/views/final
VIEW_CORNERS   := slow typical fast

# ============================================================================
# Level settings
# ============================================================================
# Corners timed while the tree and global-route stages repair
REPAIR_CORNERS_xpm_partition   := slow typical fast
REPAIR_CORNERS_xpm_tracker     := slow fast
# Tree builder: the stock builder with trunks apart from leaves in the
# partition, hand-built trunks in the channels and balance to the
# partitions at the top
CLOCK_TREE_TCL_xpm_partition   := flow/clock_tree_partition.tcl
CLOCK_TREE_TCL_xpm_tracker     := flow/clock_tree_tracker.tcl
CLOCK_WIRE_LAYER_xpm_partition := M5
CLOCK_WIRE_LAYER_xpm_tracker   := M6
# Routing layers: the partition ends at M6, the top uses M7 with every
# fourth track reserved, and M8 and M9 carry the supply alone.
SIGNAL_LAYERS_xpm_partition    := M2-M6
SIGNAL_LAYERS_xpm_tracker      := M2-M7
CLOCK_LAYERS_xpm_partition     := M5-M6
CLOCK_LAYERS_xpm_tracker       := M6-M7
GRT_ADJUST_LAYERS_xpm_partition := M2-M6
GRT_ADJUST_LAYERS_xpm_tracker  := M2-M5
GRT_RESISTANCE_AWARE_xpm_partition := 1
GRT_RESISTANCE_AWARE_xpm_tracker   := 0
RESERVED_M7_xpm_partition      := 0
RESERVED_M7_xpm_tracker        := 1
# Repair margins (ps for setup and hold, percent for slew and load)
CTS_SETUP_MARGIN_xpm_partition := 10
CTS_SETUP_MARGIN_xpm_tracker   := 20
CTS_HOLD_MARGIN_xpm_partition  := 10
CTS_HOLD_MARGIN_xpm_tracker    := 10
GRT_SETUP_MARGIN_xpm_partition := 5
GRT_SETUP_MARGIN_xpm_tracker   := 20
GRT_HOLD_MARGIN_xpm_partition  := 10
GRT_HOLD_MARGIN_xpm_tracker    := 10
# Hold margin on the min input delays at the clock-tree and global-route
# repairs (corners.tcl). The flat analysis counts the port budgets from a
# mean clock arrival 3.0 ps earlier at FF than the top's own sign-off, and
# the global route's estimate read the top's two hold paths from its
# inputs to its own registers (sym_in_valid and sym_in_start into
# band_valid and band_start) 17.6 and 10.5 ps slower than the extracted
# route did (run 042: +20.1 and +14.5 ps against +2.5 and +4.0 ps), where
# its other hold paths lost 2 to 6 ps. 20 ps covers both. The ECO repairs
# hold below zero as sign-off counts it and takes none, so that it adds no
# cell to route where the sign-off has nothing to mend.
PORT_HOLD_MARGIN_xpm_partition := 0
PORT_HOLD_MARGIN_xpm_tracker   := 20
GRT_SLEW_MARGIN_xpm_partition  := 0
GRT_SLEW_MARGIN_xpm_tracker    := 30
# Rounds of setup and hold repair at global route, each legalized and
# routed again before the next (global_route.tcl)
GRT_ROUNDS_xpm_partition       := 1
GRT_ROUNDS_xpm_tracker         := 2
# Setup repaired with scan_enable at 0, apart from hold (repair.tcl)
SETUP_SCAN_OFF_xpm_partition   := 0
SETUP_SCAN_OFF_xpm_tracker     := 1
# Clock ports whose nets are stubs to a port buffer
CLOCK_PORT_STUBS_xpm_partition :=
CLOCK_PORT_STUBS_xpm_tracker   := dsp_clk hclk
# Threads of the detailed route where they differ from THREADS: the top's
# route took 2.3 hours at eight (run 037) and runs at twelve, pinned so that
# it repeats.
ROUTE_THREADS_xpm_partition    :=
ROUTE_THREADS_xpm_tracker      := 12
# Tree cells fixed after the tree's repair
FIX_CLOCK_CELLS_xpm_partition  := 0
FIX_CLOCK_CELLS_xpm_tracker    := 1
# Top: a session after global route that cuts the grid's M5 straps back
# from the partitions' M5 pins (flow/grid_pin_access.tcl); the partition
# has none.
GRT_POST_TCL_xpm_partition     :=
GRT_POST_TCL_xpm_tracker       := flow/grid_pin_access.tcl
# The routed database that fill starts from: the top has an ECO stage.
FINISH_INPUT_xpm_partition     := 5_3_route.odb
FINISH_INPUT_xpm_tracker       := 5_4_eco.odb
# Liberty read by every stage beyond the kit's: the SRAM's in the
# partition, the partition's own view of each corner at the top.
TRACKER_VIEWS                  := $(PARTITION_VIEW_DIR)
BACK_END_LIBS_xpm_partition    := $(SRAM_LIB)
BACK_END_LIBS_xpm_tracker      := $(foreach corner,slow typical fast,$(TRACKER_VIEWS)/xpm_partition_$(corner).lib)
VIEWS_ENV_xpm_tracker          := PARTITION_VIEWS=$(TRACKER_VIEWS)
# GDS: the partition's SRAM stays a black box; the top streams the
# partitions from the partition's GDS once it exists. KLayout finds a
# relative LEF path from the DEF's folder, and with the partition's LEF not
# found it made a dummy of it and put the mirrored partitions out of place,
# so the path is absolute.
TRACKER_PARTITION_GDS          := $(wildcard $(PARTITION)/6_final.gds)
GDS_LEFS_xpm_partition         := $(SRAM_LEF)
GDS_LEFS_xpm_tracker           := $(SRAM_LEF) $(abspath $(PARTITION_VIEW_DIR)/xpm_partition.lef)
GDS_FILES_xpm_partition        := $(CELL_GDS)
GDS_FILES_xpm_tracker          := $(CELL_GDS) $(TRACKER_PARTITION_GDS)
BLACK_BOXES_GDS_xpm_partition  := fakeregfile_64x64
BLACK_BOXES_GDS_xpm_tracker    := fakeregfile_64x64 $(if $(TRACKER_PARTITION_GDS),,xpm_partition)

back_end_settings = REPAIR_CORNERS="$(REPAIR_CORNERS_$(1))" CLOCK_TREE_TCL=$(CLOCK_TREE_TCL_$(1)) \
  CLOCK_WIRE_LAYER=$(CLOCK_WIRE_LAYER_$(1)) SIGNAL_LAYERS=$(SIGNAL_LAYERS_$(1)) \
  CLOCK_LAYERS=$(CLOCK_LAYERS_$(1)) GRT_ADJUST_LAYERS=$(GRT_ADJUST_LAYERS_$(1)) \
  GRT_RESISTANCE_AWARE=$(GRT_RESISTANCE_AWARE_$(1)) RESERVED_M7=$(RESERVED_M7_$(1)) \
  CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN_$(1)) CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN_$(1)) \
  GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN_$(1)) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN_$(1)) \
  GRT_SLEW_MARGIN=$(GRT_SLEW_MARGIN_$(1)) PORT_HOLD_MARGIN=$(PORT_HOLD_MARGIN_$(1)) \
  SETUP_SCAN_OFF=$(SETUP_SCAN_OFF_$(1)) \
  CLOCK_PORT_STUBS="$(CLOCK_PORT_STUBS_$(1))" FIX_CLOCK_CELLS=$(FIX_CLOCK_CELLS_$(1)) \
  FINISH_INPUT=$(FINISH_INPUT_$(1)) MAX_FANOUT=$(MAX_FANOUT_$(1))
back_end_env = $(call level_env,$(1)) $(VIEWS_ENV_$(1)) $(call back_end_settings,$(1))

# Scripts and inputs that every stage after placement reads
BACK_END_TCL   = flow/corners.tcl flow/report_stage.tcl flow/repair.tcl flow/flow_sdc.tcl \
                 constraints/$(1).func.sdc $(BACK_END_LIBS_$(1))

# Runs one stage of a level with its log, and appends its wall time in
# seconds to the level's stage times: run_level_stage LEVEL,COMMAND,STAGE,
# and run_stage COMMAND,STAGE in a pattern rule whose stem is the level.
define run_level_stage
	@echo "$(3) of $(1)"
	@start=$$(date +%s); \
	$(call back_end_env,$(1)) $(2) > $(BUILD)/$(1)/logs/$(3).log 2>&1; \
	echo "$(3) $$(( $$(date +%s) - start ))" >> $(BUILD)/$(1)/reports/stage_times.txt
endef
run_stage = $(call run_level_stage,$*,$(1),$(2))

# ============================================================================
# Clock tree
# ============================================================================
$(BUILD)/%/stamps/cts: $(BUILD)/%/4_place.odb FORCE
	@flow/stamp.sh $@ $< flow/cts.tcl $(CLOCK_TREE_TCL_$*) flow/clock_trunks.tcl flow/padding.tcl \
	  $(call BACK_END_TCL,$*) -- $(DONT_USE) $(call back_end_settings,$*)

$(BUILD)/%/5_1_cts.odb: $(BUILD)/%/stamps/cts
	$(call run_stage,$(OPENROAD) flow/cts.tcl,5_1_cts)

# ============================================================================
# Global route
# ============================================================================
$(BUILD)/%/stamps/grt: $(BUILD)/%/5_1_cts.odb FORCE
	@flow/stamp.sh $@ $< flow/global_route.tcl flow/padding.tcl $(GRT_POST_TCL_$*) $(call BACK_END_TCL,$*) \
	  -- $(DONT_USE) $(call back_end_settings,$*) GRT_ROUNDS=$(GRT_ROUNDS_$*)

$(BUILD)/%/5_2_grt.odb: $(BUILD)/%/stamps/grt
	$(call run_stage,GRT_ROUNDS=$(GRT_ROUNDS_$*) $(OPENROAD) flow/global_route.tcl,5_2_grt)

# The top's supply straps are cut back from the partitions' M5 pins in a
# session of its own on the global-routed database (flow/grid_pin_access.tcl).
$(TRACKER)/5_2_grt.odb: $(TRACKER)/stamps/grt
	$(call run_level_stage,xpm_tracker,GRT_ROUNDS=$(GRT_ROUNDS_xpm_tracker) $(OPENROAD) flow/global_route.tcl,5_2_grt)
	$(call run_level_stage,xpm_tracker,$(OPENROAD) $(GRT_POST_TCL_xpm_tracker),5_2_grt_pin_access)
	@grep '^grid_pin_access:' $(TRACKER)/logs/5_2_grt_pin_access.log

# ============================================================================
# Detailed route
# ============================================================================
$(BUILD)/%/stamps/route: $(BUILD)/%/5_2_grt.odb FORCE
	@flow/stamp.sh $@ $< flow/detail_route.tcl flow/corners.tcl $(BACK_END_LIBS_$*) \
	  -- $(SIGNAL_LAYERS_$*) $(CLOCK_LAYERS_$*) $(ROUTE_THREADS_$*)

$(BUILD)/%/5_3_route.odb: $(BUILD)/%/stamps/route
	$(call run_stage,THREADS=$(or $(ROUTE_THREADS_$*),$(THREADS)) $(OPENROAD) flow/detail_route.tcl,5_3_route)

# ============================================================================
# ECO on the routed database (top)
# ============================================================================
# ECO_ROUTE = 0 gives a stage of flavour swaps alone, which needs no route.
# With the route (ECO_ROUTE = 1), the repair's session writes the placed
# database and eco_route.sh routes the whole top again in a session of its
# own (why not incrementally: its header).
ECO_ROUTE ?= 1

$(TRACKER)/stamps/eco: $(TRACKER)/5_3_route.odb FORCE
	@flow/stamp.sh $@ $< flow/eco_tracker.tcl $(call BACK_END_TCL,xpm_tracker) constraints/xpm_tracker.shift.sdc \
	  -- $(ECO_ROUTE) $(call back_end_settings,xpm_tracker)

$(TRACKER)/5_4_eco_place.odb: $(TRACKER)/stamps/eco
	$(call run_level_stage,xpm_tracker,ECO_ROUTE=$(ECO_ROUTE) $(OPENROAD) flow/eco_tracker.tcl,5_4_eco)

$(TRACKER)/stamps/eco_route: $(TRACKER)/5_4_eco_place.odb FORCE
	@flow/stamp.sh $@ $< $(TRACKER)/5_4_eco_swaps.txt flow/eco_route.sh flow/eco_route_tracker.tcl \
	  flow/corners.tcl $(BACK_END_LIBS_xpm_tracker) -- $(SIGNAL_LAYERS_xpm_tracker) $(CLOCK_LAYERS_xpm_tracker) \
	  $(ROUTE_THREADS_xpm_tracker)

$(TRACKER)/5_4_eco.odb: $(TRACKER)/stamps/eco_route
	$(call run_level_stage,xpm_tracker,THREADS=$(ROUTE_THREADS_xpm_tracker) flow/eco_route.sh $(OPENROAD),5_4_eco_route)
	@test -s $@

# ============================================================================
# Fill, final database, DEF, netlist and parasitics
# ============================================================================
$(PARTITION)/stamps/finish: $(PARTITION)/$(FINISH_INPUT_xpm_partition)
$(TRACKER)/stamps/finish: $(TRACKER)/$(FINISH_INPUT_xpm_tracker)
$(BUILD)/%/stamps/finish: FORCE
	@flow/stamp.sh $@ $(BUILD)/$*/$(FINISH_INPUT_$*) flow/finish.tcl $(call BACK_END_TCL,$*) \
	  -- $(FINISH_INPUT_$*)

$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef: \
    $(BUILD)/%/stamps/finish
	$(call run_stage,$(OPENROAD) flow/finish.tcl,6_final)

# ============================================================================
# GDS
# ============================================================================
$(BUILD)/%/stamps/gds: $(BUILD)/%/6_final.def FORCE
	@flow/stamp.sh $@ $< flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(GDS_LEFS_$*) \
	  $(GDS_FILES_$*) -- $(BLACK_BOXES_GDS_$*)

$(BUILD)/%/6_final.gds: $(BUILD)/%/stamps/gds
	$(call run_stage,$(PYTHON_KLAYOUT) flow/gds.py --def $(BUILD)/$*/6_final.def --top $* \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(GDS_LEFS_$*) \
	  --gds $(GDS_FILES_$*) \
	  --black-box '^($(subst $() ,|,$(strip $(BLACK_BOXES_GDS_$*))))$$' --out $@,6_gds)
	@test -s $@

# ============================================================================
# Partition views for the top
# ============================================================================
$(PARTITION)/stamps/abstract: $(PARTITION)/6_final.odb $(PARTITION)/6_final.spef FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) flow/abstract.tcl flow/view_inputs.tcl flow/view_outputs.tcl flow/corners.tcl constraints/xpm_partition.func.sdc

$(FINAL_VIEWS)/xpm_partition.lef: $(PARTITION)/stamps/abstract
	$(call run_level_stage,xpm_partition,VIEW=lef $(OPENROAD) flow/abstract.tcl,7_abstract_lef)

$(FINAL_VIEWS)/xpm_partition_%.lib: $(PARTITION)/stamps/abstract
	$(call run_level_stage,xpm_partition,VIEW=$* $(OPENROAD) flow/abstract.tcl,7_abstract_$*)

# ============================================================================
# Picture
# ============================================================================
$(BUILD)/%/images/6_final.png: $(BUILD)/%/6_final.odb flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(BUILD)/$* $(OPENROAD) -gui flow/final_image.tcl \
	  > $(BUILD)/$*/logs/6_image.log 2>&1
	@test -s $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: cts-partition grt-partition route-partition final-partition gds-partition \
        abstract-partition image-partition back-end-partition \
        cts-top grt-top route-top eco-top final-top gds-top image-top back-end-top

cts-partition:      $(PARTITION)/5_1_cts.odb
grt-partition:      $(PARTITION)/5_2_grt.odb
route-partition:    $(PARTITION)/5_3_route.odb
final-partition:    $(PARTITION)/6_final.odb
gds-partition:      $(PARTITION)/6_final.gds
abstract-partition: $(FINAL_VIEWS)/xpm_partition.lef $(foreach corner,$(VIEW_CORNERS),$(FINAL_VIEWS)/xpm_partition_$(corner).lib)
image-partition:    $(PARTITION)/images/6_final.png
back-end-partition: gds-partition abstract-partition image-partition

cts-top:      $(TRACKER)/5_1_cts.odb
grt-top:      $(TRACKER)/5_2_grt.odb
route-top:    $(TRACKER)/5_3_route.odb
eco-top:      $(TRACKER)/5_4_eco.odb
final-top:    $(TRACKER)/6_final.odb
gds-top:      $(TRACKER)/6_final.gds
image-top:    $(TRACKER)/images/6_final.png
back-end-top: gds-top image-top
