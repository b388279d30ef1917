# ============================================================================
# ci.mk : checks run on every landing
# ============================================================================

.PHONY: ci ci-signoff ci-unit ci-flow ci-early ci-floorplan

CI_DIR := $(BUILD)/ci

ci: ci-signoff ci-unit ci-flow ci-early ci-floorplan
	@echo "CI PASS"

ci-signoff:
	signoff run signoff/ipm.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff -j $(THREADS)

ci-unit: unit-infra bench-markers bench-statistics bench-fit

# The placement stage stops on an unconstrained endpoint or a constraint that
# matches nothing, the floorplan on an illegal macro, and the grid on an
# unconnected supply pin.
ci-flow:
	$(MAKE) place

ci-early: ci-flow
	signoff run signoff/ipm.toml --early $(FLOW_DIR)/place.odb --out $(CI_DIR)/early -j $(THREADS)

ci-floorplan: ci-flow
	FLOW_DIR=$(FLOW_DIR) DATABASE=$(FLOW_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl
