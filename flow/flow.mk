FLOW_BUILD    ?= build/flow
FLOW_THREADS  ?= 6
FLOW_HOME     ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
FLOW_LOGS     := $(FLOW_BUILD)/logs
FLOW_ORFS     := $(FLOW_BUILD)/orfs
FLOW_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_ENV      := PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_BUILD=$(abspath $(FLOW_BUILD)) NUM_CORES=$(FLOW_THREADS)
FLOW_KIT      := flow/scripts/kit.tcl

# the platform overwrites DONT_USE_CELLS from the design's config, so it is given on the command line;
# DFFHQx4 has no scan twin, and scan and clock-gate cells come only from the swap and the RTL
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: FLOW_FORCE flow-synth flow-floorplan flow-tapcell flow-scan-swap flow-pdn flow-global-place \
        flow-scan-stitch flow-resize flow-detail-place flow-check flow-floorplan-check flow-early flow-ci flow-clean
FLOW_FORCE:

# content stamps: a stage's stamp holds the hashes of its inputs and the stamp of the stage before, and is
# rewritten only when that text changes, so a stage reruns on changed content and never on a newer date
define flow_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call flow_openroad,SCRIPT,LOG[,ENVIRONMENT])
define flow_openroad
	@mkdir -p $(FLOW_LOGS)
	@echo "openroad $(1) > $(FLOW_LOGS)/$(2).log"
	@start=$$(date +%s); \
	$(FLOW_ENV) $(3) openroad -no_init -threads $(FLOW_THREADS) -exit $(1) > $(FLOW_LOGS)/$(2).log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/$(2).log; echo "$(2) failed, see $(FLOW_LOGS)/$(2).log"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# synthesis
FLOW_SYNTH_RESULT := $(abspath $(FLOW_ORFS))/results/asap7/safflower_its/base/1_2_yosys.v

$(FLOW_STAMPS)/synth.sum: FLOW_FORCE
	$(call flow_stamp,design.json flow/config.mk $(FLOW_RTL),$(FLOW_DONT_USE) $(FLOW_HOME))

$(FLOW_BUILD)/synth/safflower_its.v: $(FLOW_STAMPS)/synth.sum
	rm -rf $(FLOW_ORFS)
	@mkdir -p $(FLOW_LOGS) $(@D)
	@echo "orfs synthesis > $(FLOW_LOGS)/1_synth.log"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(FLOW_ORFS)) NUM_CORES=$(FLOW_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
	  $(FLOW_SYNTH_RESULT) > $(FLOW_LOGS)/1_synth.log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/1_synth.log; exit 1; }; \
	echo "synthesis: $$(( $$(date +%s) - start )) s"
	cp $(FLOW_SYNTH_RESULT) $@
	cp $(abspath $(FLOW_ORFS))/reports/asap7/safflower_its/base/synth_stat.txt $(FLOW_BUILD)/synth/synth_stat.txt

flow-synth: $(FLOW_BUILD)/synth/safflower_its.v

# $(call flow_stage,STAGE,SCRIPT,PREVIOUS_STAMP,PREVIOUS_OUTPUT,OUTPUT,EXTRA_INPUTS)
define flow_stage
$(FLOW_STAMPS)/$(1).sum: FLOW_FORCE | $(3)
	$$(call flow_stamp,$(3) $(FLOW_KIT) flow/scripts/$(2).tcl $(6),$(FLOW_PLATFORM))

$(FLOW_BUILD)/$(5).odb: $(FLOW_STAMPS)/$(1).sum | $(4)
	$$(call flow_openroad,flow/scripts/$(2).tcl,$(5))
endef

$(eval $(call flow_stage,floorplan,floorplan,$(FLOW_STAMPS)/synth.sum,$(FLOW_BUILD)/synth/safflower_its.v,2_1_floorplan,))
$(eval $(call flow_stage,tapcell,tapcell,$(FLOW_STAMPS)/floorplan.sum,$(FLOW_BUILD)/2_1_floorplan.odb,2_2_tapcell,))
$(eval $(call flow_stage,scan_swap,scan_swap,$(FLOW_STAMPS)/tapcell.sum,$(FLOW_BUILD)/2_2_tapcell.odb,2_3_scan_swap,))
$(eval $(call flow_stage,pdn,pdn,$(FLOW_STAMPS)/scan_swap.sum,$(FLOW_BUILD)/2_3_scan_swap.odb,2_floorplan,))
$(eval $(call flow_stage,global_place,global_place,$(FLOW_STAMPS)/pdn.sum,$(FLOW_BUILD)/2_floorplan.odb,3_1_global_place,flow/constraints/func.sdc))
$(eval $(call flow_stage,scan_stitch,scan_stitch,$(FLOW_STAMPS)/global_place.sum,$(FLOW_BUILD)/3_1_global_place.odb,3_2_scan_stitch,))
$(eval $(call flow_stage,resize,resize,$(FLOW_STAMPS)/scan_stitch.sum,$(FLOW_BUILD)/3_2_scan_stitch.odb,3_3_resize,flow/constraints/func.sdc))
$(eval $(call flow_stage,detail_place,detail_place,$(FLOW_STAMPS)/resize.sum,$(FLOW_BUILD)/3_3_resize.odb,3_place,flow/constraints/func.sdc))

flow-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
flow-tapcell: $(FLOW_BUILD)/2_2_tapcell.odb
flow-scan-swap: $(FLOW_BUILD)/2_3_scan_swap.odb
flow-pdn: $(FLOW_BUILD)/2_floorplan.odb
flow-global-place: $(FLOW_BUILD)/3_1_global_place.odb
flow-scan-stitch: $(FLOW_BUILD)/3_2_scan_stitch.odb
flow-resize: $(FLOW_BUILD)/3_3_resize.odb
flow-detail-place: $(FLOW_BUILD)/3_place.odb

# checks on the placed design: constraints, macros and supplies, then the floorplan and scan targets
flow-check: $(FLOW_BUILD)/3_place.odb
	$(call flow_openroad,flow/scripts/check_constraints.tcl,check_constraints_func,FLOW_MODE=func)
	$(call flow_openroad,flow/scripts/check_constraints.tcl,check_constraints_shift,FLOW_MODE=shift)
	$(call flow_openroad,flow/scripts/check_layout.tcl,check_layout)

flow-floorplan-check: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) tests/check_floorplan.sh $(FLOW_BUILD)

flow-early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/safflower_its.toml --early $(FLOW_BUILD)/3_place.odb

flow-ci: flow-check flow-floorplan-check flow-early

flow-clean:
	rm -rf $(FLOW_BUILD)
