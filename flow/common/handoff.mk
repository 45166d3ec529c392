# Hand-off views

HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Final files of each level
# The hand-off reads the final files that are there and never rebuilds
# them, so build them first (make link-final top-final).
handoff_final_eab_link := build/eab_link/6_final
handoff_final_eab_top := build/eab_top_be/6_final
handoff_settings_eab_link := flow/common/open.tcl flow/eab_link/settings.tcl
handoff_settings_eab_top := flow/common/open.tcl flow/eab_top/settings.tcl

# Corner libraries
# The SRAMs have a typical view only, which every corner of the top reads.
# The top reads the partition views of this hand-off.
HANDOFF_SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
handoff_kit_slow := $(SLOW_LIBS)
handoff_kit_typical := $(TYPICAL_LIBS)
handoff_kit_fast := $(FAST_LIBS)
handoff_libs = $(handoff_kit_$(2)) $(if $(filter eab_top,$(1)),$(HANDOFF_SRAM_LIBS) $(HANDOFF)/eab_link/eab_link_$(2).lib)

# Content stamps of the sources
# A stamp has no rule for its file, so make never builds a final database
# from here. A missing or empty file stops the hand-off.
$(HANDOFF)/hash/%.sha: FORCE
	@mkdir -p $(@D)
	@test -s $* || { echo "[handoff] $* is missing or empty"; exit 1; }
	@sha1sum < $* > $@.tmp; if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi

handoff_hashes = $(patsubst %,$(HANDOFF)/hash/%.sha,$(1))
.PRECIOUS: $(HANDOFF)/hash/%.sha

# Session runner
# $(call run_handoff,LEVEL,NAME,SCRIPT,ENVIRONMENT): openroad on SCRIPT
# with the level's settings and the final database, on four threads. A
# manifest stands only beside the files that it lists, so it is removed
# before any file is written.
define run_handoff
	@mkdir -p $(HANDOFF)/logs $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	@rm -f $(HANDOFF)/MANIFEST.txt
	@echo "[handoff] $(1) $(2): $(3)"
	@start=$$(date +%s); \
	LEVEL=$(1) INPUT_DB=$(handoff_final_$(1)).odb PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(HANDOFF_THREADS) $(4) \
	$(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) $(3) \
	    > $(HANDOFF)/logs/$(1)_$(2).log 2>&1 || { tail -30 $(HANDOFF)/logs/$(1)_$(2).log; exit 1; }; \
	echo "[handoff] $(1) $(2) done in $$(( $$(date +%s) - start )) s"
	@grep "^write_\|^handoff" $(HANDOFF)/logs/$(1)_$(2).log
endef

# Views of one level
# $(1) is the level and $(2) the script of its Liberty views. The
# partition's views come from its own view step, the top's from the same
# step with the port drivers left out.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_hashes,$(handoff_final_$(1)).gds)
	@mkdir -p $$(@D)
	@rm -f $(HANDOFF)/MANIFEST.txt
	cp $(handoff_final_$(1)).gds $$@

$(HANDOFF)/$(1)/$(1).spef: $(call handoff_hashes,$(handoff_final_$(1)).spef)
	@mkdir -p $$(@D)
	@rm -f $(HANDOFF)/MANIFEST.txt
	cp $(handoff_final_$(1)).spef $$@

$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_pg.v &: $(call handoff_hashes, \
    $(handoff_final_$(1)).odb flow/common/write_handoff.tcl flow/common/write_abstract.tcl $(handoff_settings_$(1)))
	$$(call run_handoff,$(1),abstract,flow/common/write_handoff.tcl,OUTPUT_LEF=$(HANDOFF)/$(1)/$(1).lef \
	    ABSTRACT_SHAPES=$(HANDOFF_WORK)/$(1)/$(1)_shapes.lef \
	    OUTPUT_NETLIST=$(HANDOFF)/$(1)/$(1).v OUTPUT_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v)

$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/$(1)_%.sdc): $(HANDOFF)/$(1)/$(1)_%.sdc: \
    $(call handoff_hashes,$(handoff_final_$(1)).odb $(handoff_final_$(1)).spef constraints/$(1)_%.sdc \
    flow/common/write_handoff_sdc.tcl $(handoff_settings_$(1))) \
    $(if $(filter eab_top,$(1)),$(HANDOFF)/eab_link/eab_link_slow.lib $(HANDOFF)/eab_link/eab_link_fast.lib)
	$$(call run_handoff,$(1),sdc_$$*,flow/common/write_handoff_sdc.tcl,MODE_SDC=constraints/$(1)_$$*.sdc \
	    SPEF=$(handoff_final_$(1)).spef SLOW_LIBS="$$(call handoff_libs,$(1),slow)" \
	    FAST_LIBS="$$(call handoff_libs,$(1),fast)" OUTPUT_SDC=$$@)

