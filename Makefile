FLOW := $(MAKE) -f flow/Makefile

.PHONY: synth floorplan pdn place cts route finish views check_floorplan check_floorplan_case

synth floorplan pdn place cts route finish views check_floorplan check_floorplan_case:
	$(FLOW) $@

# LANDING CHECKS
.PHONY: ci
ci:
	tests/ci.sh
