NETLIST_DB       ?= build/flow/final/safflower_its.odb
NETSIM_BUILD     := build/netsim
NETSIM_THREADS   ?= 4
NETSIM_PLATFORM  := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
NETSIM_ENV       := PLATFORM_DIR=$(NETSIM_PLATFORM) FLOW_BUILD=$(abspath $(NETSIM_BUILD)) NUM_CORES=$(NETSIM_THREADS)
NETSIM_TIMEOUT   ?= 1200
NETSIM_PATTERN   ?= 256
NETSIM_CFG_PHASE ?= 0.3 3.7 9.9
NETSIM_RUN       := NETSIM_CELLS=$(NETSIM_BUILD)/asap7_cells.v NETSIM_MACROS="$(sort $(wildcard macros/*.v))" \
                    NETSIM_TIMEOUT=$(NETSIM_TIMEOUT) tests/netsim_run.sh
NETSIM_MODELS    := $(sort $(wildcard $(NETSIM_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v)) \
                    $(NETSIM_PLATFORM)/verilog/stdcell/empty.v

.PHONY: scan-shift four-state netlist-faults NETSIM_FORCE
NETSIM_FORCE:

# the kit models are for RVT only, so each is copied once for each threshold voltage. Flop and latch outputs get
# 10 ps, so that a register behind more zero-delay clock buffers than its neighbour cannot take the neighbour's new
# value. The gates that feed only the timing checks are dropped, since Icarus ignores those checks.
$(NETSIM_BUILD)/asap7_cells.v: $(NETSIM_MODELS)
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for model in $^; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	        -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #(0.01) (\1, \2);/' $$model \
	    | awk '/\/\/ Additional timing gates/ { skip = 1; next } /^\tspecify/ { skip = 0 } !skip'; \
	  done; \
	done > $@.new
	@test $$(grep -c 'buf #(0.01)' $@.new) -eq 69 || { echo "FAIL: the kit's flop models have changed"; exit 1; }
	@mv $@.new $@
	@echo "wrote $@"

# netlist and traced chains of NETLIST_DB, with a planted case applied after the trace or before it
define netsim_netlist
	@test -f $(NETLIST_DB) || { echo "FAIL: $(NETLIST_DB) is missing"; exit 1; }
	@mkdir -p $(@D)
	@echo "openroad tests/netlist_write.tcl $(NETLIST_DB) $(1) $(2) > $(@D)/netlist.log"
	@$(NETSIM_ENV) NETSIM_DB=$(abspath $(NETLIST_DB)) NETSIM_OUT=$(abspath $(@D)) NETSIM_CASE=$(1) NETSIM_TRACE_CASE=$(2) \
	  timeout $(NETSIM_TIMEOUT) openroad -no_init -threads $(NETSIM_THREADS) -exit tests/netlist_write.tcl \
	  > $(@D)/netlist.log 2>&1 || { grep -v '^\[INFO' $(@D)/netlist.log | tail -30; echo "FAIL: netlist of $(NETLIST_DB)"; exit 1; }
	@grep -q '^wrote .*safflower_its.v' $(@D)/netlist.log || { echo "FAIL: no netlist, see $(@D)/netlist.log"; exit 1; }
endef

$(NETSIM_BUILD)/intact/safflower_its.v: NETSIM_FORCE
	$(call netsim_netlist,)

$(NETSIM_BUILD)/scan_trace_faults/safflower_its.v: tests/cases/scan_trace_faults.tcl NETSIM_FORCE
	$(call netsim_netlist,,$<)

$(NETSIM_BUILD)/%/safflower_its.v: tests/cases/%.tcl NETSIM_FORCE
	$(call netsim_netlist,$<)

scan-shift: $(NETSIM_BUILD)/intact/safflower_its.v $(NETSIM_BUILD)/asap7_cells.v
	@grep '^scan flops\|^plain flop\|^chain\|^FAIL' $(NETSIM_BUILD)/intact/netlist.log
	@! grep -q '^FAIL' $(NETSIM_BUILD)/intact/netlist.log || { echo "FAIL: the chains of $(NETLIST_DB) do not trace"; exit 1; }
	@$(NETSIM_RUN) compile $(NETSIM_BUILD)/intact scan_shift_tb
	@$(NETSIM_RUN) pass $(NETSIM_BUILD)/intact scan_shift_tb scan_shift +pattern=$(NETSIM_PATTERN)

# the reset is released at the specification's minimum, with cfg_clk at several phases against it
# NETSIM_FOUR_STATE_ARGS: plusargs for the four-state run, such as +expected_id=5af12002 for an older revision
NETSIM_FOUR_STATE_ARGS ?=
four-state: $(NETSIM_BUILD)/intact/safflower_its.v $(NETSIM_BUILD)/asap7_cells.v
	@$(NETSIM_RUN) compile $(NETSIM_BUILD)/intact four_state_tb
	@status=0; for phase in $(NETSIM_CFG_PHASE); do \
	  $(NETSIM_RUN) pass $(NETSIM_BUILD)/intact four_state_tb four_state_$$phase +cfg_phase_ns=$$phase $(NETSIM_FOUR_STATE_ARGS) || status=1; \
	done; exit $$status

# each planted case must make the chain trace or its testbench fail
NETSIM_FAULTS := scan_trace_faults:- scan_faults:scan_shift_tb four_state_faults:four_state_tb \
                 four_state_short_reset:four_state_tb

netlist-faults: $(foreach fault,$(NETSIM_FAULTS),$(NETSIM_BUILD)/$(firstword $(subst :, ,$(fault)))/safflower_its.v) \
                $(NETSIM_BUILD)/asap7_cells.v
	@status=0; for fault in $(NETSIM_FAULTS); do \
	  case=$${fault%%:*}; bench=$${fault#*:}; \
	  echo "== tests/cases/$$case.tcl"; \
	  if [ "$$bench" = - ]; then \
	    $(NETSIM_RUN) trace $(NETSIM_BUILD)/$$case - tests/cases/$$case.tcl || status=1; \
	  else \
	    $(NETSIM_RUN) compile $(NETSIM_BUILD)/$$case $$bench \
	      && $(NETSIM_RUN) fault $(NETSIM_BUILD)/$$case $$bench tests/cases/$$case.tcl || status=1; \
	  fi; \
	done; \
	[ $$status -eq 0 ] && echo "netlist-faults: every planted fault was caught" || echo "netlist-faults: FAIL"; \
	exit $$status