$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib): $(HANDOFF)/$(1)/$(1)_%.lib: \
    $(call handoff_hashes,$(handoff_final_$(1)).odb $(handoff_final_$(1)).spef constraints/$(1)_func.sdc \
    flow/common/write_views.tcl $(2) $(handoff_settings_$(1))) \
    $(if $(filter eab_top,$(1)),$(HANDOFF)/eab_link/eab_link_%.lib)
	$$(call run_handoff,$(1),view_$$*,$(2),CORNER_LIBS="$$(call handoff_libs,$(1),$$*)" \
	    OUTPUT_LIB=$(HANDOFF_WORK)/$(1)/$(1)_$$*.lib SPEF=$(handoff_final_$(1)).spef CLOCKS=propagated VIEW_CORNER=$$*)
	cp $(HANDOFF_WORK)/$(1)/$(1)_$$*.lib $$@
endef

$(eval $(call handoff_level,eab_link,flow/common/write_views.tcl))
$(eval $(call handoff_level,eab_top,flow/common/write_handoff_lib.tcl))

# Files
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef $(HANDOFF_CORNERS:%=_%.lib) .v _pg.v .spef $(HANDOFF_MODES:%=_%.sdc))
HANDOFF_FILES := $(call handoff_files,eab_link) $(call handoff_files,eab_top)

# Manifest
# It is written on every run, since it carries the commit and the state of
# the tree.
.PHONY: handoff handoff-test handoff-lib-check

handoff: $(HANDOFF)/MANIFEST.txt

$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES) FORCE
	$(PYTHON_EXE) -B flow/common/write_manifest.py --root $(HANDOFF) --out $@ \
	    --commit "$$(git describe --always --dirty)" \
	    --source eab_link=$(handoff_final_eab_link) --source eab_top=$(handoff_final_eab_top) \
	    $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# AXI arcs of the top's Liberty
# The SS and FF views are timed in a parent and against the routed top with
# its SPEF, and the table goes to lib_check/report.txt.
HANDOFF_LIB_CHECK := $(HANDOFF)/lib_check
handoff_lib_check = $(PYTHON_EXE) -u -B flow/common/check_handoff_lib.py \
    --partition-views $(HANDOFF)/eab_link/eab_link_slow.lib $(HANDOFF)/eab_link/eab_link_fast.lib \
    --kit-libs "$(SLOW_LIBS)" "$(FAST_LIBS)" --macro-libs $(HANDOFF_SRAM_LIBS) \
    --netlist $(HANDOFF)/eab_top/eab_top.v --spef $(HANDOFF)/eab_top/eab_top.spef \
    --sdc $(HANDOFF)/eab_top/eab_top_func.sdc

handoff-lib-check: $(HANDOFF)/eab_top/eab_top_slow.lib $(HANDOFF)/eab_top/eab_top_fast.lib \
    $(HANDOFF)/eab_top/eab_top.v $(HANDOFF)/eab_top/eab_top.spef $(HANDOFF)/eab_top/eab_top_func.sdc \
    $(HANDOFF)/eab_link/eab_link_slow.lib $(HANDOFF)/eab_link/eab_link_fast.lib
	$(handoff_lib_check) --views $(HANDOFF)/eab_top/eab_top_slow.lib $(HANDOFF)/eab_top/eab_top_fast.lib \
	    --out $(HANDOFF_LIB_CHECK)

# Check the checks
# A hand-off with an empty file and a missing one must fail, and so must
# an abstract of a top with a strap in a reserved band, and the Liberty
# check on top views with the AXI checks 40 ps short or with the arcs of
# s_axi_wvalid removed.
HANDOFF_TEST := $(HANDOFF)/test

# $(call expect_lib_check_failure,CASE,MESSAGE,WHAT): the Liberty check on
# the views in $(HANDOFF_TEST)/CASE must fail with MESSAGE in its report.
define expect_lib_check_failure
	@if $(handoff_lib_check) --views $(HANDOFF_TEST)/$(1)/eab_top_slow.lib $(HANDOFF_TEST)/$(1)/eab_top_fast.lib \
	    --out $(HANDOFF_TEST)/$(1) > $(HANDOFF_TEST)/$(1).log 2>&1; then \
	    echo "[handoff] FAIL: the Liberty check passed $(3)"; exit 1; fi
	@grep -q "$(2)" $(HANDOFF_TEST)/$(1)/report.txt \
	    || { tail -5 $(HANDOFF_TEST)/$(1).log; echo "[handoff] FAIL: not the expected message"; exit 1; }
	@echo "[handoff] PASS: the Liberty check refuses $(3)"
