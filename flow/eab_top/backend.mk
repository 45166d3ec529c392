# eab_top back end

TOP_BE := build/eab_top_be
TOP_BE_WORK := $(TOP_BE)/work
TOP_BE_SETTINGS := flow/common/open.tcl flow/eab_top/settings.tcl flow/eab_top/backend_settings.tcl flow/eab_top/clock_procs.tcl \
    constraints/eab_top_func.sdc

# Corner views of the macros
TOP_BE_SLOW_LIBS := $(SLOW_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(abspath build/eab_link/views/eab_link_slow.lib)
TOP_BE_FAST_LIBS := $(FAST_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(abspath build/eab_link/views/eab_link_fast.lib)

$(eval $(call content_stamps,eab_top_be))
$(TOP_BE)/%: override NUM_CORES := $(TOP_THREADS)

# Work folder
# The common stages read flow/LEVEL/settings.tcl and write to build/LEVEL.
# The back end keeps its databases apart from the placement's, so openroad
# runs in a folder where build/eab_top is this folder and the top's
# settings are followed by the back-end settings.
$(TOP_BE_WORK)/flow/eab_top/settings.tcl: flow/eab_top/settings.tcl flow/eab_top/backend_settings.tcl
	@mkdir -p $(@D) $(TOP_BE_WORK)/build $(TOP_BE)/logs $(TOP_BE)/reports
	ln -sfn $(CURDIR)/flow/common $(TOP_BE_WORK)/flow/common
	ln -sfn $(CURDIR)/constraints $(TOP_BE_WORK)/constraints
	ln -sfn $(CURDIR)/$(TOP_BE) $(TOP_BE_WORK)/build/eab_top
	printf 'source %s\nsource %s\n' $(CURDIR)/flow/eab_top/settings.tcl \
	    $(CURDIR)/flow/eab_top/backend_settings.tcl > $@

# Stage runner
# $(call run_backend,STAGE,SCRIPT,INPUT): openroad on SCRIPT in the work
# folder, writing $(TOP_BE)/STAGE.odb and its log and run time.
define run_backend
	@echo "[eab_top_be] $(1): $(2)"
	@start=$$(date +%s); \
	cd $(TOP_BE_WORK) && LEVEL=eab_top INPUT_DB=$(CURDIR)/$(3) OUTPUT_DB=$(CURDIR)/$(TOP_BE)/$(1).odb \
	SLOW_LIBS="$(TOP_BE_SLOW_LIBS)" FAST_LIBS="$(TOP_BE_FAST_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(CURDIR)/$(2) \
	    > $(CURDIR)/$(TOP_BE)/logs/$(1).log 2>&1 || { tail -30 $(CURDIR)/$(TOP_BE)/logs/$(1).log; exit 1; }; \
	cd $(CURDIR); \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(TOP_BE)/logs/$(1).seconds; \
	echo "[eab_top_be] $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: top-cts top-route top-final

top-cts: $(TOP_BE)/4_9_retime.odb
top-route: $(TOP_BE)/5_4_fill.odb
top-final: $(TOP_BE)/6_final.gds

# Pictures of the final database for the run records
.PHONY: top-final-image top-spare-image
top-final-image: $(TOP_BE)/6_final.gds
	$(PYTHON_EXE) flow/common/draw_layout.py $(TOP_BE)/6_final.gds runs/eab_top_final.png

top-spare-image: $(TOP_BE)/6_final.odb
	SPARE_MAP=1 INPUT_DB=$(TOP_BE)/6_final.odb BOX_LIST=$(TOP_BE)/reports/spare_boxes.txt \
	    $(OPENROAD) -exit -no_init flow/common/save_image.tcl > $(TOP_BE)/logs/spare_image.log 2>&1
	$(PYTHON_EXE) flow/common/draw_boxes.py $(TOP_BE)/reports/spare_boxes.txt runs/eab_top_spares.png

# Start from the placed top
# The placed database is copied whenever its content changes, and make
# top-be-start takes up the one that is there without rebuilding it.
.PHONY: top-be-start

$(TOP_BE)/3_4_detail_place.odb: $(call hashes,eab_top_be,$(TOP)/3_4_detail_place.odb)
	@mkdir -p $(@D)
	cp $(TOP)/3_4_detail_place.odb $@

top-be-start:
	@mkdir -p $(TOP_BE)
	cp $(TOP)/3_4_detail_place.odb $(TOP_BE)/3_4_detail_place.odb

# Clock trunk and trees
# The work folder's settings only name the settings files, whose content
# the stamps follow, so a new checkout makes it again without a rerun.
$(TOP_BE)/4_1_clock_trunk.odb: $(call hashes,eab_top_be,$(TOP_BE)/3_4_detail_place.odb flow/eab_top/clock_trunk.tcl $(TOP_BE_SETTINGS)) \
    | $(TOP_BE_WORK)/flow/eab_top/settings.tcl
	$(call run_backend,4_1_clock_trunk,flow/eab_top/clock_trunk.tcl,$(TOP_BE)/3_4_detail_place.odb)
	@grep "^clock_trunk: branch" $(TOP_BE)/logs/4_1_clock_trunk.log

$(TOP_BE)/4_2_clock_tree.odb: $(call hashes,eab_top_be,$(TOP_BE)/4_1_clock_trunk.odb flow/eab_top/clock_tree.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,4_2_clock_tree,flow/eab_top/clock_tree.tcl,$(TOP_BE)/4_1_clock_trunk.odb)

$(TOP_BE)/4_3_clock_balance.odb: $(call hashes,eab_top_be,$(TOP_BE)/4_2_clock_tree.odb flow/eab_top/clock_balance.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,4_3_clock_balance,flow/eab_top/clock_balance.tcl,$(TOP_BE)/4_2_clock_tree.odb)
	@grep "^clock_balance: .* ps" $(TOP_BE)/logs/4_3_clock_balance.log

# Scan clock
# scan_clk is delayed at the configuration mux by the divider's lag, so
# that shift keeps the functional balance of clk_cfg and clk_core.
$(TOP_BE)/4_4_scan_clock.odb: $(call hashes,eab_top_be,$(TOP_BE)/4_3_clock_balance.odb flow/eab_top/scan_clock.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,4_4_scan_clock,flow/eab_top/scan_clock.tcl,$(TOP_BE)/4_3_clock_balance.odb)
	@grep "^scan_clock" $(TOP_BE)/logs/4_4_scan_clock.log

# Timing repair
# Each corner and mode in a session of its own: setup and hold in
# functional mode at the slow corner, hold at the fast one, hold in shift at
# both, and the functional slow corner again, since shift's hold buffers
# lengthen functional paths.
TOP_BE_REPAIR_SCRIPTS := flow/eab_top/repair_timing.tcl constraints/eab_top_shift.sdc $(TOP_BE_SETTINGS)
TOP_BE_REPAIRS := 4_5_repair_timing:4_4_scan_clock:func:slow 4_6_repair_hold:4_5_repair_timing:func:fast \
    4_7_shift_hold:4_6_repair_hold:shift:slow 4_8_shift_hold_fast:4_7_shift_hold:shift:fast \
    4_9_retime:4_8_shift_hold_fast:func:slow

define top_repair
$(TOP_BE)/$(1).odb: export REPAIR_MODE = $(3)
$(TOP_BE)/$(1).odb: export REPAIR_CORNER = $(4)
$(TOP_BE)/$(1).odb: $(call hashes,eab_top_be,$(TOP_BE)/$(2).odb $(TOP_BE_REPAIR_SCRIPTS))
	$$(call run_backend,$(1),flow/eab_top/repair_timing.tcl,$(TOP_BE)/$(2).odb)
	@grep "^repair_timing" $(TOP_BE)/logs/$(1).log
endef
$(foreach repair,$(TOP_BE_REPAIRS),$(eval $(call top_repair,$(word 1,$(subst :, ,$(repair))),$(word 2,$(subst :, ,$(repair))),$(word 3,$(subst :, ,$(repair))),$(word 4,$(subst :, ,$(repair))))))

# Routing
$(TOP_BE)/5_1_global_route.odb: $(call hashes,eab_top_be,$(TOP_BE)/4_9_retime.odb flow/common/global_route.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,5_1_global_route,flow/common/global_route.tcl,$(TOP_BE)/4_9_retime.odb)
	@grep "^global_route" $(TOP_BE)/logs/5_1_global_route.log

$(TOP_BE)/5_2_antenna.odb: $(call hashes,eab_top_be,$(TOP_BE)/5_1_global_route.odb flow/common/antenna.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,5_2_antenna,flow/common/antenna.tcl,$(TOP_BE)/5_1_global_route.odb)

$(TOP_BE)/5_3_detail_route.odb: $(call hashes,eab_top_be,$(TOP_BE)/5_2_antenna.odb flow/common/detail_route.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,5_3_detail_route,flow/common/detail_route.tcl,$(TOP_BE)/5_2_antenna.odb)
	@grep "^detail_route" $(TOP_BE)/logs/5_3_detail_route.log

$(TOP_BE)/5_4_fill.odb: $(call hashes,eab_top_be,$(TOP_BE)/5_3_detail_route.odb flow/common/fill.tcl flow/common/fillers.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,5_4_fill,flow/common/fill.tcl,$(TOP_BE)/5_3_detail_route.odb)

# Timing ECO
# The clk_core leaf trim with functional setup and hold at the slow corner
# first, then hold in shift at both corners, then functional setup and hold
# at the slow corner and hold at the fast one, each pass in a session of
# one corner on the extracted database. Only the last two passes route in
# detail, since each route sweeps the whole die, and the passes before them
# leave their nets unwired and estimated. The first route takes up every
# net that they left, and it lost 14.8 ps of hold at FF on such nets in one
# run, so a second functional pass at the fast corner repairs hold again on
# the extracted routes and routes only what it changes. A pass with nothing
# to do copies its input.
# A last pass at the slow corner runs on the slew ECO's extracted routes
# and routes what it changes (5_7_eco_setup). The functional pass at the
# slow corner left 16.7 ps of setup in the release 1.3 candidate, and the
# hold passes, their routes and the slew ECO after it took that to -2.5 ps
# at sign-off.
TOP_BE_ECO_SCRIPTS := flow/common/eco.tcl flow/common/fillers.tcl constraints/eab_top_shift.sdc $(TOP_BE_SETTINGS)
TOP_BE_ECOS := 5_5_eco_trim:5_4_fill:func:slow 5_5_eco_shift_slow:5_5_eco_trim:shift:slow \
    5_5_eco_shift_fast:5_5_eco_shift_slow:shift:fast 5_5_eco_func_slow:5_5_eco_shift_fast:func:slow \
    5_5_eco_route:5_5_eco_func_slow:func:fast 5_5_eco:5_5_eco_route:func:fast \
    5_7_eco_setup:5_6_slew_eco:func:slow

define top_eco
$(TOP_BE)/$(1).odb: export ECO_MODE = $(3)
$(TOP_BE)/$(1).odb: export ECO_CORNER = $(4)
$(TOP_BE)/$(1).odb: export ECO_ROUTE = $(if $(filter 5_5_eco_route 5_5_eco 5_7_eco_setup,$(1)),1,0)
$(TOP_BE)/$(1).odb: export ECO_TRIM = $(if $(filter 5_5_eco_trim,$(1)),clk_core)
$(TOP_BE)/$(1).odb: $(call hashes,eab_top_be,$(TOP_BE)/$(2).odb $(TOP_BE_ECO_SCRIPTS))
	$$(call run_backend,$(1),flow/common/eco.tcl,$(TOP_BE)/$(2).odb)
	@grep "^eco:" $(TOP_BE)/logs/$(1).log
endef
$(foreach eco,$(TOP_BE_ECOS),$(eval $(call top_eco,$(word 1,$(subst :, ,$(eco))),$(word 2,$(subst :, ,$(eco))),$(word 3,$(subst :, ,$(eco))),$(word 4,$(subst :, ,$(eco))))))

.PHONY: top-eco
top-eco: $(TOP_BE)/5_5_eco.odb

# Slew ECO
# Pins over the slew limit on the extracted routes get a stronger driver
# and a buffer halfway, and a register far from its clock leaf moves to
# the nearest leaf of its tap. The ECO passes repair slew on placement
# estimates, which missed long detoured nets in the north strip.
$(TOP_BE)/5_6_slew_eco.odb: $(call hashes,eab_top_be,$(TOP_BE)/5_5_eco.odb flow/eab_top/slew_eco.tcl flow/common/fillers.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,5_6_slew_eco,flow/eab_top/slew_eco.tcl,$(TOP_BE)/5_5_eco.odb)
	@grep "^slew_eco:" $(TOP_BE)/logs/5_6_slew_eco.log

# Trunk rule widths
# A width of the trunk rule that the layer's width table lacks goes to the
# table's next width below, and the rule's nets with wires on that layer
# are routed again in detail (M7 from 0.064 to 0.032 um).
$(TOP_BE)/5_8_trunk_width.odb: export TECH_LEF := $(TECH_LEF)
$(TOP_BE)/5_8_trunk_width.odb: $(call hashes,eab_top_be,$(TOP_BE)/5_7_eco_setup.odb flow/eab_top/trunk_width.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,5_8_trunk_width,flow/eab_top/trunk_width.tcl,$(TOP_BE)/5_7_eco_setup.odb)
	@grep "^trunk_width:" $(TOP_BE)/logs/5_8_trunk_width.log

# Final database, parasitics and GDS
$(TOP_BE)/6_final.odb: $(call hashes,eab_top_be,$(TOP_BE)/5_8_trunk_width.odb flow/common/final.tcl $(TOP_BE_SETTINGS))
	$(call run_backend,6_final,flow/common/final.tcl,$(TOP_BE)/5_8_trunk_width.odb)

$(TOP_BE)/6_final.def $(TOP_BE)/6_final.spef: $(TOP_BE)/6_final.odb

# GDS
# The kit's cells and the routed partition are merged by name. The SRAMs
# have no layout in the kit and stay as their LEF outlines, which the
# stream allows as empty cells. The stream becomes 6_final.gds only once
# every shape of a layer with a width table, the partitions' included,
# passes the width table check (flow/common/check_width_table.py).
TOP_BE_GDS_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
    $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(CURDIR)/build/eab_link/views/eab_link.lef

$(TOP_BE)/6_final.gds: $(call hashes,eab_top_be,$(TOP_BE)/6_final.def build/eab_link/6_final.gds flow/common/check_width_table.py)
	@echo "[eab_top_be] gds: $@"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(TOP_BE)/klayout.lyt --lef-files $(TOP_BE_GDS_LEFS) --reference-dir $(TOP_BE)
	@GDS_ALLOW_EMPTY="fakeram7_.*" klayout -zz -rd design_name=eab_top -rd in_def=$(TOP_BE)/6_final.def \
	    -rd in_files="$(CELL_GDS) $(CURDIR)/build/eab_link/6_final.gds" -rd seal_file="" \
	    -rd out_file=$(TOP_BE)/6_final_unchecked.gds -rd tech_file=$(TOP_BE)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BE)/logs/gds.log 2>&1 || { tail -30 $(TOP_BE)/logs/gds.log; exit 1; }
	@grep "ERROR\|WARN\|All LEF cells\|No orphan" $(TOP_BE)/logs/gds.log
	@$(PYTHON_EXE) flow/common/check_width_table.py --gds $(TOP_BE)/6_final_unchecked.gds --tech-lef $(TECH_LEF) \
	    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(TOP_BE)/reports/width_table.txt > /dev/null \
	    || { tail -20 $(TOP_BE)/reports/width_table.txt; exit 1; }
	@grep "^width_table: M7\|PASS" $(TOP_BE)/reports/width_table.txt
	@mv $(TOP_BE)/6_final_unchecked.gds $@

# Clock figures
# Pin arrivals, insertion, skew and gate-enable slack at each corner, read
# from the final database and its extracted parasitics unless make is given
# another (make top-clocks CLOCK_DB=build/eab_top_be/4_4_repair_timing.odb
# CLOCK_SPEF=).
CLOCK_DB ?= $(TOP_BE)/6_final.odb
CLOCK_SPEF ?= $(TOP_BE)/6_final.spef
TOP_BE_CORNER_LIBS_slow = $(TOP_BE_SLOW_LIBS)
TOP_BE_CORNER_LIBS_fast = $(TOP_BE_FAST_LIBS)

.PHONY: top-clocks

top-clocks: $(TOP_BE_WORK)/flow/eab_top/settings.tcl
	@for corner in slow fast; do \
	    echo "[eab_top_be] report_clocks at $$corner on $(CLOCK_DB)"; \
	    libs="$(TOP_BE_CORNER_LIBS_slow)"; [ $$corner = fast ] && libs="$(TOP_BE_CORNER_LIBS_fast)"; \
	    (cd $(TOP_BE_WORK) && LEVEL=eab_top INPUT_DB=$(CURDIR)/$(CLOCK_DB) CLOCK_CORNER=$$corner \
	        SPEF=$(if $(CLOCK_SPEF),$(CURDIR)/$(CLOCK_SPEF)) CORNER_LIBS="$$libs" \
	        PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	        $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(CURDIR)/flow/eab_top/report_clocks.tcl \
	        > $(CURDIR)/$(TOP_BE)/logs/report_clocks_$$corner.log 2>&1) \
	        || { tail -20 $(TOP_BE)/logs/report_clocks_$$corner.log; exit 1; }; \
	    grep "^report_clocks" $(TOP_BE)/logs/report_clocks_$$corner.log; \
	done

# Trunk plan tables
# Partition pins, gate enables, taps, regions and the scan clock at each
# corner in both modes, one openroad session each, written as
# doc/trunk_tables.rst from the same database as top-clocks
# (make trunk-tables CLOCK_DB=build/eab_top_be/5_1_global_route.odb CLOCK_SPEF=).
# A SPEF older than its database would leave nets of a later route
# without parasitics, so that is refused. The work folder is made only
# when it is missing, because rewriting its settings would put every
# back-end stage out of date.
TOP_BE_TYPICAL_LIBS := $(TYPICAL_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(abspath build/eab_link/views/eab_link_typical.lib)
TRUNK_TABLES_THREADS := 4

.PHONY: trunk-tables

trunk-tables:
	@[ -f $(TOP_BE_WORK)/flow/eab_top/settings.tcl ] || $(MAKE) $(TOP_BE_WORK)/flow/eab_top/settings.tcl
	@commit=$$(git describe --always --dirty) || exit 1; \
	[ -f $(CLOCK_DB) ] || { echo "trunk_tables: no database $(CLOCK_DB)"; exit 1; }; \
	if [ -n "$(CLOCK_SPEF)" ] && { [ ! -f $(CLOCK_SPEF) ] || [ $(CLOCK_SPEF) -ot $(CLOCK_DB) ]; }; then \
	    echo "trunk_tables: $(CLOCK_SPEF) is missing or older than $(CLOCK_DB)"; exit 1; \
	fi; \
	rm -f $(TOP_BE)/logs/trunk_tables_*.values $(TOP_BE)/logs/trunk_tables_*.values.part; \
	for corner in slow typical fast; do \
	    case $$corner in \
	        slow) libs="$(TOP_BE_SLOW_LIBS)" ;; \
	        typical) libs="$(TOP_BE_TYPICAL_LIBS)" ;; \
	        fast) libs="$(TOP_BE_FAST_LIBS)" ;; \
	    esac; \
	    for mode in func shift; do \
	        session=trunk_tables_$${corner}_$$mode; \
	        echo "[eab_top_be] trunk_tables at $$corner in $$mode on $(CLOCK_DB)"; \
	        (cd $(TOP_BE_WORK) && LEVEL=eab_top INPUT_DB=$(CURDIR)/$(CLOCK_DB) TABLE_CORNER=$$corner \
	            TABLE_MODE=$$mode TABLE_VALUES=$(CURDIR)/$(TOP_BE)/logs/$$session.values \
	            SPEF=$(if $(CLOCK_SPEF),$(CURDIR)/$(CLOCK_SPEF)) CORNER_LIBS="$$libs" \
	            PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(TRUNK_TABLES_THREADS) \
	            $(OPENROAD) -exit -no_init -threads $(TRUNK_TABLES_THREADS) $(CURDIR)/flow/eab_top/trunk_tables.tcl \
	            > $(CURDIR)/$(TOP_BE)/logs/$$session.log 2>&1) \
	            || { tail -20 $(TOP_BE)/logs/$$session.log; exit 1; }; \
	        [ -f $(TOP_BE)/logs/$$session.values ] || { tail -20 $(TOP_BE)/logs/$$session.log; exit 1; }; \
	        grep "^trunk_tables" $(TOP_BE)/logs/$$session.log; \
	    done; \
	done; \
	$(PYTHON_EXE) flow/eab_top/trunk_tables.py --values $(TOP_BE)/logs --database $(CLOCK_DB) \
	    --spef "$(CLOCK_SPEF)" --commit $$commit --output doc/trunk_tables.rst
