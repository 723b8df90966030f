.PHONY: ci checks

# CI
ci:
	MAKE="$(MAKE)" EQUIVALENCE_CHECK="$(EQUIVALENCE_CHECK)" scripts/ci.sh

# POST-ROUTE CHECKS
# The project's own checks of the routed design, beside the sign-off command.
checks:
	RESULTS="$(RESULTS)" FLOORPLAN_DIR="$(FLOORPLAN_DIR)" scripts/checks.sh
