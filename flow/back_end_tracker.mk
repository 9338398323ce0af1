# ============================================================================
# back_end_tracker.mk  Top clock trees, routing, fill and GDS
# ============================================================================
# The top is timed by the partition's views of every corner, from the set
# that TOP_VIEWS chooses (the routed partition's by default).
TRACKER_VIEWS      := $(PARTITION_VIEW_DIR)
TRACKER_VIEW_LIBS   = $(foreach corner,slow typical fast,$(TRACKER_VIEWS)/xpm_partition_$(corner).lib)
TRACKER_ENV         = $(call level_env,xpm_tracker) PARTITION_VIEWS=$(TRACKER_VIEWS)
TRACKER_BACK_END    = flow/corners_tracker.tcl flow/report_stage_tracker.tcl flow/flow_sdc.tcl \
                      constraints/xpm_tracker.func.sdc $(TRACKER_VIEW_LIBS)

TRACKER_PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
TRACKER_LYT        := $(PLATFORM_DIR)/KLayout/asap7.lyt
TRACKER_CELL_GDS   := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
# KLayout finds a relative LEF path from the DEF's folder, and with the
# partition's LEF not found it made a dummy of it and put the mirrored
# partitions out of place, so the path is absolute.
TRACKER_MACRO_LEFS := $(SRAM_LEF) $(abspath $(PARTITION_VIEW_DIR)/xpm_partition.lef)

# The partitions stream from the partition's own GDS once it exists, and
# stay black boxes until then.
TRACKER_PARTITION_GDS := $(wildcard $(PARTITION)/6_final.gds)
TRACKER_BLACK_BOXES   := fakeregfile_64x64 $(if $(TRACKER_PARTITION_GDS),,xpm_partition)
TRACKER_BLACK_BOX_NAMES := $(subst $() ,|,$(strip $(TRACKER_BLACK_BOXES)))

# Runs one stage with its log, and appends its wall time in seconds to the
# top's stage times.
define run_tracker_stage
	@echo "$(2) of xpm_tracker"
	@start=$$(date +%s); \
	$(TRACKER_ENV) $(1) > $(TRACKER)/logs/$(2).log 2>&1; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(TRACKER)/reports/stage_times.txt
endef

# ============================================================================
# Clock trees
# ============================================================================
$(TRACKER)/stamps/cts: $(TRACKER)/4_place.odb FORCE
	@flow/stamp.sh $@ $< flow/cts_tracker.tcl flow/clock_trunks.tcl flow/padding.tcl $(TRACKER_BACK_END) \
	  -- $(DONT_USE)

$(TRACKER)/5_1_cts.odb: $(TRACKER)/stamps/cts
	$(call run_tracker_stage,$(OPENROAD) flow/cts_tracker.tcl,5_1_cts)

# ============================================================================
# Global route
# ============================================================================
$(TRACKER)/stamps/grt: $(TRACKER)/5_1_cts.odb FORCE
	@flow/stamp.sh $@ $< flow/global_route_tracker.tcl flow/padding.tcl $(TRACKER_BACK_END) \
	  -- $(DONT_USE)

$(TRACKER)/5_2_grt.odb: $(TRACKER)/stamps/grt
	$(call run_tracker_stage,$(OPENROAD) flow/global_route_tracker.tcl,5_2_grt)

# ============================================================================
# Detailed route
# ============================================================================
$(TRACKER)/stamps/route: $(TRACKER)/5_2_grt.odb FORCE
	@flow/stamp.sh $@ $< flow/detail_route_tracker.tcl flow/corners_tracker.tcl $(TRACKER_VIEW_LIBS)

$(TRACKER)/5_3_route.odb: $(TRACKER)/stamps/route
	$(call run_tracker_stage,$(OPENROAD) flow/detail_route_tracker.tcl,5_3_route)

# ============================================================================
# Threshold-voltage ECO on the routed database
# ============================================================================
# ECO_ROUTE = 0 gives a stage of flavour swaps alone, which needs no route.
# With the route (ECO_ROUTE = 1), the repair's session writes the placed
# database and eco_route.sh routes it in sessions of their own, starting
# again when the router stops on a pin without an access point (DRT-1231).
ECO_ROUTE ?= 1

$(TRACKER)/stamps/eco: $(TRACKER)/5_3_route.odb FORCE
	@flow/stamp.sh $@ $< flow/eco_tracker.tcl $(TRACKER_BACK_END) -- $(ECO_ROUTE)

$(TRACKER)/5_4_eco_place.odb: $(TRACKER)/stamps/eco
	$(call run_tracker_stage,ECO_ROUTE=$(ECO_ROUTE) $(OPENROAD) flow/eco_tracker.tcl,5_4_eco)

$(TRACKER)/stamps/eco_route: $(TRACKER)/5_4_eco_place.odb FORCE
	@flow/stamp.sh $@ $< $(TRACKER)/5_4_eco_swaps.txt flow/eco_route.sh flow/eco_route_tracker.tcl \
	  flow/corners_tracker.tcl $(TRACKER_VIEW_LIBS)

$(TRACKER)/5_4_eco.odb: $(TRACKER)/stamps/eco_route
	$(call run_tracker_stage,flow/eco_route.sh $(OPENROAD),5_4_eco_route)
	@test -s $@

# ============================================================================
# Fill, final database, DEF, netlist and parasitics
# ============================================================================
$(TRACKER)/stamps/finish: $(TRACKER)/5_4_eco.odb FORCE
	@flow/stamp.sh $@ $< flow/finish_tracker.tcl $(TRACKER_BACK_END)

$(TRACKER)/6_final.odb $(TRACKER)/6_final.def $(TRACKER)/6_final.v $(TRACKER)/6_final.spef &: \
    $(TRACKER)/stamps/finish
	$(call run_tracker_stage,$(OPENROAD) flow/finish_tracker.tcl,6_final)

# ============================================================================
# GDS
# ============================================================================
$(TRACKER)/stamps/gds: $(TRACKER)/6_final.def FORCE
	@flow/stamp.sh $@ $< flow/gds.py $(TRACKER_LYT) $(TECH_LEF) $(CELL_LEFS) $(TRACKER_MACRO_LEFS) \
	  $(TRACKER_CELL_GDS) $(TRACKER_PARTITION_GDS) -- $(TRACKER_BLACK_BOXES)

$(TRACKER)/6_final.gds: $(TRACKER)/stamps/gds
	$(call run_tracker_stage,$(TRACKER_PYTHON) flow/gds.py --def $(TRACKER)/6_final.def --top xpm_tracker \
	  --tech $(TRACKER_LYT) --lef $(TECH_LEF) $(CELL_LEFS) $(TRACKER_MACRO_LEFS) \
	  --gds $(TRACKER_CELL_GDS) $(TRACKER_PARTITION_GDS) \
	  --black-box '^($(TRACKER_BLACK_BOX_NAMES))$$' --out $@,6_gds)
	@test -s $@

# ============================================================================
# Picture
# ============================================================================
$(TRACKER)/images/6_final.png: $(TRACKER)/6_final.odb flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(TRACKER) $(OPENROAD) -gui flow/final_image.tcl \
	  > $(TRACKER)/logs/6_image.log 2>&1
	@test -s $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: cts-top grt-top route-top eco-top final-top gds-top image-top back-end-top

cts-top:      $(TRACKER)/5_1_cts.odb
grt-top:      $(TRACKER)/5_2_grt.odb
route-top:    $(TRACKER)/5_3_route.odb
eco-top:      $(TRACKER)/5_4_eco.odb
final-top:    $(TRACKER)/6_final.odb
gds-top:      $(TRACKER)/6_final.gds
image-top:    $(TRACKER)/images/6_final.png
back-end-top: gds-top image-top
