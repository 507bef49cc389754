SIGNOFF_CONFIG := signoff/safflower_its.toml
BUILD          := build
CHECK_THREADS  ?= 8
SIGNOFF_ARGS   ?=

.PHONY: all ci check model picture congestion-picture targets ir-assumed signoff signoff-block signoff-release clean

all: ci

-include flow/flow.mk
-include flow/handoff.mk
-include tests/netlist.mk
-include tests/bench_depth.mk
-include flow/markers.mk

# sign-off groups that need only the sources
check:
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS) --only lock,design,bench,coverage,mutants

# what every landing runs: the source checks, then the flow through placement and its checks
ci: check flow-ci

# Murphi models of the ordering protocol, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi

# placement picture by unit, without the power grid, from the final database unless PICTURE_DB names another.
# PICTURE_MARK_CELLS names reports whose "added" cells are marked in red
PICTURE_DB         ?= $(BUILD)/flow/final/safflower_its.odb
PICTURE_PNG        ?= doc/images/block.png
PICTURE_SIZE       ?= 1600x800
PICTURE_MARK_CELLS ?=
PICTURE_OUT        ?= $(BUILD)/picture
PICTURE_NAME        = $(PICTURE_OUT)/$(basename $(notdir $(PICTURE_PNG)))
picture: $(PICTURE_DB)
	@mkdir -p $(PICTURE_OUT)
	@echo "openroad flow/scripts/write_def.tcl > $(PICTURE_NAME).log"
	@PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_OBJECTS=$(abspath $(PICTURE_NAME)).txt PICTURE_MARK_CELLS="$(PICTURE_MARK_CELLS)" \
	  openroad -no_init -exit flow/scripts/write_def.tcl > $(PICTURE_NAME).log 2>&1 \
	  || { tail -5 $(PICTURE_NAME).log; exit 1; }
	@$(or $(PYTHON_EXE),python3) flow/scripts/picture.py $(PICTURE_NAME).txt $(PICTURE_PNG) $(PICTURE_SIZE) \
	  >> $(PICTURE_NAME).log 2>&1 || { tail -5 $(PICTURE_NAME).log; exit 1; }
	@grep '^picture:' $(PICTURE_NAME).log

# congestion map of the block's global route, from the usage and capacity that the router keeps in the database
CONGESTION_DB  ?= $(BUILD)/flow/5_1_global_route.odb
CONGESTION_PNG ?= doc/images/block_congestion.png
congestion-picture: $(CONGESTION_DB)
	@mkdir -p $(PICTURE_OUT)
	@echo "openroad flow/scripts/congestion.tcl > $(PICTURE_OUT)/congestion.log"
	@CONGESTION_DB=$(abspath $(CONGESTION_DB)) PICTURE_OBJECTS=$(abspath $(PICTURE_OUT))/congestion.txt \
	  openroad -no_init -exit flow/scripts/congestion.tcl > $(PICTURE_OUT)/congestion.log 2>&1 \
	  || { tail -5 $(PICTURE_OUT)/congestion.log; exit 1; }
	@$(or $(PYTHON_EXE),python3) flow/scripts/picture.py $(PICTURE_OUT)/congestion.txt $(CONGESTION_PNG) $(PICTURE_SIZE) \
	  >> $(PICTURE_OUT)/congestion.log 2>&1 || { tail -5 $(PICTURE_OUT)/congestion.log; exit 1; }
	@grep '^congestion:\|^picture:' $(PICTURE_OUT)/congestion.log

# the floorplan, scan and layout targets that sign-off does not measure, on the final database
targets: $(FLOW_FINAL).odb
	$(FLOW_ENV) FLOORPLAN_DB=$(abspath $(FLOW_FINAL).odb) openroad -no_init -exit tests/check_floorplan.tcl

# static drop with the macros at the specification's assumed power alone, which stands in for the ir rows of
# signoff/pending: sign-off adds power.macro_mw to the power that the fakeram views state themselves.
# IR_ASSUMED_ARGS=--keep-power gives it the kit's views unchanged, on which it must fail
IR_ASSUMED        ?= $(BUILD)/assumed_power
IR_ASSUMED_CONFIG ?= $(SIGNOFF_CONFIG)
IR_ASSUMED_DEF    ?= $(FLOW_FINAL).def
ir-assumed: $(IR_ASSUMED_DEF)
	rm -rf $(IR_ASSUMED)
	python3 tests/assumed_power.py --platform $(FLOW_HOME)/platforms/asap7 --config $(IR_ASSUMED_CONFIG) --out $(IR_ASSUMED) $(IR_ASSUMED_ARGS)
	signoff run $(IR_ASSUMED)/safflower_its.toml -j $(CHECK_THREADS) --only power,ir --out $(IR_ASSUMED)/signoff || true
	python3 tests/assumed_power.py --judge $(IR_ASSUMED)/signoff/report.json
	python3 tests/ir_regions.py --def $(IR_ASSUMED_DEF) --platform $(FLOW_PLATFORM) --ir $(IR_ASSUMED)/signoff/ir \
	  > $(IR_ASSUMED)/regions.md && cat $(IR_ASSUMED)/regions.md
	@grep -v 'u_miss_buffer.u_slots.u_macro fakeregfile' $(IR_ASSUMED_DEF) > $(IR_ASSUMED)/missing_macro.def
	@if python3 tests/ir_regions.py --def $(IR_ASSUMED)/missing_macro.def --platform $(FLOW_PLATFORM) \
	  --ir $(IR_ASSUMED)/signoff/ir >/dev/null 2>&1; then echo "ir_regions passed a DEF without the miss buffer"; exit 1; \
	  else echo "ir_regions on a DEF without the miss buffer: failed as it must"; fi

