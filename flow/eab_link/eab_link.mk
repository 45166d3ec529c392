# eab_link flow

LINK := build/eab_link
LINK_CONFIG := flow/eab_link/config.mk
LINK_RTL := $(sort $(wildcard rtl/link/*.v))
LINK_COMMON := $(filter-out %_sram_128x64.v %_sram_256x32.v,$(sort $(wildcard rtl/common/*.v)))
LINK_SETTINGS := flow/common/open.tcl flow/eab_link/settings.tcl constraints/eab_link_func.sdc
LINK_ORFS_RESULTS := $(LINK)/orfs/results/asap7/eab_link/base

$(eval $(call content_stamps,eab_link))

# Thread count
# A stage repeats exactly only at the same thread count, so the
# partition's stages are fixed at four rather than taken from NUM_CORES.
LINK_THREADS := 4
$(LINK)/%: override NUM_CORES := $(LINK_THREADS)

# Parameters
# The RTL default of ELASTIC_DEPTH is used unless make is given one. The
# file changes only with its content, so a new value reruns synthesis.
LINK_PARAMETERS := $(if $(ELASTIC_DEPTH),ELASTIC_DEPTH $(ELASTIC_DEPTH))

$(LINK)/parameters.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(LINK_PARAMETERS)" > $@.tmp; if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

.PHONY: link-synth link-floorplan link-place link-report link-depths ci-link link-early link-test-checks link-image

link-synth: $(LINK)/1_synth.v
link-floorplan: $(LINK)/2_5_pdn.odb
link-place: $(LINK)/3_4_detail_place.odb
link-report: $(LINK)/reports/placed_summary.txt

# Synthesis
# ORFS judges by dates, so its work folder is cleared whenever an input's
# content changes.
$(LINK)/1_synth.v: $(LINK)/parameters.txt $(call hashes,eab_link,$(LINK_RTL) $(LINK_COMMON) $(LINK_CONFIG))
	@mkdir -p $(LINK)/logs $(LINK)/reports
	@echo "[eab_link] 1_synth: yosys through ORFS"
	rm -rf $(LINK)/orfs
	@start=$$(date +%s); \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(LINK_CONFIG) WORK_HOME=$(CURDIR)/$(LINK)/orfs \
	    LINK_SOURCES="$(abspath $(LINK_RTL) $(LINK_COMMON))" VERILOG_TOP_PARAMS="$(LINK_PARAMETERS)" \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth > $(LINK)/logs/1_synth.log 2>&1 \
	    || { tail -30 $(LINK)/logs/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start ))" > $(LINK)/logs/1_synth.seconds
	cp $(LINK_ORFS_RESULTS)/1_2_yosys.v $@
	@grep -m1 " cells$$" $(LINK)/orfs/reports/asap7/eab_link/base/synth_stat.txt
	@grep "Chip area" $(LINK)/orfs/reports/asap7/eab_link/base/synth_stat.txt

# Floorplan
$(LINK)/2_1_floorplan.odb: $(call hashes,eab_link,$(LINK)/1_synth.v flow/eab_link/floorplan.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,2_1_floorplan,flow/eab_link/floorplan.tcl,$(LINK)/1_synth.v)

$(LINK)/2_2_scan_swap.odb: $(call hashes,eab_link,$(LINK)/2_1_floorplan.odb flow/common/scan_swap.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,2_2_scan_swap,flow/common/scan_swap.tcl,$(LINK)/2_1_floorplan.odb)

$(LINK)/2_3_tapcell.odb: $(call hashes,eab_link,$(LINK)/2_2_scan_swap.odb flow/common/tapcell.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,2_3_tapcell,flow/common/tapcell.tcl,$(LINK)/2_2_scan_swap.odb)

$(LINK)/2_4_pins.odb: $(call hashes,eab_link,$(LINK)/2_3_tapcell.odb flow/eab_link/pins.tcl flow/common/ports.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,2_4_pins,flow/eab_link/pins.tcl,$(LINK)/2_3_tapcell.odb)

$(LINK)/2_5_pdn.odb: $(call hashes,eab_link,$(LINK)/2_4_pins.odb flow/eab_link/pdn.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,2_5_pdn,flow/eab_link/pdn.tcl,$(LINK)/2_4_pins.odb)

# Spare cells, fixed before the placer runs
$(LINK)/2_6_spares.odb: $(call hashes,eab_link,$(LINK)/2_5_pdn.odb flow/common/spares.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,2_6_spares,flow/common/spares.tcl,$(LINK)/2_5_pdn.odb)
	@grep "^spares: [0-9]" $(LINK)/logs/2_6_spares.log

# Placement
$(LINK)/3_1_global_place.odb: $(call hashes,eab_link,$(LINK)/2_6_spares.odb flow/common/global_place.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,3_1_global_place,flow/common/global_place.tcl,$(LINK)/2_6_spares.odb)

$(LINK)/3_2_scan_stitch.odb: $(call hashes,eab_link,$(LINK)/3_1_global_place.odb flow/common/scan_stitch.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,3_2_scan_stitch,flow/common/scan_stitch.tcl,$(LINK)/3_1_global_place.odb)

$(LINK)/3_3_repair_design.odb: $(call hashes,eab_link,$(LINK)/3_2_scan_stitch.odb flow/common/repair_design.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,3_3_repair_design,flow/common/repair_design.tcl,$(LINK)/3_2_scan_stitch.odb)

$(LINK)/3_4_detail_place.odb: $(call hashes,eab_link,$(LINK)/3_3_repair_design.odb flow/common/detail_place.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,3_4_detail_place,flow/common/detail_place.tcl,$(LINK)/3_3_repair_design.odb)

$(LINK)/reports/placed_summary.txt: $(call hashes,eab_link,$(LINK)/3_4_detail_place.odb flow/common/report_placed.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,3_5_report,flow/common/report_placed.tcl,$(LINK)/3_4_detail_place.odb)
	@grep -A12 "Final congestion report" $(LINK)/logs/3_5_report.log | tail -3

# Clock tree and timing repair
# The trees are built on the placed database, and the next stage opens it
# with propagated clocks and the SDC read again, so the port budgets count
# from the mean register arrival of the built tree.
$(LINK)/4_1_clock_tree.odb: $(call hashes,eab_link,$(LINK)/3_4_detail_place.odb flow/common/clock_tree.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,4_1_clock_tree,flow/common/clock_tree.tcl,$(LINK)/3_4_detail_place.odb)

$(LINK)/4_2_repair_timing.odb: $(call hashes,eab_link,$(LINK)/4_1_clock_tree.odb flow/common/repair_timing.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,4_2_repair_timing,flow/common/repair_timing.tcl,$(LINK)/4_1_clock_tree.odb)
	@grep "^repair_timing" $(LINK)/logs/4_2_repair_timing.log

$(LINK)/4_3_shift_hold.odb: $(call hashes,eab_link,$(LINK)/4_2_repair_timing.odb flow/common/shift_hold.tcl constraints/eab_link_shift.sdc $(LINK_SETTINGS))
	$(call run_stage,eab_link,4_3_shift_hold,flow/common/shift_hold.tcl,$(LINK)/4_2_repair_timing.odb)
	@grep "^shift_hold" $(LINK)/logs/4_3_shift_hold.log

# Routing
$(LINK)/5_1_global_route.odb: $(call hashes,eab_link,$(LINK)/4_3_shift_hold.odb flow/common/global_route.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,5_1_global_route,flow/common/global_route.tcl,$(LINK)/4_3_shift_hold.odb)
	@grep "^global_route" $(LINK)/logs/5_1_global_route.log

$(LINK)/5_2_antenna.odb: $(call hashes,eab_link,$(LINK)/5_1_global_route.odb flow/common/antenna.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,5_2_antenna,flow/common/antenna.tcl,$(LINK)/5_1_global_route.odb)

$(LINK)/5_3_detail_route.odb: $(call hashes,eab_link,$(LINK)/5_2_antenna.odb flow/common/detail_route.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,5_3_detail_route,flow/common/detail_route.tcl,$(LINK)/5_2_antenna.odb)
	@grep "^detail_route" $(LINK)/logs/5_3_detail_route.log

$(LINK)/5_4_fill.odb: $(call hashes,eab_link,$(LINK)/5_3_detail_route.odb flow/common/fill.tcl flow/common/fillers.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,5_4_fill,flow/common/fill.tcl,$(LINK)/5_3_detail_route.odb)

# Final database, parasitics and GDS
$(LINK)/6_final.odb: $(call hashes,eab_link,$(LINK)/5_4_fill.odb flow/common/final.tcl $(LINK_SETTINGS))
	$(call run_stage,eab_link,6_final,flow/common/final.tcl,$(LINK)/5_4_fill.odb)

$(LINK)/6_final.spef $(LINK)/6_final.def $(LINK)/6_final.v: $(LINK)/6_final.odb

$(LINK)/6_final.gds: $(call hashes,eab_link,$(LINK)/6_final.def)
	$(call stream_gds,eab_link,$(LINK)/6_final.def,$@)

$(LINK)/reports/final_summary_%.txt: export REPORT_MODE = $*
$(LINK)/reports/final_summary_%.txt: export SPEF = $(LINK)/6_final.spef
$(LINK)/reports/final_summary_%.txt: $(call hashes,eab_link,$(LINK)/6_final.odb $(LINK)/6_final.spef flow/common/report_final.tcl constraints/eab_link_shift.sdc $(LINK_SETTINGS))
	$(call run_stage,eab_link,6_report_$*,flow/common/report_final.tcl,$(LINK)/6_final.odb)
	@grep "^final" $(LINK)/logs/6_report_$*.log

# Back end targets
.PHONY: link-cts link-route link-final link-signoff link-final-image

link-cts: $(LINK)/4_3_shift_hold.odb
link-route: $(LINK)/5_4_fill.odb
link-final: $(LINK)/6_final.gds $(LINK)/reports/final_summary_func.txt $(LINK)/reports/final_summary_shift.txt

# Full sign-off
# It reads the synthesized netlist, 6_final.odb and 6_final.gds named in
# signoff/eab_link.toml and takes about a quarter of an hour.
link-signoff: link-final
	signoff run signoff/eab_link.toml --out $(LINK)/signoff

# Routed picture for the run records
link-final-image: $(LINK)/6_final.gds
	$(PYTHON_EXE) flow/common/draw_layout.py $(LINK)/6_final.gds runs/eab_link_final.png

# Spare map of the final database for the ECO document
.PHONY: link-spare-image
link-spare-image: $(LINK)/6_final.odb
	SPARE_MAP=1 INPUT_DB=$(LINK)/6_final.odb BOX_LIST=$(LINK)/reports/spare_boxes.txt \
	    $(OPENROAD) -exit -no_init flow/common/save_image.tcl > $(LINK)/logs/spare_image.log 2>&1
	$(PYTHON_EXE) flow/common/draw_boxes.py $(LINK)/reports/spare_boxes.txt runs/eab_link_spares.png

# Elastic depth trials
# Each even depth that the architecture allows is synthesized on its own,
# and the cell counts are printed for the choice of ELASTIC_DEPTH.
LINK_DEPTHS := 8 10 12 14

link-depths: $(foreach depth,$(LINK_DEPTHS),$(LINK)/depths/$(depth)/cells.txt)
	@echo "ELASTIC_DEPTH  cells  area_um2"
	@for depth in $(LINK_DEPTHS); do cat $(LINK)/depths/$$depth/cells.txt; done

$(LINK)/depths/%/cells.txt: $(call hashes,eab_link,$(LINK_RTL) $(LINK_COMMON) $(LINK_CONFIG))
	@echo "[eab_link] synthesis at ELASTIC_DEPTH $*"
	rm -rf $(LINK)/depths/$*
	@mkdir -p $(LINK)/depths/$*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/$(LINK_CONFIG) WORK_HOME=$(CURDIR)/$(LINK)/depths/$*/orfs \
	    VERILOG_TOP_PARAMS="ELASTIC_DEPTH $*" LINK_SOURCES="$(abspath $(LINK_RTL) $(LINK_COMMON))" NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth > $(LINK)/depths/$*/synth.log 2>&1 \
	    || { tail -30 $(LINK)/depths/$*/synth.log; exit 1; }
	awk -v depth=$* '/ cells$$/ && !cells { cells = $$1 } /Chip area/ { area = $$NF } \
	    END { printf "%-14s %-6s %s\n", depth, cells, area }' \
	    $(LINK)/depths/$*/orfs/reports/asap7/eab_link/base/synth_stat.txt > $@

# Checks for CI
# The flow is run through legal placement, then held to its constraints,
# its supplies and the floorplan and scan plan.
LINK_PLACED := $(LINK)/3_4_detail_place.odb

ci-link: $(LINK_PLACED)
	$(call check_flow,eab_link,$(LINK_PLACED),constraints/eab_link_func.sdc)
	$(call check_flow,eab_link,$(LINK_PLACED),constraints/eab_link_shift.sdc)
	$(call check_floorplan,eab_link,$(LINK_PLACED))

link-early: $(LINK_PLACED)
	signoff run signoff/eab_link.toml --early $(LINK_PLACED) --out $(LINK)/early

# Check the checks
# Each bad input under tests/cases must make its check fail.
link-test-checks: $(LINK_PLACED)
	LEVEL=eab_link PLACED_DB=$(LINK_PLACED) PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS="$(SLOW_LIBS)" \
	    bash scripts/test_checks.sh

# Placement picture for the run records
link-image: $(LINK_PLACED)
	INPUT_DB=$(LINK_PLACED) BOX_LIST=$(LINK)/reports/placed_boxes.txt \
	    $(OPENROAD) -exit -no_init flow/common/save_image.tcl > $(LINK)/logs/image.log 2>&1
	$(PYTHON_EXE) flow/common/draw_boxes.py $(LINK)/reports/placed_boxes.txt runs/eab_link_place.png

# Partition abstract
# The LEF and one Liberty view a corner, each corner in a session of its
# own. The views come from the final database unless make is given another
# stage (make link-abstract ABSTRACT_SOURCE=3_4_detail_place), which the
# top level can use before the partition is routed. The source is kept in a
# file that changes only with its content, so a new source rewrites them.
LINK_VIEWS := $(LINK)/views
LINK_ABSTRACT_SOURCE := $(or $(ABSTRACT_SOURCE),6_final)
LINK_ABSTRACT_DB := $(LINK)/$(LINK_ABSTRACT_SOURCE).odb
LINK_ABSTRACT_SPEF := $(if $(filter 6_final,$(LINK_ABSTRACT_SOURCE)),$(LINK)/6_final.spef)
LINK_ABSTRACT_CLOCKS := $(if $(filter 1_% 2_% 3_%,$(LINK_ABSTRACT_SOURCE)),ideal,propagated)
LINK_VIEW_LIBS := $(LINK_VIEWS)/eab_link_slow.lib $(LINK_VIEWS)/eab_link_fast.lib $(LINK_VIEWS)/eab_link_typical.lib
LINK_CORNER_LIBS_slow = $(SLOW_LIBS)
LINK_CORNER_LIBS_fast = $(FAST_LIBS)
LINK_CORNER_LIBS_typical = $(TYPICAL_LIBS)

.PHONY: link-abstract

link-abstract: $(LINK_VIEWS)/eab_link.lef $(LINK_VIEW_LIBS)

$(LINK_VIEWS)/source.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(LINK_ABSTRACT_SOURCE)" > $@.tmp; if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

$(LINK_VIEWS)/eab_link.lef: $(LINK_VIEWS)/source.txt $(call hashes,eab_link,$(LINK_ABSTRACT_DB) flow/common/write_abstract.tcl $(LINK_SETTINGS))
	$(call run_view,eab_link,abstract_lef,flow/common/write_abstract.tcl,$(LINK_ABSTRACT_DB),,$@,)

$(LINK_VIEWS)/eab_link_%.lib: $(LINK_VIEWS)/source.txt $(call hashes,eab_link,$(LINK_ABSTRACT_DB) $(LINK_ABSTRACT_SPEF) flow/common/write_views.tcl $(LINK_SETTINGS))
	$(call run_view,eab_link,view_$*,flow/common/write_views.tcl,$(LINK_ABSTRACT_DB),$(LINK_CORNER_LIBS_$*),$@,$(LINK_ABSTRACT_SPEF),$(LINK_ABSTRACT_CLOCKS))
