HANDOFF_BUILD   ?= build/handoff
HANDOFF_DB      ?= build/flow/final/safflower_its.odb
HANDOFF_FINAL    = $(if $(filter build/flow/final/safflower_its.odb,$(HANDOFF_DB)),build/flow/final/safflower_its)
HANDOFF_SPEF    ?= $(if $(HANDOFF_FINAL),$(HANDOFF_FINAL).spef)
HANDOFF_GDS     ?= $(if $(HANDOFF_FINAL),$(HANDOFF_FINAL).gds)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_LOGS    := $(HANDOFF_BUILD)/logs
HANDOFF_ENV      = PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(HANDOFF_THREADS) \
                   HANDOFF_BUILD=$(abspath $(HANDOFF_BUILD)) HANDOFF_DB=$(abspath $(HANDOFF_DB)) \
                   HANDOFF_SPEF=$(if $(HANDOFF_SPEF),$(abspath $(HANDOFF_SPEF))) HANDOFF_GDS=$(if $(HANDOFF_GDS),$(abspath $(HANDOFF_GDS)))

.PHONY: handoff handoff-copies handoff-check handoff-faults handoff-compare handoff-clean HANDOFF_FORCE
HANDOFF_FORCE:

# $(call handoff_openroad,SCRIPT,LOG[,ENVIRONMENT])
define handoff_openroad
	@mkdir -p $(HANDOFF_LOGS)
	@echo "openroad $(1) > $(HANDOFF_LOGS)/$(2).log"
	@start=$$(date +%s); \
	$(HANDOFF_ENV) $(3) openroad -no_init -threads $(HANDOFF_THREADS) -exit $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	  || { tail -30 $(HANDOFF_LOGS)/$(2).log; echo "$(2) failed, see $(HANDOFF_LOGS)/$(2).log"; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

# inputs by content, so that a view is written again only when its database, parasitics or script change.
# The flow's outputs are never prerequisites here, because make would then start the flow.
$(HANDOFF_BUILD)/stamps/inputs.sum: HANDOFF_FORCE
	@test -f $(HANDOFF_DB) || { echo "no database $(HANDOFF_DB)"; exit 1; }
	@test -z "$(HANDOFF_SPEF)" || test -f $(HANDOFF_SPEF) || { echo "no parasitics $(HANDOFF_SPEF)"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(HANDOFF_DB) $(HANDOFF_SPEF) flow/scripts/handoff.tcl \
	    flow/scripts/handoff_probe.tcl flow/scripts/handoff_probe.sdc flow/constraints/func.sdc flow/constraints/shift.sdc; echo '$(FLOW_PLATFORM)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# timing views, an early and a late one for each mode and corner, written in one session from the block's own
# timing under the probe constraints
HANDOFF_MODES        := func shift
HANDOFF_MODE_CORNERS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LIBS         := $(foreach set,$(HANDOFF_MODE_CORNERS),$(foreach analysis,early late,$(HANDOFF_BUILD)/safflower_its_$(set)_$(analysis).lib))
handoff_mode          = $(word 1,$(subst _, ,$(1)))
handoff_corner        = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_BUILD)/safflower_its_%_early.lib $(HANDOFF_BUILD)/safflower_its_%_late.lib: $(HANDOFF_BUILD)/stamps/inputs.sum
	$(call handoff_openroad,flow/scripts/handoff.tcl,liberty_$*,HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_VIEW=$(call handoff_corner,$*))

# abstract, netlists, pin list and keep-out
$(HANDOFF_BUILD)/safflower_its.lef $(HANDOFF_BUILD)/safflower_its.v $(HANDOFF_BUILD)/safflower_its_power.v \
$(HANDOFF_BUILD)/safflower_its_pins.csv $(HANDOFF_BUILD)/safflower_its_keepout.txt &: $(HANDOFF_BUILD)/stamps/inputs.sum
	$(call handoff_openroad,flow/scripts/handoff.tcl,abstract,HANDOFF_VIEW=abstract)

# constraints by mode, resolved on the database
$(HANDOFF_BUILD)/func.sdc $(HANDOFF_BUILD)/shift.sdc: $(HANDOFF_BUILD)/%.sdc: $(HANDOFF_BUILD)/stamps/inputs.sum flow/constraints/%.sdc
	$(call handoff_openroad,flow/scripts/handoff.tcl,sdc_$*,HANDOFF_VIEW=sdc HANDOFF_MODE=$*)

# the final layout and parasitics are copied as they are. Another database has neither unless HANDOFF_GDS and
# HANDOFF_SPEF name them, and the check then reports them missing.

HANDOFF_VIEWS := $(HANDOFF_LIBS) \
                 $(foreach view,.lef .v _power.v _pins.csv _keepout.txt,$(HANDOFF_BUILD)/safflower_its$(view)) \
                 $(HANDOFF_BUILD)/func.sdc $(HANDOFF_BUILD)/shift.sdc

handoff-copies: $(HANDOFF_BUILD)/stamps/inputs.sum
	@rm -f $(HANDOFF_BUILD)/safflower_its.gds $(HANDOFF_BUILD)/safflower_its.spef
	@if [ -n "$(HANDOFF_GDS)" ] && [ -f $(HANDOFF_GDS) ]; then cp $(HANDOFF_GDS) $(HANDOFF_BUILD)/safflower_its.gds; \
	  echo "copied $(HANDOFF_GDS)"; else echo "no GDS for $(HANDOFF_DB): HANDOFF_GDS is '$(HANDOFF_GDS)'"; fi
	@if [ -n "$(HANDOFF_SPEF)" ]; then cp $(HANDOFF_SPEF) $(HANDOFF_BUILD)/safflower_its.spef; \
	  echo "copied $(HANDOFF_SPEF)"; else echo "no SPEF for $(HANDOFF_DB): HANDOFF_SPEF is empty"; fi

# read back, the power-free netlist with the func constraints and the parasitics, then the power netlist with
# the shift constraints, each time with the LEF, the pin list, the keep-out and every Liberty view
# $(call handoff_check_run,LOG,ENVIRONMENT)
define handoff_check_run
echo "openroad flow/scripts/handoff_check.tcl > $(HANDOFF_LOGS)/$(1).log"; \
start=$$(date +%s); $(HANDOFF_ENV) $(2) openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_check.tcl \
  > $(HANDOFF_LOGS)/$(1).log 2>&1 || status=1; \
grep -E '^(FAIL|SKIP)|^handoff_check' $(HANDOFF_LOGS)/$(1).log || { echo "$(1): no result, see $(HANDOFF_LOGS)/$(1).log"; status=1; }; \
echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# the GDS read in KLayout against the pin list, the keep-out and the netlist with supplies, with the kit's layer map
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_GDS_CHECK = $(HANDOFF_PYTHON) flow/scripts/handoff_gds.py --gds $(HANDOFF_BUILD)/safflower_its.gds \
  --pins $(HANDOFF_BUILD)/safflower_its_pins.csv --keepout $(HANDOFF_BUILD)/safflower_its_keepout.txt \
  --netlist $(HANDOFF_BUILD)/safflower_its_power.v --layer-map $(FLOW_PLATFORM)/KLayout/asap7.lyt

handoff-check: $(HANDOFF_VIEWS) handoff-copies
	@mkdir -p $(HANDOFF_LOGS)
	@status=0; \
	$(call handoff_check_run,check,HANDOFF_NETLIST=safflower_its.v HANDOFF_MODE=func); \
	$(call handoff_check_run,check_power,HANDOFF_NETLIST=safflower_its_power.v HANDOFF_MODE=shift); \
	echo "flow/scripts/handoff_gds.py > $(HANDOFF_LOGS)/check_gds.log"; \
	start=$$(date +%s); $(HANDOFF_GDS_CHECK) > $(HANDOFF_LOGS)/check_gds.log 2>&1 || status=1; \
	grep -E '^(FAIL|SKIP)|^handoff_gds' $(HANDOFF_LOGS)/check_gds.log || { echo "check_gds: no result, see $(HANDOFF_LOGS)/check_gds.log"; status=1; }; \
	echo "check_gds: $$(( $$(date +%s) - start )) s"; \
	exit $$status

# planted faults must each be reported, and must fail the check
handoff-faults: $(HANDOFF_VIEWS) handoff-copies $(HANDOFF_BUILD)/compare_func_TT_flat.csv
	@mkdir -p $(HANDOFF_LOGS)
	@echo "openroad flow/scripts/handoff_check.tcl with tests/cases/handoff_faults.tcl > $(HANDOFF_LOGS)/check_faults.log"
	@if $(HANDOFF_ENV) HANDOFF_NETLIST=safflower_its.v HANDOFF_MODE=func HANDOFF_CASE=$(abspath tests/cases/handoff_faults.tcl) \
	    openroad -no_init -threads $(HANDOFF_THREADS) -exit flow/scripts/handoff_check.tcl > $(HANDOFF_LOGS)/check_faults.log 2>&1; then \
	  echo "FAIL: the check passed with the planted faults"; exit 1; fi
	@status=0; \
	for item in $$(sed -n 's/^set expected_failures {\(.*\)}$$/\1/p' tests/cases/handoff_faults.tcl); do \
	  if grep -q "^FAIL $$item:" $(HANDOFF_LOGS)/check_faults.log; then echo "planted fault found: $$item"; \
	  else echo "FAIL: the planted $$item fault was not reported"; status=1; fi; \
	done; \
	echo "flow/scripts/handoff_gds.py with tests/cases/handoff_gds_faults.py > $(HANDOFF_LOGS)/check_gds_faults.log"; \
	if $(HANDOFF_GDS_CHECK) --case tests/cases/handoff_gds_faults.py > $(HANDOFF_LOGS)/check_gds_faults.log 2>&1; then \
	  echo "FAIL: the GDS check passed with the planted faults"; status=1; fi; \
	items=$$(sed -n 's/^expected_failures //p' $(HANDOFF_LOGS)/check_gds_faults.log); \
	[ -n "$$items" ] || { echo "FAIL: the GDS check did not run the planted faults"; status=1; }; \
	for item in $$items; do \
	  if grep -q "^FAIL $$item:" $(HANDOFF_LOGS)/check_gds_faults.log; then echo "planted GDS fault found: $$item"; \
	  else echo "FAIL: the planted GDS $$item fault was not reported"; status=1; fi; \
	done; \
	echo "flow/scripts/handoff_compare.tcl on a flat file without m_axi_arready and with no hold path at msg_valid > $(HANDOFF_LOGS)/compare_faults.log"; \
	mkdir -p $(HANDOFF_BUILD)/faults; \
	sed '/^m_axi_arready,/d; s/^\(msg_valid,input,clk,0,10,[^,]*\),.*$$/\1,none/' $(HANDOFF_BUILD)/compare_func_TT_flat.csv \
	  > $(HANDOFF_BUILD)/faults/compare_func_TT_flat.csv; \
	if $(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_VIEW=TT HANDOFF_PART=model HANDOFF_COMPARE_FLAT=$(abspath $(HANDOFF_BUILD))/faults/compare_func_TT_flat.csv \
	    HANDOFF_COMPARE_DIR=$(abspath $(HANDOFF_BUILD))/faults openroad -no_init -threads $(HANDOFF_THREADS) -exit \
	    flow/scripts/handoff_compare.tcl > $(HANDOFF_LOGS)/compare_faults.log 2>&1; then \
	  echo "FAIL: the comparison passed with a port missing and a hold path lost"; status=1; fi; \
	for fault in 'm_axi_arready from clk at 0 ps and 10 fF is not in' 'msg_valid hold from clk at 0 ps and 10 fF: model'; do \
	  if grep -q "^ERROR: $$fault" $(HANDOFF_LOGS)/compare_faults.log; then echo "planted comparison fault found: $$fault"; \
	  else echo "FAIL: the planted comparison fault '$$fault' was not reported"; status=1; fi; \
	done; \
	echo "flow/scripts/handoff_compare.tcl with tests/cases/handoff_compare_faults.tcl > $(HANDOFF_LOGS)/compare_optimistic.log"; \
	if $(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_VIEW=TT HANDOFF_PART=model HANDOFF_CASE=$(abspath tests/cases/handoff_compare_faults.tcl) \
	    HANDOFF_COMPARE_DIR=$(abspath $(HANDOFF_BUILD))/faults openroad -no_init -threads $(HANDOFF_THREADS) -exit \
	    flow/scripts/handoff_compare.tcl > $(HANDOFF_LOGS)/compare_optimistic.log 2>&1; then \
	  echo "FAIL: the comparison passed with optimistic views"; status=1; fi; \
	sed -n 's/^expected_failure //p' $(HANDOFF_LOGS)/compare_optimistic.log > $(HANDOFF_BUILD)/faults/compare_expected.txt; \
	[ -s $(HANDOFF_BUILD)/faults/compare_expected.txt ] || { echo "FAIL: the comparison did not run the planted optimistic views"; status=1; }; \
	while read -r item; do \
	  if grep -qF "FAIL $$item at " $(HANDOFF_LOGS)/compare_optimistic.log; then echo "planted optimistic view found: $$item"; \
	  else echo "FAIL: the planted optimistic $$item was not reported"; status=1; fi; \
	done < $(HANDOFF_BUILD)/faults/compare_expected.txt; \
	grep '^handoff_compare ' $(HANDOFF_LOGS)/compare_optimistic.log; \
	[ $$status -eq 0 ] && echo "handoff-faults: every planted fault reported"; exit $$status

# every mode's views against the block itself at each port, under the probe constraints. The pass stamp is made
# only when no slack of the views is above the block's by more than 0.5 ps, so that a failed comparison is run
# again and never left standing as a result.
$(HANDOFF_BUILD)/stamps/compare.sum: $(HANDOFF_BUILD)/stamps/inputs.sum HANDOFF_FORCE
	@{ cat $<; sha256sum flow/scripts/handoff_compare.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

HANDOFF_COMPARE := $(foreach set,$(HANDOFF_MODE_CORNERS),$(HANDOFF_BUILD)/stamps/compare_$(set).pass)

$(HANDOFF_BUILD)/compare_%_flat.csv: $(HANDOFF_BUILD)/stamps/compare.sum
	$(call handoff_openroad,flow/scripts/handoff_compare.tcl,compare_$*_flat,HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_VIEW=$(call handoff_corner,$*) HANDOFF_PART=flat)

$(HANDOFF_COMPARE): $(HANDOFF_BUILD)/stamps/compare_%.pass: $(HANDOFF_BUILD)/compare_%_flat.csv \
  $(HANDOFF_BUILD)/safflower_its_%_early.lib $(HANDOFF_BUILD)/safflower_its_%_late.lib \
  $(HANDOFF_BUILD)/safflower_its.lef $(HANDOFF_BUILD)/safflower_its.v
	@rm -f $@
	$(call handoff_openroad,flow/scripts/handoff_compare.tcl,compare_$*,HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_VIEW=$(call handoff_corner,$*) HANDOFF_PART=model)
	@touch $@

handoff-compare: $(HANDOFF_COMPARE)
	@status=0; for set in $(HANDOFF_MODE_CORNERS); do \
	  log=$(HANDOFF_LOGS)/compare_$$set.log; \
	  grep '^compare ' $$log; \
	  n=$$(grep -c '^compare ' $$log); \
	  [ "$$n" -eq 20 ] || { echo "compare_$$set: $$n of 20 summary lines"; status=1; }; \
	  grep '^handoff_compare .*: pass' $$log || { echo "compare_$$set: no pass line in $$log"; status=1; }; \
	done; exit $$status

handoff: handoff-check handoff-faults handoff-compare
	@ls -l $(HANDOFF_BUILD) | grep -v '^total\|^d'

handoff-clean:
	rm -rf $(HANDOFF_BUILD)
