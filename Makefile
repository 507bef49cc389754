SIGNOFF_CONFIG := signoff/safflower_its.toml
BUILD          := build
CHECK_THREADS  ?= 8
SIGNOFF_ARGS   ?=

.PHONY: all ci check model picture targets ir-assumed signoff clean

all: ci

-include flow/flow.mk
-include flow/handoff.mk
-include tests/netlist.mk

# sign-off groups that need only the sources
check:
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS) --only lock,design,bench,coverage,mutants

# what every landing runs: the source checks, then the flow through placement and its checks
ci: check flow-ci

# Murphi models of the ordering protocol, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi

# layout picture for the README, from the final database unless PICTURE_DB names another
PICTURE_DB ?= $(BUILD)/flow/final/safflower_its.odb
PICTURE_PNG ?= doc/images/routed.png
picture: $(PICTURE_DB)
	PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_DEF=$(abspath $(BUILD))/picture.def \
	  openroad -no_init -exit flow/scripts/write_def.tcl > $(BUILD)/picture.log 2>&1
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 $(or $(PYTHON_EXE),python3) flow/scripts/picture.py \
	  $(BUILD)/picture.def $(PICTURE_PNG) >> $(BUILD)/picture.log 2>&1

# the floorplan, scan and layout targets that sign-off does not measure, on the final database
targets: $(FLOW_FINAL).odb
	$(FLOW_ENV) FLOORPLAN_DB=$(abspath $(FLOW_FINAL).odb) openroad -no_init -exit tests/check_floorplan.tcl

# static drop with the macros at the specification's assumed power alone, which stands in for the ir rows of
# signoff/pending: sign-off adds power.macro_mw to the power that the fakeram views state themselves.
# IR_ASSUMED_ARGS=--keep-power gives it the kit's views unchanged, on which it must fail
IR_ASSUMED ?= $(BUILD)/assumed_power
ir-assumed: $(FLOW_FINAL).odb
	rm -rf $(IR_ASSUMED)
	python3 tests/assumed_power.py --platform $(FLOW_HOME)/platforms/asap7 --out $(IR_ASSUMED) $(IR_ASSUMED_ARGS)
	signoff run $(IR_ASSUMED)/safflower_its.toml -j $(CHECK_THREADS) --only power,ir --out $(IR_ASSUMED)/signoff || true
	python3 tests/assumed_power.py --judge $(IR_ASSUMED)/signoff/report.json

# every stage from a clean checkout to gds, the whole sign-off run, the project's own scripts and the hand-off
# views; each part runs even when an earlier one fails, and the target fails if any did
signoff: flow-final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k targets scan-shift four-state netlist-faults ir-assumed handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/murphi