endef

handoff-test:
	@rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/eab_link $(HANDOFF_TEST)/source
	@for suffix in odb gds spef; do echo $$suffix > $(HANDOFF_TEST)/source/6_final.$$suffix; done
	@echo "module eab_link; endmodule" > $(HANDOFF_TEST)/eab_link/eab_link.v
	@touch $(HANDOFF_TEST)/eab_link/eab_link.lef
	@if $(PYTHON_EXE) -B flow/common/write_manifest.py --root $(HANDOFF_TEST) --out $(HANDOFF_TEST)/MANIFEST.txt \
	    --commit test --source eab_link=$(HANDOFF_TEST)/source/6_final \
	    eab_link/eab_link.v eab_link/eab_link.lef eab_link/eab_link.gds > $(HANDOFF_TEST)/manifest.log 2>&1; then \
	    echo "[handoff] FAIL: the manifest writer passed an empty and a missing file"; exit 1; fi
	@grep -q "eab_link.lef is empty" $(HANDOFF_TEST)/manifest.log && grep -q "eab_link.gds is missing" $(HANDOFF_TEST)/manifest.log \
	    || { cat $(HANDOFF_TEST)/manifest.log; echo "[handoff] FAIL: not the expected message"; exit 1; }
	@test ! -e $(HANDOFF_TEST)/MANIFEST.txt || { echo "[handoff] FAIL: a manifest was written"; exit 1; }
	@echo "[handoff] PASS: the manifest writer refuses an empty and a missing file"
	@LEVEL=eab_top INPUT_DB=$(handoff_final_eab_top).odb OUTPUT_DB=$(HANDOFF_TEST)/band.odb NUM_CORES=$(HANDOFF_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/common/handoff_test_band.tcl 2>&1 \
	    | tee $(HANDOFF_TEST)/band.log | grep "^handoff_test_band"; test $${PIPESTATUS[0]} -eq 0
	@if LEVEL=eab_top INPUT_DB=$(HANDOFF_TEST)/band.odb NUM_CORES=$(HANDOFF_THREADS) OUTPUT_LEF=$(HANDOFF_TEST)/band.lef \
	    ABSTRACT_SHAPES=$(HANDOFF_TEST)/band_shapes.lef \
	    OUTPUT_NETLIST=$(HANDOFF_TEST)/band.v OUTPUT_PG_NETLIST=$(HANDOFF_TEST)/band_pg.v \
	    $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) flow/common/write_handoff.tcl > $(HANDOFF_TEST)/abstract.log 2>&1; then \
	    echo "[handoff] FAIL: the abstract passed a strap in a reserved band"; exit 1; fi
	@grep "M7 metal of VDD .* lies in the opening" $(HANDOFF_TEST)/abstract.log \
	    || { tail -5 $(HANDOFF_TEST)/abstract.log; echo "[handoff] FAIL: not the expected message"; exit 1; }
	@echo "[handoff] PASS: the abstract refuses metal in a reserved band"
	@rm -f $(HANDOFF_TEST)/band.odb
	@mkdir -p $(HANDOFF_TEST)/shifted $(HANDOFF_TEST)/removed
	@for corner in slow fast; do \
	    awk '/related_pin/ {related = $$3} /_constraint\(scalar\)/ {check = 1} /^ *}/ {check = 0} \
	        check && related ~ /clk_cfg_out/ && /values\(/ {match($$0, /"[^"]*"/); \
	        value = substr($$0, RSTART + 1, RLENGTH - 2); sub(/"[^"]*"/, "\"" value - 40 "\"")} {print}' \
	        $(HANDOFF)/eab_top/eab_top_$$corner.lib > $(HANDOFF_TEST)/shifted/eab_top_$$corner.lib; \
	    sed '/^    pin("s_axi_wvalid") {/,/^    }/{/^      timing() {/,/^      }/d}' \
	        $(HANDOFF)/eab_top/eab_top_$$corner.lib > $(HANDOFF_TEST)/removed/eab_top_$$corner.lib; \
	done
	$(call expect_lib_check_failure,shifted,s_axi_wvalid rise input setup is [0-9.]* ps optimistic,AXI checks 40 ps short)
	$(call expect_lib_check_failure,removed,s_axi_wvalid rise input hold has no arc in the view,a view without the arcs of s_axi_wvalid)
