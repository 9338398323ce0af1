# ============================================================================
# back_end.mk  Partition clock tree, routing, GDS and views
# ============================================================================
PYTHON_KLAYOUT ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FINAL_VIEWS    := $(PARTITION)/views/final
VIEW_CORNERS   := slow typical fast

BACK_END_TCL   := flow/corners.tcl flow/report_stage.tcl flow/flow_sdc.tcl \
                  constraints/xpm_partition.func.sdc
PARTITION_ENV   = $(call level_env,xpm_partition)

# The kit's layouts of the cells in use. The SRAM has none and is streamed
# as a black box.
CELL_GDS       := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
BLACK_BOX      := fakeregfile_64x64

# Runs one stage with its log, and appends its wall time in seconds to the
# stage times of the partition.
define run_stage
	@echo "$(2) of xpm_partition"
	@start=$$(date +%s); \
	$(PARTITION_ENV) $(1) > $(PARTITION)/logs/$(2).log 2>&1; \
	echo "$(2) $$(( $$(date +%s) - start ))" >> $(PARTITION)/reports/stage_times.txt
endef

# ============================================================================
# Clock tree
# ============================================================================
$(PARTITION)/stamps/cts: $(PARTITION)/4_place.odb FORCE
	@flow/stamp.sh $@ $< flow/cts.tcl flow/clock_trunks.tcl flow/padding.tcl $(BACK_END_TCL) \
	  -- $(DONT_USE)

$(PARTITION)/5_1_cts.odb: $(PARTITION)/stamps/cts
	$(call run_stage,$(OPENROAD) flow/cts.tcl,5_1_cts)

# ============================================================================
# Global route
# ============================================================================
$(PARTITION)/stamps/grt: $(PARTITION)/5_1_cts.odb FORCE
	@flow/stamp.sh $@ $< flow/global_route.tcl flow/padding.tcl $(BACK_END_TCL) \
	  -- $(DONT_USE)

$(PARTITION)/5_2_grt.odb: $(PARTITION)/stamps/grt
	$(call run_stage,$(OPENROAD) flow/global_route.tcl,5_2_grt)

# ============================================================================
# Detailed route
# ============================================================================
$(PARTITION)/stamps/route: $(PARTITION)/5_2_grt.odb FORCE
	@flow/stamp.sh $@ $< flow/detail_route.tcl flow/corners.tcl

$(PARTITION)/5_3_route.odb: $(PARTITION)/stamps/route
	$(call run_stage,$(OPENROAD) flow/detail_route.tcl,5_3_route)

# ============================================================================
# Fill, final database, DEF, netlist and parasitics
# ============================================================================
$(PARTITION)/stamps/finish: $(PARTITION)/5_3_route.odb FORCE
	@flow/stamp.sh $@ $< flow/finish.tcl $(BACK_END_TCL)

$(PARTITION)/6_final.odb $(PARTITION)/6_final.def $(PARTITION)/6_final.v $(PARTITION)/6_final.spef &: \
    $(PARTITION)/stamps/finish
	$(call run_stage,$(OPENROAD) flow/finish.tcl,6_final)

# ============================================================================
# GDS
# ============================================================================
$(PARTITION)/stamps/gds: $(PARTITION)/6_final.def FORCE
	@flow/stamp.sh $@ $< flow/gds.py $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(CELL_GDS) \
	  -- $(BLACK_BOX)

$(PARTITION)/6_final.gds: $(PARTITION)/stamps/gds
	$(call run_stage,$(PYTHON_KLAYOUT) flow/gds.py --def $(PARTITION)/6_final.def --top xpm_partition \
	  --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) \
	  --black-box '^$(BLACK_BOX)$$' --out $@,6_gds)
	@test -s $@

# ============================================================================
# Views for the top
# ============================================================================
$(PARTITION)/stamps/abstract: $(PARTITION)/6_final.odb $(PARTITION)/6_final.spef FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^) flow/abstract.tcl flow/corners.tcl constraints/xpm_partition.func.sdc

$(FINAL_VIEWS)/xpm_partition.lef: $(PARTITION)/stamps/abstract
	$(call run_stage,VIEW=lef $(OPENROAD) flow/abstract.tcl,7_abstract_lef)

$(FINAL_VIEWS)/xpm_partition_%.lib: $(PARTITION)/stamps/abstract
	$(call run_stage,VIEW=$* $(OPENROAD) flow/abstract.tcl,7_abstract_$*)

# ============================================================================
# Picture
# ============================================================================
$(PARTITION)/images/6_final.png: $(PARTITION)/6_final.odb flow/final_image.tcl
	QT_QPA_PLATFORM=offscreen LEVEL_DIR=$(PARTITION) $(OPENROAD) -gui flow/final_image.tcl \
	  > $(PARTITION)/logs/6_image.log 2>&1
	@test -s $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: cts-partition grt-partition route-partition final-partition gds-partition \
        abstract-partition image-partition back-end-partition

cts-partition:      $(PARTITION)/5_1_cts.odb
grt-partition:      $(PARTITION)/5_2_grt.odb
route-partition:    $(PARTITION)/5_3_route.odb
final-partition:    $(PARTITION)/6_final.odb
gds-partition:      $(PARTITION)/6_final.gds
abstract-partition: $(FINAL_VIEWS)/xpm_partition.lef $(foreach corner,$(VIEW_CORNERS),$(FINAL_VIEWS)/xpm_partition_$(corner).lib)
image-partition:    $(PARTITION)/images/6_final.png
back-end-partition: gds-partition abstract-partition image-partition
