FLOW := $(MAKE) -f flow/Makefile

.PHONY: synth floorplan pdn place cts route eco finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case scan_mixed_case check_frozen check_frozen_case base_cells integration_tables r120 clock_report scan_sim_r120 mask_tree mask_synth mre_mask mre_r120_mask scan_sim_mre_mask scan_sim_mre_r120_mask check_frozen_mre_mask check_frozen_mre_r120_mask clock_report_mre_mask clock_report_mre_r120_mask

synth floorplan pdn place cts route eco finish power_sources views picture check_floorplan check_floorplan_case scan_sim scan_sim_case scan_mixed_case check_frozen check_frozen_case base_cells integration_tables r120 clock_report scan_sim_r120 mask_tree mask_synth mre_mask mre_r120_mask scan_sim_mre_mask scan_sim_mre_r120_mask check_frozen_mre_mask check_frozen_mre_r120_mask clock_report_mre_mask clock_report_mre_r120_mask:
	$(FLOW) $@

# LANDING CHECKS
.PHONY: ci
ci:
	tests/ci.sh

# SIGN-OFF
# Release 1.1 from a clean checkout: release 1.0's two revisions, whose final
# databases must keep release 1.0's sha256 (signoff/release-1.0.sha256), the
# port mask ECO on each, their views, the sign-off command on the two ECO'd
# revisions and the project's own checks of all four. Branches that do not
# depend on each other run side by side: the base's mask ECO and its sign-off
# beside the 120 MHz rounds, and the flow's stages keep their pinned thread
# counts. The base's mask sign-off runs beside build steps at five cores; the
# last sign-off (mre-r120-mask) has most of the machine to itself and takes
# ten, since its design rule check is the longest item. Every step runs to its end (-k),
# and the target fails when any step failed. Each step writes its start and
# end times to build/steps.log. It takes hours.
SIGNOFF_STEPS := signoff_mre_mask signoff_mre_r120_mask checks_base checks_r120 checks_mre_mask checks_mre_r120_mask release_1_0
STEP_LOG := build/steps.log
step_start = echo "$(1) start $$(date -u +%FT%TZ)" >> $(STEP_LOG)
step_end = echo "$(1) end $$(date -u +%FT%TZ) status $$status" >> $(STEP_LOG); exit $$status

.PHONY: signoff signoff_1_0 base_build r120_build mask_build mre_mask_build mre_r120_mask_build signoff_mre signoff_mre_r120 $(SIGNOFF_STEPS)
signoff:
	mkdir -p build
	echo "signoff start $$(date -u +%FT%TZ) commit $$(git rev-parse --short HEAD 2>/dev/null)" >> $(STEP_LOG)
	status=0; $(MAKE) -k -j 6 $(SIGNOFF_STEPS) || status=1; \
	$(call step_end,signoff)

# Release 1.0 alone, with the sign-off command on its two revisions.
signoff_1_0:
	mkdir -p build
	echo "signoff_1_0 start $$(date -u +%FT%TZ) commit $$(git rev-parse --short HEAD 2>/dev/null)" >> $(STEP_LOG)
	status=0; $(MAKE) -k -j 4 signoff_mre signoff_mre_r120 checks_base checks_r120 || status=1; \
	$(call step_end,signoff_1_0)

# BUILD STEPS
base_build:
	$(call step_start,base_build); status=0; $(FLOW) finish views || status=1; $(call step_end,base_build)

r120_build: base_build
	$(call step_start,r120_build); status=0; $(FLOW) r120 || status=1; $(call step_end,r120_build)

mask_build:
	$(call step_start,mask_build); status=0; $(FLOW) mask_synth || status=1; $(call step_end,mask_build)

mre_mask_build: base_build mask_build
	$(call step_start,mre_mask_build); status=0; $(FLOW) mre_mask || status=1; $(call step_end,mre_mask_build)

mre_r120_mask_build: r120_build mask_build
	$(call step_start,mre_r120_mask_build); status=0; $(FLOW) mre_r120_mask || status=1; $(call step_end,mre_r120_mask_build)

# SIGN-OFF STEPS
signoff_mre: base_build
	$(call step_start,signoff_mre); status=0; \
	signoff run signoff/mre.toml -j 4 --record || status=1; \
	$(call step_end,signoff_mre)

signoff_mre_r120: r120_build
	$(call step_start,signoff_mre_r120); status=0; \
	signoff run signoff/mre_r120.toml -j 4 --record || status=1; \
	$(call step_end,signoff_mre_r120)

signoff_mre_mask: mre_mask_build
	$(call step_start,signoff_mre_mask); status=0; \
	signoff run signoff/mre_mask.toml -j 5 --record || status=1; \
	$(call step_end,signoff_mre_mask)

signoff_mre_r120_mask: mre_r120_mask_build
	$(call step_start,signoff_mre_r120_mask); status=0; \
	signoff run signoff/mre_r120_mask.toml -j 10 --record || status=1; \
	$(call step_end,signoff_mre_r120_mask)

# KNOWN MISS
# STATUS.drain after two group writes with a later walk held (README, Open).
# Release 1.0's and 1.1's RTL fail it, so neither make ci nor make signoff runs it.
.PHONY: drain_case
drain_case:
	tests/drain/run.sh build/drain

# OWN CHECKS
# The base's; the four-state and latency benches read release 1.0's RTL.
checks_base: base_build
	$(call step_start,checks_base); status=0; \
	tests/size/run.sh build/mre/synth_cells.txt || status=1; \
	tests/xcheck/run.sh build/signoff/xcheck || status=1; \
	tests/latency/run.sh build/signoff/latency || status=1; \
	$(FLOW) check_floorplan check_floorplan_case || status=1; \
	$(FLOW) scan_sim scan_sim_case scan_mixed_case SCAN_STAGE=6_final || status=1; \
	$(call step_end,checks_base)

checks_r120: r120_build
	$(call step_start,checks_r120); status=0; \
	$(FLOW) check_frozen check_frozen_case || status=1; \
	$(FLOW) clock_report || status=1; \
	$(FLOW) scan_sim_r120 || status=1; \
	$(call step_end,checks_r120)

checks_mre_mask: mre_mask_build
	$(call step_start,checks_mre_mask); status=0; \
	$(FLOW) scan_sim_mre_mask check_frozen_mre_mask clock_report_mre_mask || status=1; \
	$(call step_end,checks_mre_mask)

checks_mre_r120_mask: mre_r120_mask_build
	$(call step_start,checks_mre_r120_mask); status=0; \
	$(FLOW) scan_sim_mre_r120_mask check_frozen_mre_r120_mask clock_report_mre_r120_mask || status=1; \
	$(call step_end,checks_mre_r120_mask)

# Release 1.0's sign-off stands for its two revisions only while their final
# databases are the ones that it signed off.
release_1_0: r120_build
	$(call step_start,release_1_0); status=0; \
	sha256sum --check signoff/release-1.0.sha256 || status=1; \
	$(call step_end,release_1_0)
