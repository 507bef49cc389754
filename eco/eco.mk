ECO_BUILD ?= build/eco
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_FROZEN  := design.json $(shell find rtl tb model macros -type f | sort)

.PHONY: eco-clock-wiring-faults eco-handoff-diff eco-picture eco-frozen-except eco-frozen-check eco-sources eco-check eco-synth eco-import eco-route eco-repair eco-reroute eco-final eco-netsim eco-stage-slack eco-ir-assumed eco-targets eco-import-check signoff-eco ECO_FORCE
ECO_FORCE:

# the frozen sources and the patches by content, so that the copy is made again only when one of them changes
$(ECO_BUILD)/stamps/sources.sum: ECO_FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_FROZEN) $(ECO_PATCHES) eco/eco.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patched copy of the RTL, testbench, reference model and macro models; its design.json names the copy's files
# from the project root, where sign-off runs
$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl tb model macros $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  test -s $$patch || { echo "$$patch is empty"; exit 1; }; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	python3 eco/relocate.py $(ECO_SRC)/design.json $(ECO_SRC)

eco-sources: $(ECO_SRC)/design.json

# sign-off's source checks on the patched RTL and testbench, as CI runs them
ECO_CONFIG := signoff/safflower_its_eco.toml
eco-check: eco-sources
	signoff run $(ECO_CONFIG) -j $(CHECK_THREADS) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff_check

# synthesis of the patched RTL with the frozen design's settings
ECO_ORFS   := $(ECO_BUILD)/orfs
ECO_SYNTH  := $(ECO_BUILD)/synth/safflower_its.v
ECO_START  ?= $(FLOW_FINAL).odb
ECO_THREADS ?= $(FLOW_THREADS)
# the ECO runs beside the block's part of make signoff (4 threads), at fixed thread counts so that it repeats exactly
ECO_ROUTE_THREADS ?= 10
# the units whose RTL the patch changes, by instance name; the top only wires them together
ECO_SCOPE  := u_tc. u_lookup. u_csr.
# tracks kept free beside the named clock nets in every route of the ECO, one beside every other clock net. With
# one beside the clk port net, run 024's held route left it 0.65 fF over its block coupling
ECO_KEEPOUT_TRACKS ?= clk=2 cfg_clk=2 clknet_0_clk_regs=2
ECO_ENV     = ECO_SCOPE="$(ECO_SCOPE)" PLATFORM_DIR=$(FLOW_PLATFORM) ECO_BUILD=$(abspath $(ECO_BUILD)) FLOW_BUILD=$(abspath $(ECO_BUILD)) NUM_CORES=$(ECO_THREADS) ECO_KEEPOUT_TRACKS="$(ECO_KEEPOUT_TRACKS)" ECO_START_DB=$(abspath $(ECO_START))
ECO_SYNTH_RESULT := $(abspath $(ECO_ORFS))/results/asap7/safflower_its/base/1_2_yosys.v

