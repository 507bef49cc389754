SIGNOFF_CONFIG := signoff/safflower_its.toml
BUILD          := build
CHECK_THREADS  ?= 8

.PHONY: all ci check model picture signoff clean

all: ci

-include flow/flow.mk

# sign-off groups that need only the sources
check:
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS) --only lock,design,bench,coverage,mutants

# what every landing runs: the source checks, then the flow through placement and its checks
ci: check flow-ci

# Murphi models of the ordering protocol, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model/murphi

# layout picture for the README, from the placed database unless PICTURE_DB names another
PICTURE_DB ?= $(BUILD)/flow/3_place.odb
picture: $(PICTURE_DB)
	PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_DEF=$(abspath $(BUILD))/picture.def \
	  openroad -no_init -exit flow/scripts/write_def.tcl > $(BUILD)/picture.log 2>&1
	FLOW_PLATFORM=$(FLOW_HOME)/platforms/asap7 $(or $(PYTHON_EXE),python3) flow/scripts/picture.py \
	  $(BUILD)/picture.def doc/images/placed.png >> $(BUILD)/picture.log 2>&1

# every stage that is scripted so far, then the whole sign-off
signoff: flow-detail-place
	signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS)

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/murphi
