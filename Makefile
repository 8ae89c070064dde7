FLOW := $(MAKE) -f flow/Makefile

.PHONY: synth floorplan pdn place check_floorplan check_floorplan_case

synth floorplan pdn place check_floorplan check_floorplan_case:
	$(FLOW) $@
