.PHONY: eco-clock-compare eco-clock-compare-faults eco-clock-probe

CLOCK_BLOCK_DB         ?= $(FLOW_FINAL).odb
CLOCK_BLOCK_PARASITICS ?= $(BUILD)/signoff/safflower_its/parasitics
CLOCK_ECO_DB           ?= $(ECO_FINAL).odb
CLOCK_ECO_PARASITICS   ?= $(ECO_SIGNOFF)/parasitics
CLOCK_OUT              ?= $(ECO_BUILD)/clock_compare
CLOCK_CORNERS          ?= SS FF
CLOCK_THREADS          ?= 4
CLOCK_TIMEOUT          ?= 3600
CLOCK_SDC              ?= flow/constraints/func.sdc
CLOCK_NAMES            ?= clk cfg_clk
CLOCK_LAUNCH_PORT      ?= m_axi_araddr[12]

# $(call clock_sessions,DB,PARASITICS,OUT[,ENVIRONMENT]): clock arrivals and tree nets of one database, a session
# for each of CLOCK_CORNERS with PARASITICS/CORNER.spef
define clock_sessions
test -f $(1) || { echo "no database $(1)"; exit 1; }; \
for corner in $(CLOCK_CORNERS); do \
  test -f $(2)/$$corner.spef || { echo "no parasitics $(2)/$$corner.spef"; exit 1; }; \
  mkdir -p $(3); \
  echo "openroad flow/scripts/clock_arrival.tcl > $(3)/$$corner.log"; \
  PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(CLOCK_THREADS) CLOCK_CORNER=$$corner CLOCK_DB=$(abspath $(1)) \
    CLOCK_SPEF=$(abspath $(2))/$$corner.spef CLOCK_OUT=$(abspath $(3)) CLOCK_SDC=$(CLOCK_SDC) \
    CLOCK_NAMES="$(CLOCK_NAMES)" CLOCK_LAUNCH_PORT='$(CLOCK_LAUNCH_PORT)' $(4) \
    timeout $(CLOCK_TIMEOUT) openroad -no_init -threads $(CLOCK_THREADS) -exit flow/scripts/clock_arrival.tcl \
    > $(3)/$$corner.log 2>&1 \
    || { tail -20 $(3)/$$corner.log; echo "clock_arrival failed, see $(3)/$$corner.log"; exit 1; }; \
  grep '^clock_arrival:\|^planted:' $(3)/$$corner.log; \
done
endef

# clock arrival at every register and macro clock pin of clk and cfg_clk, and the coupling of every clock net,
# of the ECO against the block with sign-off's parasitics. It fails when a register or macro that both databases
# have moves by more than 5 ps at a corner, or a clock net's coupling by more than 10% or 0.5 fF
eco-clock-compare:
	@rm -rf $(CLOCK_OUT)
	@$(call clock_sessions,$(CLOCK_BLOCK_DB),$(CLOCK_BLOCK_PARASITICS),$(CLOCK_OUT)/block)
	@$(call clock_sessions,$(CLOCK_ECO_DB),$(CLOCK_ECO_PARASITICS),$(CLOCK_OUT)/eco)
	python3 flow/scripts/clock_compare.py --block $(CLOCK_OUT)/block --block-parasitics $(CLOCK_BLOCK_PARASITICS) \
	  --eco $(CLOCK_OUT)/eco --eco-parasitics $(CLOCK_ECO_PARASITICS) --corners $(CLOCK_CORNERS) --clocks $(CLOCK_NAMES) \
	  --out $(CLOCK_OUT)

# the comparison on planted cases against one database, at SS: one register 20 ps late, clknet_0_clk_regs at the
# ECO's 9.5 fF of coupling, and parasitics that are missing. Each must fail, the first two on exactly the planted
# register or net
CLOCK_FAULTS            ?= $(ECO_BUILD)/clock_compare_faults
CLOCK_FAULT_DB          ?= $(CLOCK_BLOCK_DB)
CLOCK_FAULT_PARASITICS  ?= $(CLOCK_BLOCK_PARASITICS)
CLOCK_FAULT_NET         ?= clknet_0_clk_regs
CLOCK_FAULT_COUPLING_FF ?= 9.5
CLOCK_FAULT_COMPARE      = python3 flow/scripts/clock_compare.py --block $(CLOCK_FAULTS)/base \
                           --block-parasitics $(CLOCK_FAULT_PARASITICS) --corners SS --clocks $(CLOCK_NAMES)
