# Metal-only ECO

# Inputs and output folder
# METAL_ECO_START stays the release database when one ECO starts from the
# result of another.
METAL_ECO_LEVEL := $(or $(LEVEL),eab_link)
METAL_ECO := $(or $(METAL_ECO_DIR),build/$(METAL_ECO_LEVEL)_metal_eco)
METAL_ECO_INPUT ?= build/$(METAL_ECO_LEVEL)/6_final.odb
METAL_ECO_START ?= $(METAL_ECO_INPUT)
METAL_ECO_SYNTH ?= build/$(METAL_ECO_LEVEL)/1_synth.v
METAL_ECO_THREADS := 4

.PHONY: metal-eco metal-eco-config metal-eco-frozen metal-eco-signoff

metal-eco: $(METAL_ECO)/6_final.gds

# Route the change
# The top's back end runs in a work folder of its own (backend.mk), which
# this rule does not set up, so only the partition is taken.
$(METAL_ECO)/6_final.odb: $(METAL_ECO_INPUT) $(ECO_CHANGE) flow/common/metal_eco.tcl flow/common/open.tcl \
    flow/$(METAL_ECO_LEVEL)/settings.tcl
	@test -n "$(ECO_CHANGE)" || { echo "metal-eco: give the change file as ECO_CHANGE"; exit 1; }
	@test "$(METAL_ECO_LEVEL)" = eab_link || { echo "metal-eco: only LEVEL=eab_link is supported"; exit 1; }
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo "[$(METAL_ECO_LEVEL)] metal_eco: $(ECO_CHANGE) on $(METAL_ECO_INPUT)"
	@rm -f $@
	@start=$$(date +%s); \
	LEVEL=$(METAL_ECO_LEVEL) INPUT_DB=$(METAL_ECO_INPUT) OUTPUT_DB=$@ ECO_CHANGE=$(ECO_CHANGE) \
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(METAL_ECO_THREADS) \
	$(OPENROAD) -exit -no_init -threads $(METAL_ECO_THREADS) flow/common/metal_eco.tcl \
	    > $(@D)/logs/6_metal_eco.log 2>&1 || { grep "metal_eco\|ERROR\|Error" $(@D)/logs/6_metal_eco.log | tail -30; exit 1; }; \
	echo "6_metal_eco $$(( $$(date +%s) - start ))" > $(@D)/logs/6_metal_eco.seconds
	@grep "^metal_eco:" $(@D)/logs/6_metal_eco.log
	@echo "[$(METAL_ECO_LEVEL)] metal_eco done in $$(cut -d' ' -f2 $(@D)/logs/6_metal_eco.seconds) s"

$(METAL_ECO)/6_final.def $(METAL_ECO)/6_final.v $(METAL_ECO)/6_final.spef: $(METAL_ECO)/6_final.odb

# GDS
# As stream_gds in flow.mk, with the technology file and log kept in the
# ECO's folder. The rule names the database, because make does not see the
# DEF change when the stage writes it beside the database.
$(METAL_ECO)/6_final.gds: $(METAL_ECO)/6_final.odb
	@echo "[$(METAL_ECO_LEVEL)] gds: $@"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(@D)/
	@klayout -zz -rd design_name=$(METAL_ECO_LEVEL) -rd in_def=$(@D)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	    -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/gds.log 2>&1 || { tail -30 $(@D)/logs/gds.log; exit 1; }
	@grep "ERROR\|WARN\|All LEF cells\|No orphan" $(@D)/logs/gds.log

# Sign-off configuration of the ECO
# The level's own configuration, read from the ECO's netlist, database and
# GDS, with the frozen check against the release database.
METAL_ECO_CONFIG := $(METAL_ECO)/$(METAL_ECO_LEVEL).toml

metal-eco-config: $(METAL_ECO_CONFIG)

$(METAL_ECO_CONFIG): signoff/$(METAL_ECO_LEVEL).toml FORCE
	@mkdir -p $(@D)
	@sed -e '1s|$$|, metal-only ECO|' -e 's|^synth = .*|synth = "$(METAL_ECO_SYNTH)"|' -e 's|^odb = .*|odb = "$(METAL_ECO)/6_final.odb"|' \
	    -e 's|^gds = .*|gds = "$(METAL_ECO)/6_final.gds"|' $< > $@.tmp
	@printf '%s\n' '' '[frozen]' \
	    'start = "$(METAL_ECO_START)"' 'keep = ["base_layers"]' \
	    'reason = "a metal-only ECO on spare cells changes only wires and vias"' >> $@.tmp
	@if cmp -s $@.tmp $@; then rm $@.tmp; else mv $@.tmp $@; fi
	signoff validate $@

# Frozen check and the whole sign-off run of the ECO
metal-eco-frozen: $(METAL_ECO_CONFIG) $(METAL_ECO)/6_final.gds
	signoff run $(METAL_ECO_CONFIG) --only frozen --out $(METAL_ECO)/frozen

metal-eco-signoff: $(METAL_ECO_CONFIG) $(METAL_ECO)/6_final.gds
	signoff run $(METAL_ECO_CONFIG) --out $(METAL_ECO)/signoff
