.PHONY: ci checks

# CI
ci:
	MAKE="$(MAKE)" scripts/ci.sh