# every stage from a clean checkout to gds, then the sign-off run with the own scripts and hand-off views (8 threads)
# beside the release bars (4 threads, output in $(BUILD)/release.log). Each part runs even when the other fails.
# The recipe fails if either did, and therefore also while the release run ends in anything but SIGNOFF PASS
# (make then exits with 2)
signoff: flow-final
	status=0; \
	$(MAKE) --no-print-directory signoff-release RELEASE_CONFIG=$(SIGNOFF_CONFIG) CHECK_THREADS=4 > $(BUILD)/release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory signoff-block CHECK_THREADS=8 || status=1; \
	wait $$release || status=1; \
	echo "== release bars (from $(BUILD)/release.log)"; cat $(BUILD)/release.log; \
	exit $$status

# sign-off's release bars on one configuration (RELEASE_CONFIG), in a folder of its own so that the sign-off run
# of the same configuration stays; it fails unless the verdict is SIGNOFF PASS
RELEASE_OUT    ?= $(BUILD)/release
RELEASE_CONFIG ?= $(SIGNOFF_CONFIG)
signoff-release:
	@mkdir -p $(RELEASE_OUT)
	@name=$(basename $(notdir $(RELEASE_CONFIG))); \
	echo "signoff run $(RELEASE_CONFIG) --release > $(RELEASE_OUT)/$$name.log"; \
	signoff run $(RELEASE_CONFIG) --release -j $(CHECK_THREADS) --out $(RELEASE_OUT)/$$name > $(RELEASE_OUT)/$$name.log 2>&1; \
	grep -E '^ *(FAIL|OPEN) ' $(RELEASE_OUT)/$$name.log; tail -n1 $(RELEASE_OUT)/$$name.log; \
	tail -n1 $(RELEASE_OUT)/$$name.log | grep -qx 'SIGNOFF PASS'

# the block's part of make signoff. The hand-off views are written three sessions at a time: each session, one
# mode at one corner, times every port at 13 transitions and 13 loads for its early and late view, about 500 s
HANDOFF_JOBS ?= 3
signoff-block: flow-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k targets scan-shift four-state netlist-faults ir-assumed stage-slack bench-depth \
	  stage-slack-faults || status=1; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff HANDOFF_THREADS=2 || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/murphi

# setup slack into the edge-6 registers of the translation cache at each corner, with sign-off's parasitics, held
# to the 150 ps that the plan keeps at SS for the parity check; the fill and sweep registers that the check also
# reaches are reported. STAGE_ENDPOINTS=u_tc.none* must fail, since it matches nothing
STAGE_DB          ?= $(FLOW_FINAL).odb
STAGE_PARASITICS  ?= $(BUILD)/signoff/safflower_its/parasitics
STAGE_OUT         ?= $(BUILD)/stage_slack
STAGE_MIN_PS      ?= 150
STAGE_ENDPOINTS   ?= u_tc.lookup_hit* u_tc.lookup_intid* u_tc.lookup_collection*
STAGE_REPORTED    ?= u_tc.update_way* u_tc.victim* u_tc.sweep_match*
stage-slack:
	@mkdir -p $(STAGE_OUT)
	@status=0; for corner in SS TT FF; do \
	  test -f $(STAGE_PARASITICS)/$$corner.spef || { echo "no $(STAGE_PARASITICS)/$$corner.spef: run sign-off first"; exit 1; }; \
	  echo "openroad flow/scripts/stage_slack.tcl > $(STAGE_OUT)/$$corner.log"; \
	  $(FLOW_ENV) STAGE_CORNER=$$corner STAGE_DB=$(abspath $(STAGE_DB)) STAGE_SPEF=$(abspath $(STAGE_PARASITICS))/$$corner.spef \
	    STAGE_MIN_PS=$(STAGE_MIN_PS) STAGE_ENDPOINTS="$(STAGE_ENDPOINTS)" STAGE_REPORTED="$(STAGE_REPORTED)" \
	    STAGE_MACROS='u_tc.gen_macro*.u_macro.u_macro' \
	    openroad -no_init -threads $(CHECK_THREADS) -exit flow/scripts/stage_slack.tcl > $(STAGE_OUT)/$$corner.log 2>&1 || status=1; \
	  grep -h '^stage\|Error' $(STAGE_OUT)/$$corner.log; \
	done; exit $$status

# the stage check on bad input: a group that matches nothing, and a bound that the stage cannot meet
stage-slack-faults:
	@if $(MAKE) --no-print-directory stage-slack STAGE_OUT=$(BUILD)/stage_slack_faults/none STAGE_ENDPOINTS='u_tc.none*' >/dev/null 2>&1; then \
	  echo "stage-slack passed with a group that matches nothing"; exit 1; else echo "group that matches nothing: failed as it must"; fi
	@if $(MAKE) --no-print-directory stage-slack STAGE_OUT=$(BUILD)/stage_slack_faults/bound STAGE_MIN_PS=2000 >/dev/null 2>&1; then \
	  echo "stage-slack passed a bound of 2000 ps"; exit 1; else echo "bound of 2000 ps: failed as it must"; fi
