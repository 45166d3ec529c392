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
ci: ci-function ci-link link-early
	$(MAKE) link-abstract ABSTRACT_SOURCE=3_4_detail_place
	$(MAKE) ci-top
	$(MAKE) top-early

ci-function:
	signoff run signoff/eab_link.toml --only $(SIGNOFF_FUNCTION) --out build/ci/eab_link_function
	signoff run signoff/eab_top.toml --only $(SIGNOFF_FUNCTION) --out build/ci/eab_top_function
