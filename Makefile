# Kalamazoo-EAB

include flow/common/flow.mk
include flow/eab_link/eab_link.mk
-include flow/eab_top/eab_top.mk
include flow/common/handoff.mk
include flow/common/metal_eco.mk
include signoff/checks/checks.mk

.PHONY: model
model:
	bash model/murphi/run.sh

# Continuous integration
# Function checks of both levels, the partition's flow through placement
# with its checks, and the early sign-off of both placed levels. The top
# is placed on views of the placed partition, since CI does not route it.
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function
ci: ci-function width-table-test ci-link link-early
	$(MAKE) link-abstract ABSTRACT_SOURCE=3_4_detail_place
	$(MAKE) ci-top
	$(MAKE) top-early

# The width table check must fail on each of six faults and pass a clean layout.
WIDTH_TABLE_CHECK = $(PYTHON_EXE) flow/common/check_width_table.py --tech-lef $(TECH_LEF) \
    --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: width-table-test
width-table-test:
	@mkdir -p build/ci/width_table $(CHECKS)/tests
	$(PYTHON_EXE) tests/cases/width_table_cases.py build/ci/width_table/bad.gds build/ci/width_table/good.gds
	$(call expect_failure,width_table,FAIL. 6 shapes outside,$(WIDTH_TABLE_CHECK) --gds build/ci/width_table/bad.gds)
	@$(WIDTH_TABLE_CHECK) --gds build/ci/width_table/good.gds > build/ci/width_table/good.log 2>&1 \
	    || { echo "width-table-test: FAIL the check failed on a clean layout"; cat build/ci/width_table/good.log; exit 1; }
	@echo "width-table-test: ok, the clean layout passes"

ci-function:
	signoff run signoff/eab_link.toml --only $(SIGNOFF_FUNCTION) --out build/ci/eab_link_function
	signoff run signoff/eab_top.toml --only $(SIGNOFF_FUNCTION) --out build/ci/eab_top_function
