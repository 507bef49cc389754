FLOW_BUILD    ?= build/flow
FLOW_THREADS  ?= 6
FLOW_ROUTE_THREADS ?= 12
FLOW_HOME     ?= /opt/orfs/flow
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_STAMPS   := $(FLOW_BUILD)/stamps
FLOW_LOGS     := $(FLOW_BUILD)/logs
FLOW_ORFS     := $(FLOW_BUILD)/orfs
FLOW_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_ENV       = PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_BUILD=$(abspath $(FLOW_BUILD)) NUM_CORES=$(FLOW_THREADS)
FLOW_KIT      := flow/scripts/kit.tcl

# the platform overwrites DONT_USE_CELLS from the design's config, so it is given on the command line;
# DFFHQx4 has no scan twin, and scan and clock-gate cells come only from the swap and the RTL
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: FLOW_FORCE flow-synth flow-floorplan flow-tapcell flow-scan-swap flow-pdn flow-global-place \
        flow-scan-stitch flow-resize flow-detail-place flow-cts flow-global-route flow-detail-route flow-eco flow-final \
        flow-check flow-floorplan-check flow-early flow-ci flow-clean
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

$(eval $(call flow_stage,cts,cts,$(FLOW_STAMPS)/detail_place.sum,$(FLOW_BUILD)/3_place.odb,4_cts,flow/scripts/corners.tcl flow/constraints/func.sdc))
$(eval $(call flow_stage,global_route,global_route,$(FLOW_STAMPS)/cts.sum,$(FLOW_BUILD)/4_cts.odb,5_1_global_route,flow/scripts/corners.tcl flow/constraints/func.sdc))
$(eval $(call flow_stage,detail_route,detail_route,$(FLOW_STAMPS)/global_route.sum,$(FLOW_BUILD)/5_1_global_route.odb,5_2_route,))

# detailed routing is most of the run time, so it gets more threads; each stage repeats exactly at its own count
$(FLOW_BUILD)/5_2_route.odb: private override FLOW_THREADS := $(FLOW_ROUTE_THREADS)

# repair on the routed database against its extracted parasitics, then a route of the nets that it touched
$(FLOW_STAMPS)/eco.sum: FLOW_FORCE | $(FLOW_STAMPS)/detail_route.sum
	$(call flow_stamp,$(FLOW_STAMPS)/detail_route.sum $(FLOW_KIT) flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/repair_route.py flow/scripts/eco_hold.py flow/scripts/eco_keepout.py flow/scripts/corners.tcl flow/constraints/func.sdc,$(FLOW_PLATFORM))

# eco.tcl writes 5_3_eco.odb itself when nothing needs repair, else 5_3_unrouted.odb for repair_route.py, which
# routes the changed cells' nets with every other wire held (ECO_START_DB: the routed block, whose metal cuts
# back the keep-out beside held clock wires)
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_STAMPS)/eco.sum | $(FLOW_BUILD)/5_2_route.odb
	@rm -f $(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5_3_unrouted.odb
	@rm -rf $(FLOW_BUILD)/repair_rounds
	$(call flow_openroad,flow/scripts/extract.tcl,5_2_extract,EXTRACT_DB=$(abspath $(FLOW_BUILD)/5_2_route.odb) EXTRACT_SPEF=$(abspath $(FLOW_BUILD)/5_2_route.spef))
	$(call flow_openroad,flow/scripts/eco.tcl,5_3_eco)
	@if [ ! -f $@ ]; then \
	  echo "openroad -python flow/scripts/repair_route.py > $(FLOW_LOGS)/5_3_repair_route.log"; \
	  start=$$(date +%s); \
	  $(FLOW_ENV) ECO_START_DB=$(abspath $(FLOW_BUILD)/5_2_route.odb) ECO_BUILD=$(abspath $(FLOW_BUILD)) \
	    openroad -python -threads $(FLOW_THREADS) -exit flow/scripts/repair_route.py \
	    > $(FLOW_LOGS)/5_3_repair_route.log 2>&1 \
	    || { tail -40 $(FLOW_LOGS)/5_3_repair_route.log; echo "5_3_repair_route failed, see $(FLOW_LOGS)/5_3_repair_route.log"; exit 1; }; \
	  echo "5_3_repair_route: $$(( $$(date +%s) - start )) s"; \
	fi
	@test -f $@ || { echo "the repair stage wrote no $@"; exit 1; }

$(FLOW_BUILD)/5_3_eco.odb: private override FLOW_THREADS := $(FLOW_ROUTE_THREADS)

# final database, DEF and parasitics
FLOW_FINAL := $(FLOW_BUILD)/final/safflower_its

# FLOW_FINAL_FROM=5_2_route takes the detailed route without the repair stage
FLOW_FINAL_FROM ?= 5_3_eco
FLOW_FINAL_STAMP := $(FLOW_STAMPS)/$(if $(filter 5_2_route,$(FLOW_FINAL_FROM)),detail_route,eco).sum

$(FLOW_STAMPS)/final.sum: FLOW_FORCE | $(FLOW_FINAL_STAMP)
	$(call flow_stamp,$(FLOW_FINAL_STAMP) $(FLOW_KIT) flow/scripts/final.tcl flow/scripts/corners.tcl flow/constraints/func.sdc,$(FLOW_PLATFORM) $(FLOW_FINAL_FROM))

$(FLOW_FINAL).odb: $(FLOW_STAMPS)/final.sum | $(FLOW_BUILD)/$(FLOW_FINAL_FROM).odb
	$(call flow_openroad,flow/scripts/final.tcl,6_final,FLOW_FINAL_FROM=$(FLOW_FINAL_FROM))

# gds: the cells stay instances of the kit's layouts, and the fakerams, which ship no layout, stay empty
FLOW_GDS_CELLS := $(foreach vt,R L SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LEFS      := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(FLOW_PLATFORM)/lef/$(macro).lef)

# the technology file names its LEFs relative to the DEF, or the stream loses its vias
$(FLOW_FINAL).gds: $(FLOW_FINAL).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_BUILD)/final/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)/final
	@echo "klayout def2stream > $(FLOW_LOGS)/6_gds.log"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=safflower_its -rd in_def=$(FLOW_FINAL).def \
	  -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/final/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/6_gds.log; rm -f $@; exit 1; }

flow-floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
flow-tapcell: $(FLOW_BUILD)/2_2_tapcell.odb
flow-scan-swap: $(FLOW_BUILD)/2_3_scan_swap.odb
flow-pdn: $(FLOW_BUILD)/2_floorplan.odb
flow-global-place: $(FLOW_BUILD)/3_1_global_place.odb
flow-scan-stitch: $(FLOW_BUILD)/3_2_scan_stitch.odb
flow-resize: $(FLOW_BUILD)/3_3_resize.odb
flow-detail-place: $(FLOW_BUILD)/3_place.odb
flow-cts: $(FLOW_BUILD)/4_cts.odb
flow-global-route: $(FLOW_BUILD)/5_1_global_route.odb
flow-detail-route: $(FLOW_BUILD)/5_2_route.odb
flow-eco: $(FLOW_BUILD)/5_3_eco.odb
flow-final: $(FLOW_FINAL).gds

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
