# eab_top flow

TOP := build/eab_top
TOP_CONFIG := flow/eab_top/config.mk
TOP_RTL := $(sort $(wildcard rtl/top/*.v))
TOP_COMMON := $(sort $(wildcard rtl/common/*.v))
TOP_SETTINGS := flow/common/open.tcl flow/eab_top/settings.tcl constraints/eab_top_func.sdc
TOP_ORFS_RESULTS := $(TOP)/orfs/results/asap7/eab_top/base

# Partition abstract
# The partition flow writes the LEF and one Liberty view for each corner
# (make link-abstract). The top reads the views that are there and never
# rebuilds them itself, so its stamp hashes the files without a rule.
TOP_LINK_LEF ?= build/eab_link/views/eab_link.lef
TOP_LINK_SLOW_LIB ?= build/eab_link/views/eab_link_slow.lib
TOP_LINK_VIEWS := $(TOP)/hash/link_views.sha

$(TOP_LINK_VIEWS): FORCE
	@mkdir -p $(@D)
	@test -f $(TOP_LINK_LEF) || { echo "[eab_top] no partition abstract $(TOP_LINK_LEF): run make link-abstract"; exit 1; }
	@sha1sum $(TOP_LINK_LEF) $(wildcard $(TOP_LINK_SLOW_LIB)) > $@.tmp; if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

# Macro views for the stages
export TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TOP_LINK_LEF)
TOP_MACRO_SLOW_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
    $(wildcard $(TOP_LINK_SLOW_LIB))
$(TOP)/%.odb $(TOP)/reports/%.txt ci-top: private SLOW_LIBS += $(TOP_MACRO_SLOW_LIBS)

$(eval $(call content_stamps,eab_top))

# Thread count
# The top's stages run on eight threads. A stage repeats exactly only at
# the same count, so it is fixed here rather than taken from NUM_CORES.
TOP_THREADS := 8
$(TOP)/%: override NUM_CORES := $(TOP_THREADS)

.PHONY: top-synth top-floorplan top-place top-report top-early ci-top top-test-checks top-image

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_6_pdn.odb
top-place: $(TOP)/3_4_detail_place.odb
top-report: $(TOP)/reports/placed_summary.txt

# Synthesis
# The partition stays a black box, mapped like the partition itself.
# ORFS judges by dates, so its work folder is cleared whenever an input's
# content changes.
$(TOP)/1_synth.v: $(TOP_LINK_VIEWS) $(call hashes,eab_top,$(TOP_RTL) $(TOP_COMMON) $(LINK_RTL) $(TOP_CONFIG) constraints/eab_top_func.sdc)
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "[eab_top] 1_synth: yosys through ORFS"
	rm -rf $(TOP)/orfs
	@start=$$(date +%s); \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP)/orfs \
	    TOP_RTL="$(abspath $(TOP_RTL))" LINK_RTL="$(abspath $(LINK_RTL))" LINK_LEF=$(abspath $(TOP_LINK_LEF)) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth > $(TOP)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(TOP)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start ))" > $(TOP)/logs/1_synth.seconds
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	@tail -4 $(TOP)/orfs/reports/asap7/eab_top/base/synth_stat.txt

# Floorplan
$(TOP)/2_1_floorplan.odb: $(TOP_LINK_VIEWS) $(call hashes,eab_top,$(TOP)/1_synth.v flow/eab_top/floorplan.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,2_1_floorplan,flow/eab_top/floorplan.tcl,$(TOP)/1_synth.v)

$(TOP)/2_2_macros.odb: $(call hashes,eab_top,$(TOP)/2_1_floorplan.odb flow/eab_top/macros.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,2_2_macros,flow/eab_top/macros.tcl,$(TOP)/2_1_floorplan.odb)

$(TOP)/2_3_scan_swap.odb: $(call hashes,eab_top,$(TOP)/2_2_macros.odb flow/common/scan_swap.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,2_3_scan_swap,flow/common/scan_swap.tcl,$(TOP)/2_2_macros.odb)

$(TOP)/2_4_tapcell.odb: $(call hashes,eab_top,$(TOP)/2_3_scan_swap.odb flow/eab_top/tapcell.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,2_4_tapcell,flow/eab_top/tapcell.tcl,$(TOP)/2_3_scan_swap.odb)

$(TOP)/2_5_pins.odb: $(call hashes,eab_top,$(TOP)/2_4_tapcell.odb flow/eab_top/pins.tcl flow/common/ports.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,2_5_pins,flow/eab_top/pins.tcl,$(TOP)/2_4_tapcell.odb)

$(TOP)/2_6_pdn.odb: $(call hashes,eab_top,$(TOP)/2_5_pins.odb flow/eab_top/pdn.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,2_6_pdn,flow/eab_top/pdn.tcl,$(TOP)/2_5_pins.odb)

# Placement
$(TOP)/2_7_clock_root.odb: $(call hashes,eab_top,$(TOP)/2_6_pdn.odb flow/eab_top/clock_root.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,2_7_clock_root,flow/eab_top/clock_root.tcl,$(TOP)/2_6_pdn.odb)

# Spare cells, fixed after the clock cluster and before the placer runs
$(TOP)/2_8_spares.odb: $(call hashes,eab_top,$(TOP)/2_7_clock_root.odb flow/common/spares.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,2_8_spares,flow/common/spares.tcl,$(TOP)/2_7_clock_root.odb)
	@grep "^spares: [0-9]" $(TOP)/logs/2_8_spares.log

$(TOP)/3_1_global_place.odb: $(call hashes,eab_top,$(TOP)/2_8_spares.odb flow/common/global_place.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,3_1_global_place,flow/common/global_place.tcl,$(TOP)/2_8_spares.odb)

$(TOP)/3_2_scan_stitch.odb: $(call hashes,eab_top,$(TOP)/3_1_global_place.odb flow/common/scan_stitch.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,3_2_scan_stitch,flow/common/scan_stitch.tcl,$(TOP)/3_1_global_place.odb)

$(TOP)/3_3_repair_design.odb: $(call hashes,eab_top,$(TOP)/3_2_scan_stitch.odb flow/common/repair_design.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,3_3_repair_design,flow/common/repair_design.tcl,$(TOP)/3_2_scan_stitch.odb)

$(TOP)/3_4_detail_place.odb: $(call hashes,eab_top,$(TOP)/3_3_repair_design.odb flow/common/detail_place.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,3_4_detail_place,flow/common/detail_place.tcl,$(TOP)/3_3_repair_design.odb)

$(TOP)/reports/placed_summary.txt: $(call hashes,eab_top,$(TOP)/3_4_detail_place.odb flow/common/report_placed.tcl $(TOP_SETTINGS))
	$(call run_stage,eab_top,3_5_report,flow/common/report_placed.tcl,$(TOP)/3_4_detail_place.odb)
	@grep -A12 "Final congestion report" $(TOP)/logs/3_5_report.log | tail -3

# Checks
# The placed database holds the stitched chains, so the shift SDC finds all
# that it names.
TOP_PLACED := $(TOP)/3_4_detail_place.odb

ci-top: $(TOP_PLACED)
	$(call check_flow,eab_top,$(TOP_PLACED),constraints/eab_top_func.sdc)
	$(call check_flow,eab_top,$(TOP_PLACED),constraints/eab_top_shift.sdc)
	$(call check_floorplan,eab_top,$(TOP_PLACED))

# Check the checks
top-test-checks: $(TOP_PLACED)
	LEVEL=eab_top PLACED_DB=$(TOP_PLACED) PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS) $(TOP_MACRO_SLOW_LIBS)" \
	    bash scripts/test_checks.sh

top-early: $(TOP_PLACED)
	signoff run signoff/eab_top.toml --early $(TOP_PLACED) --out $(TOP)/early

# Placement picture for the run records
top-image: $(TOP_PLACED)
	INPUT_DB=$(TOP_PLACED) BOX_LIST=$(TOP)/reports/placed_boxes.txt \
	    $(OPENROAD) -exit -no_init flow/common/save_image.tcl > $(TOP)/logs/image.log 2>&1
	$(PYTHON_EXE) flow/common/draw_boxes.py $(TOP)/reports/placed_boxes.txt runs/eab_top_place.png
include flow/eab_top/backend.mk