eco-clock-compare-faults: CLOCK_CORNERS = SS
eco-clock-compare-faults:
	@rm -rf $(CLOCK_FAULTS)
	@$(call clock_sessions,$(CLOCK_FAULT_DB),$(CLOCK_FAULT_PARASITICS),$(CLOCK_FAULTS)/base)
	@$(call clock_sessions,$(CLOCK_FAULT_DB),$(CLOCK_FAULT_PARASITICS),$(CLOCK_FAULTS)/late,\
	  CLOCK_EXTRA=$(abspath tests/cases/clock_late_register.tcl))
	@mkdir -p $(CLOCK_FAULTS)/coupling_parasitics
	python3 tests/cases/clock_coupling.py $(CLOCK_FAULT_PARASITICS)/SS.spef $(CLOCK_FAULTS)/coupling_parasitics/SS.spef \
	  $(CLOCK_FAULT_NET) $(CLOCK_FAULT_COUPLING_FF)
	@$(call clock_sessions,$(CLOCK_FAULT_DB),$(CLOCK_FAULTS)/coupling_parasitics,$(CLOCK_FAULTS)/coupling)

	@if $(CLOCK_FAULT_COMPARE) --eco $(CLOCK_FAULTS)/late --eco-parasitics $(CLOCK_FAULT_PARASITICS) \
	  --out $(CLOCK_FAULTS)/late_compare > $(CLOCK_FAULTS)/late_compare.log 2>&1; then \
	  echo "clock_compare passed a register 20 ps late"; exit 1; fi
	@grep 'arrival' $(CLOCK_FAULTS)/late_compare.log
	@planted=$$(cat $(CLOCK_FAULTS)/late/planted.txt); \
	misses=$$(awk -F, '$$NF == "miss" { print $$3 }' $(CLOCK_FAULTS)/late_compare/arrivals.csv); \
	test "$$misses" = "$$planted" || { echo "the late register $$planted was not the one miss: $$misses"; exit 1; }; \
	echo "register 20 ps late: $$planted reported, failed as it must"

	@if $(CLOCK_FAULT_COMPARE) --eco $(CLOCK_FAULTS)/coupling --eco-parasitics $(CLOCK_FAULTS)/coupling_parasitics \
	  --out $(CLOCK_FAULTS)/coupling_compare > $(CLOCK_FAULTS)/coupling_compare.log 2>&1; then \
	  echo "clock_compare passed $(CLOCK_FAULT_NET) at $(CLOCK_FAULT_COUPLING_FF) fF of coupling"; exit 1; fi
	@grep 'coupling\|arrival:' $(CLOCK_FAULTS)/coupling_compare.log
	@misses=$$(awk -F, '$$NF == "miss" { print $$3 }' $(CLOCK_FAULTS)/coupling_compare/nets.csv); \
	test "$$misses" = "$(CLOCK_FAULT_NET)" || { echo "$(CLOCK_FAULT_NET) was not the one net missed: $$misses"; exit 1; }; \
	echo "$(CLOCK_FAULT_NET) at $(CLOCK_FAULT_COUPLING_FF) fF: reported, failed as it must"

	@if $(CLOCK_FAULT_COMPARE) --eco $(CLOCK_FAULTS)/base --eco-parasitics $(CLOCK_FAULTS)/none \
	  --out $(CLOCK_FAULTS)/missing_compare > $(CLOCK_FAULTS)/missing_compare.log 2>&1; then \
	  echo "clock_compare passed without parasitics"; exit 1; fi
	@echo "missing parasitics: $$(tail -n1 $(CLOCK_FAULTS)/missing_compare.log), failed as it must"

# the ECO's clock shift at SS by part of the clk tree: the block's sections of the port net, then of
# CLOCK_PROBE_ROOT, the trunk nets and the leaf nets put into the ECO's parasitics in turn, each step timed again.
# The merged files are deleted once timed
CLOCK_PROBE      ?= $(ECO_BUILD)/clock_probe
CLOCK_PROBE_ROOT ?= clknet_0_clk_regs
eco-clock-probe: CLOCK_CORNERS = SS
eco-clock-probe:
	@rm -rf $(CLOCK_PROBE)
	@$(call clock_sessions,$(CLOCK_BLOCK_DB),$(CLOCK_BLOCK_PARASITICS),$(CLOCK_PROBE)/block)
	@$(call clock_sessions,$(CLOCK_ECO_DB),$(CLOCK_ECO_PARASITICS),$(CLOCK_PROBE)/eco)
	python3 flow/scripts/clock_probe.py merge --block $(CLOCK_PROBE)/block --eco $(CLOCK_PROBE)/eco \
	  --block-spef $(CLOCK_BLOCK_PARASITICS)/SS.spef --eco-spef $(CLOCK_ECO_PARASITICS)/SS.spef \
	  --clock $(firstword $(CLOCK_NAMES)) --root $(CLOCK_PROBE_ROOT) --out $(CLOCK_PROBE)
	@for step in 1 2 3 4; do \
	  $(call clock_sessions,$(CLOCK_ECO_DB),$(CLOCK_PROBE)/step_$$step,$(CLOCK_PROBE)/step_$$step); \
	  rm $(CLOCK_PROBE)/step_$$step/SS.spef; \
	done
	python3 flow/scripts/clock_probe.py table --block $(CLOCK_PROBE)/block --eco $(CLOCK_PROBE)/eco \
	  --clock $(firstword $(CLOCK_NAMES)) --out $(CLOCK_PROBE) > $(CLOCK_PROBE)/probe.txt \
	  || { cat $(CLOCK_PROBE)/probe.txt; exit 1; }
	@cat $(CLOCK_PROBE)/probe.txt