$(ECO_BUILD)/stamps/synth.sum: ECO_FORCE | $(ECO_SRC)/design.json
	$(call flow_stamp,$(ECO_SRC)/rtl/*.v flow/config.mk,$(FLOW_DONT_USE) $(FLOW_HOME))

$(ECO_SYNTH): $(ECO_BUILD)/stamps/synth.sum
	rm -rf $(ECO_ORFS)
	@mkdir -p $(ECO_BUILD)/logs $(@D)
	@echo "orfs synthesis of the patched RTL > $(ECO_BUILD)/logs/1_synth.log"
	@start=$$(date +%s); \
	files=$$(python3 -c "import json, os; print(' '.join(os.path.abspath(f) for f in json.load(open('$(ECO_SRC)/design.json'))['files']))"); \
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(abspath $(ECO_ORFS)) NUM_CORES=$(ECO_THREADS) "DONT_USE_CELLS=$(FLOW_DONT_USE)" \
	  "VERILOG_FILES=$$files" $(ECO_SYNTH_RESULT) > $(ECO_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "eco synthesis: $$(( $$(date +%s) - start )) s"
	cp $(ECO_SYNTH_RESULT) $@
	cp $(abspath $(ECO_ORFS))/reports/asap7/safflower_its/base/synth_stat.txt $(ECO_BUILD)/synth/synth_stat.txt

$(ECO_BUILD)/synth/safflower_its.json: $(ECO_SYNTH)
	yosys -q -p "read_verilog $<; write_json $@"

eco-synth: $(ECO_BUILD)/synth/safflower_its.json

# $(call eco_openroad,SCRIPT,LOG[,ENVIRONMENT])
define eco_openroad
	@mkdir -p $(ECO_BUILD)/logs
	@echo "openroad $(1) > $(ECO_BUILD)/logs/$(2).log"
	@start=$$(date +%s); \
	$(ECO_ENV) $(3) openroad -no_init -threads $(ECO_THREADS) -exit $(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/$(2).log; echo "$(2) failed, see $(ECO_BUILD)/logs/$(2).log"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# $(call eco_python,SCRIPT,LOG,PREFIX): a stage script under openroad -python on the route's threads, then its
# own lines and the held route's from the log
define eco_python
	@mkdir -p $(ECO_BUILD)/logs
	@echo "openroad -python $(1) > $(ECO_BUILD)/logs/$(2).log"
	@start=$$(date +%s); \
	$(ECO_ENV) NUM_CORES=$(ECO_ROUTE_THREADS) \
	  openroad -python -threads $(ECO_ROUTE_THREADS) -exit $(1) > $(ECO_BUILD)/logs/$(2).log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/$(2).log; echo "$(2) failed, see $(ECO_BUILD)/logs/$(2).log"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
	@grep '^$(3):\|^eco_hold:' $(ECO_BUILD)/logs/$(2).log
endef

# $(call eco_clock_wiring,STAGE): fails when a clock net that the patch did not touch has other wires than in
# the closed block
define eco_clock_wiring
	@openroad -python -exit flow/scripts/eco_clock_wiring.py $(1) $(abspath $(ECO_START)) $(abspath $(ECO_BUILD))/$(1).odb \
	  $(abspath $(ECO_BUILD))/reports/eco_clock_nets_touched.txt > $(ECO_BUILD)/logs/$(1)_clock_wiring.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/logs/$(1)_clock_wiring.log; mv $(ECO_BUILD)/$(1).odb $(ECO_BUILD)/$(1).rejected.odb; exit 1; }
	@grep '^eco_clock_wiring:' $(ECO_BUILD)/logs/$(1)_clock_wiring.log
endef

# the same check on the reroute stage's database with one wire of an untouched clock net moved by a track, which
# must fail
eco-clock-wiring-faults: $(ECO_BUILD)/3_reroute.odb
	@if openroad -python -exit flow/scripts/eco_clock_wiring.py planted $(abspath $(ECO_START)) $(abspath $<) \
	  $(abspath $(ECO_BUILD))/reports/eco_clock_nets_touched.txt --plant clknet_0_clk_regs > $(ECO_BUILD)/logs/clock_wiring_faults.log 2>&1; then \
	  echo "a moved clknet_0_clk_regs wire was taken as the block's"; exit 1; \
	else grep '^eco_clock_wiring: planted: untouched' $(ECO_BUILD)/logs/clock_wiring_faults.log \
	  && echo "planted clknet_0_clk_regs wire: reported, as it must be"; fi

# cones of the changed registers and macro inputs copied into the closed database, dead gates removed
$(ECO_BUILD)/stamps/import.sum: ECO_FORCE | $(ECO_BUILD)/stamps/synth.sum
	$(call flow_stamp,$(ECO_BUILD)/stamps/synth.sum $(FLOW_STAMPS)/final.sum flow/scripts/eco_import.py,$(ECO_START))

$(ECO_BUILD)/1_import.odb: $(ECO_BUILD)/stamps/import.sum | $(ECO_BUILD)/synth/safflower_its.json
	@mkdir -p $(ECO_BUILD)/logs
	@echo "openroad -python flow/scripts/eco_import.py > $(ECO_BUILD)/logs/1_import.log"
	@ECO_SCOPE="$(ECO_SCOPE)" PLATFORM_DIR=$(FLOW_PLATFORM) ECO_START_DB=$(abspath $(ECO_START)) ECO_NETLIST_JSON=$(abspath $(ECO_BUILD))/synth/safflower_its.json \
	  ECO_OUT_DB=$(abspath $@) ECO_REPORT_DIR=$(abspath $(ECO_BUILD))/reports \
	  openroad -python -exit flow/scripts/eco_import.py > $(ECO_BUILD)/logs/1_import.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/1_import.log; exit 1; }
	@grep '^eco_import:' $(ECO_BUILD)/logs/1_import.log | grep -v changed

eco-import: $(ECO_BUILD)/1_import.odb

# the patch on the closed database, its new cells legalized among locked ones and the touched nets routed again
$(ECO_BUILD)/stamps/route.sum: ECO_FORCE | $(ECO_BUILD)/stamps/import.sum
	$(call flow_stamp,$(ECO_BUILD)/stamps/import.sum $(FLOW_KIT) flow/scripts/corners.tcl flow/scripts/eco_route.py flow/scripts/eco_hold.py flow/scripts/eco_keepout.py flow/scripts/eco_clock_wiring.py flow/constraints/func.sdc,$(FLOW_PLATFORM) $(ECO_KEEPOUT_TRACKS))

$(ECO_BUILD)/2_route.odb: $(ECO_BUILD)/stamps/route.sum | $(ECO_BUILD)/synth/safflower_its.json
	@mkdir -p $(ECO_BUILD)/logs
	@echo "openroad -python flow/scripts/eco_route.py > $(ECO_BUILD)/logs/2_route.log"
	@start=$$(date +%s); \
	$(ECO_ENV) NUM_CORES=$(ECO_ROUTE_THREADS) ECO_START_DB=$(abspath $(ECO_START)) ECO_LOG=$(ECO_BUILD)/logs/2_route.log \
	  ECO_NETLIST_JSON=$(abspath $(ECO_BUILD))/synth/safflower_its.json \
	  openroad -python -threads $(ECO_ROUTE_THREADS) -exit flow/scripts/eco_route.py > $(ECO_BUILD)/logs/2_route.log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/2_route.log; echo "2_route failed, see $(ECO_BUILD)/logs/2_route.log"; exit 1; }; \
	echo "2_route: $$(( $$(date +%s) - start )) s"
	@grep '^eco_import:\|^eco_route:' $(ECO_BUILD)/logs/2_route.log | grep -v ' changed '
	$(call eco_clock_wiring,2_route)

# extraction, then the flow's repair of setup and hold on the new and resized cells, and their nets routed again
$(ECO_BUILD)/stamps/repair.sum: ECO_FORCE | $(ECO_BUILD)/stamps/route.sum
	$(call flow_stamp,$(ECO_BUILD)/stamps/route.sum $(FLOW_KIT) flow/scripts/extract.tcl flow/scripts/eco_repair.py flow/scripts/eco_hold.py flow/scripts/eco_keepout.py flow/scripts/corners.tcl flow/constraints/func.sdc,$(FLOW_PLATFORM) $(ECO_KEEPOUT_TRACKS))

$(ECO_BUILD)/3_repair.odb: $(ECO_BUILD)/stamps/repair.sum | $(ECO_BUILD)/2_route.odb
	$(call eco_openroad,flow/scripts/extract.tcl,2_extract,EXTRACT_DB=$(abspath $(ECO_BUILD)/2_route.odb) EXTRACT_SPEF=$(abspath $(ECO_BUILD)/2_route.spef))
	$(call eco_python,flow/scripts/eco_repair.py,3_repair,eco_repair)
	$(call eco_clock_wiring,3_repair)

# one detailed route of the whole block with every net ordinary, on the global routes that the database keeps,
# so that the router judges corner spacing between all wires (flow/scripts/eco_reroute.py gives the reason)
$(ECO_BUILD)/stamps/reroute.sum: ECO_FORCE | $(ECO_BUILD)/stamps/repair.sum
	$(call flow_stamp,$(ECO_BUILD)/stamps/repair.sum $(FLOW_KIT) flow/scripts/extract.tcl flow/scripts/eco_reroute.py flow/scripts/eco_hold.py flow/scripts/eco_keepout.py flow/scripts/corners.tcl flow/constraints/func.sdc,$(FLOW_PLATFORM) $(ECO_KEEPOUT_TRACKS))

$(ECO_BUILD)/3_reroute.odb: $(ECO_BUILD)/stamps/reroute.sum | $(ECO_BUILD)/3_repair.odb
	$(call eco_python,flow/scripts/eco_reroute.py,3_reroute,eco_reroute)
	$(call eco_clock_wiring,3_reroute)

# final database, DEF, parasitics and GDS, written by the flow's own final stage and stream
ECO_FINAL := $(ECO_BUILD)/final/safflower_its

$(ECO_BUILD)/stamps/final.sum: ECO_FORCE | $(ECO_BUILD)/stamps/reroute.sum
	$(call flow_stamp,$(ECO_BUILD)/stamps/reroute.sum $(FLOW_KIT) flow/scripts/final.tcl flow/scripts/corners.tcl flow/constraints/func.sdc,$(FLOW_PLATFORM))

$(ECO_FINAL).odb: $(ECO_BUILD)/stamps/final.sum | $(ECO_BUILD)/3_reroute.odb
	$(call eco_openroad,flow/scripts/final.tcl,4_final,FLOW_FINAL_FROM=3_reroute)

$(ECO_FINAL).gds: $(ECO_FINAL).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/final/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(ECO_BUILD)/final
	@echo "klayout def2stream > $(ECO_BUILD)/logs/5_gds.log"
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=safflower_its -rd in_def=$(ECO_FINAL).def \
	  -rd in_files="$(FLOW_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(ECO_BUILD)/final/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/logs/5_gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/5_gds.log; rm -f $@; exit 1; }

# the picture of the ECO's final database at the README's size, with the cells that the ECO's stages added in red
eco-picture: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory picture PICTURE_DB=$(ECO_FINAL).odb PICTURE_PNG=doc/images/eco.png PICTURE_SIZE=1000x500 \
	  PICTURE_MARK_CELLS="$(abspath $(ECO_BUILD))/reports/eco_cells.txt $(abspath $(ECO_BUILD))/reports/eco_repair_cells.txt $(abspath $(ECO_BUILD))/reports/eco_reroute_cells.txt"

eco-route: $(ECO_BUILD)/2_route.odb
eco-repair: $(ECO_BUILD)/3_repair.odb
eco-reroute: $(ECO_BUILD)/3_reroute.odb
eco-final: $(ECO_FINAL).gds

# the project's own checks on the ECO's final database: scan shift through every chain, the four-state
# simulation, the edge-6 stage (held to positive slack, since the check now sits in it) and the drop by region
ECO_SIGNOFF := $(BUILD)/signoff/safflower_its_eco
eco-netsim: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory scan-shift four-state NETLIST_DB=$(ECO_FINAL).odb NETSIM_BUILD=$(ECO_BUILD)/netsim \
	  NETSIM_FOUR_STATE_ARGS=+expected_id=5af12002

eco-stage-slack: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory stage-slack STAGE_DB=$(ECO_FINAL).odb STAGE_PARASITICS=$(ECO_SIGNOFF)/parasitics \
	  STAGE_OUT=$(ECO_BUILD)/stage_slack STAGE_MIN_PS=0 \
	  STAGE_ENDPOINTS="u_tc.lookup_hit* u_tc.lookup_intid* u_tc.lookup_collection* u_tc.lookup_bad*" \
	  STAGE_REPORTED="u_tc.update_way* u_tc.update_bad* u_tc.victim* u_tc.sweep_match*"

eco-ir-assumed: $(ECO_FINAL).odb
	$(MAKE) --no-print-directory ir-assumed IR_ASSUMED=$(ECO_BUILD)/assumed_power IR_ASSUMED_CONFIG=$(ECO_CONFIG) \
	  IR_ASSUMED_DEF=$(ECO_FINAL).def

eco-targets: $(ECO_FINAL).odb
	$(FLOW_ENV) FLOORPLAN_DB=$(abspath $(ECO_FINAL).odb) openroad -no_init -exit tests/check_floorplan.tcl

# the import on known input: the frozen design's own netlist must leave the closed database unchanged, and the
# same netlist with one gate changed must not
ECO_SELF := $(ECO_BUILD)/import_check
eco-import-check:
	@mkdir -p $(ECO_SELF)
	yosys -q -p "read_verilog $(FLOW_BUILD)/synth/safflower_its.v; write_json $(ECO_SELF)/frozen.json"
	python3 tests/cases/eco_import_faults.py $(ECO_SELF)/frozen.json $(ECO_SELF)/planted.json
	@for case in frozen planted; do \
	  ECO_SCOPE="u_ gen_" PLATFORM_DIR=$(FLOW_PLATFORM) ECO_START_DB=$(abspath $(ECO_START)) \
	    ECO_NETLIST_JSON=$(abspath $(ECO_SELF))/$$case.json ECO_OUT_DB=$(abspath $(ECO_SELF))/$$case.odb \
	    ECO_REPORT_DIR=$(abspath $(ECO_SELF))/$$case openroad -python -exit flow/scripts/eco_import.py \
	    > $(ECO_SELF)/$$case.log 2>&1 || { tail -20 $(ECO_SELF)/$$case.log; exit 1; }; \
	  grep '^eco_import: [0-9]' $(ECO_SELF)/$$case.log; \
	done
	@grep -q 'unchanged, 0 changed' $(ECO_SELF)/frozen.log && grep -q '^eco_import: 0 cells added' $(ECO_SELF)/frozen.log \
	  || { echo "the frozen netlist changed the closed database"; exit 1; }
	@if grep -q 'unchanged, 0 changed' $(ECO_SELF)/planted.log; then echo "the planted gate was not found"; exit 1; \
	  else echo "planted gate: reported as a change, as it must be"; fi

# the [frozen] table of the ECO's sign-off configuration, from the start cells that the ECO stages report removing or
# moving, and the check that the committed table agrees with the reports (part of signoff-eco)
ECO_FROZEN_TABLE := signoff/safflower_its_eco.frozen.toml
eco-frozen-except: eco-final
	python3 eco/frozen_except.py $(ECO_BUILD)/reports $(ECO_FROZEN_TABLE)

eco-frozen-check: eco-final
	python3 eco/frozen_except.py $(ECO_BUILD)/reports $(ECO_FROZEN_TABLE) --check
	@sed '0,/^  ._[0-9]*_.,$$/{//d}' $(ECO_FROZEN_TABLE) > $(ECO_BUILD)/frozen_planted.toml
	@cmp -s $(ECO_FROZEN_TABLE) $(ECO_BUILD)/frozen_planted.toml && { echo "no removed cell to take out of the planted table"; exit 1; } || true
	@if python3 eco/frozen_except.py $(ECO_BUILD)/reports $(ECO_BUILD)/frozen_planted.toml --check > /dev/null 2>&1; then \
	  echo "a table without its first removed cell was taken as agreeing"; exit 1; \
	else echo "planted table without its first removed cell: reported as differing, as it must be"; fi

# the ECO's port timing against the block's, from the flat comparisons of both hand-off builds
# (doc/integration.rst, Parity ECO), and a planted comparison without one port, which must be reported
eco-handoff-diff:
	python3 flow/scripts/handoff_diff.py $(BUILD)/handoff $(ECO_BUILD)/handoff
	@rm -rf $(ECO_BUILD)/handoff_diff_planted && mkdir -p $(ECO_BUILD)/handoff_diff_planted
	@cp $(ECO_BUILD)/handoff/compare_*_flat.csv $(ECO_BUILD)/handoff_diff_planted/
	@sed -i '/^m_axi_arready,/d' $(ECO_BUILD)/handoff_diff_planted/compare_func_TT_flat.csv
	@if python3 flow/scripts/handoff_diff.py $(BUILD)/handoff $(ECO_BUILD)/handoff_diff_planted > /dev/null; then \
	  echo "a comparison without m_axi_arready was taken"; exit 1; \
	else echo "planted comparison without m_axi_arready: reported, as it must be"; fi

# the ECO to GDS, its sign-off run with the same limits, the project's own checks and its hand-off views. The
# sign-off run goes beside the own checks and the hand-off views, which read the flow's own parasitics; the
# edge-6 stage and the clock comparison read sign-off's and follow it
signoff-eco: eco-final
	status=0; \
	$(MAKE) --no-print-directory eco-frozen-check || status=1; \
	$(MAKE) --no-print-directory eco-clock-wiring-faults || status=1; \
	signoff run $(ECO_CONFIG) -j $(CHECK_THREADS) $(SIGNOFF_ARGS) > $(ECO_BUILD)/signoff-run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory -k eco-targets eco-netsim eco-ir-assumed || status=1; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff HANDOFF_THREADS=2 HANDOFF_DB=$(ECO_FINAL).odb HANDOFF_BUILD=$(ECO_BUILD)/handoff \
	  HANDOFF_SPEF=$(ECO_FINAL).spef HANDOFF_GDS=$(ECO_FINAL).gds || status=1; \
	wait $$run || status=1; \
	echo "== ECO sign-off run (from $(ECO_BUILD)/signoff-run.log)"; cat $(ECO_BUILD)/signoff-run.log; \
	$(MAKE) --no-print-directory eco-stage-slack || status=1; \
	$(MAKE) --no-print-directory eco-clock-compare || status=1; \
	$(MAKE) --no-print-directory eco-clock-compare-faults || status=1; \
	$(MAKE) --no-print-directory eco-handoff-diff || status=1; \
	exit $$status
