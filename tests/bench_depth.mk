# the bench at another tracker depth. The bench may not override the design's parameters, so the top is copied
# with its default changed, and the kit's clock gate is given a latch model of its function.
# The all-miss rates of both depths are then compared at each read latency, and the deeper tracker must not be slower
BENCH_DEPTH       ?= 16
BENCH_DEPTH_BASE  := 32
BENCH_DEPTH_OUT   := $(BUILD)/bench_depth
BENCH_DEPTH_TESTS ?= inv_event_read_error inv_event_range miss_rate workload hits misses invalidate ordering \
                     credits reset_clk reset_cfg reset_both csr caches random
BENCH_DEPTH_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_DEPTH_TB    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_DEPTH_RUN   := +verilator+seed+1 +period_ns=1.176

.PHONY: bench-depth bench-depth-build

# one build for each depth: $(BENCH_DEPTH_OUT)/DEPTH/obj/bench
$(BENCH_DEPTH_OUT)/%/obj/bench: $(BENCH_DEPTH_RTL) $(BENCH_DEPTH_TB) $(wildcard macros/*.v) tests/icg_model.v
	@mkdir -p $(@D)
	@sed 's/^\(  parameter TRACKER_DEPTH = \)$(BENCH_DEPTH_BASE)$$/\1$*/' rtl/safflower_its.v > $(BENCH_DEPTH_OUT)/$*/safflower_its.v
	@test $$(grep -c '^  parameter TRACKER_DEPTH = $*$$' $(BENCH_DEPTH_OUT)/$*/safflower_its.v) -eq 1 \
	  || { echo "FAIL: no default TRACKER_DEPTH of $(BENCH_DEPTH_BASE) in rtl/safflower_its.v"; exit 1; }
	@echo "verilator at TRACKER_DEPTH $* > $(BENCH_DEPTH_OUT)/$*/build.log"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -O1 -j 3 \
	  --Mdir $(@D) --prefix Vbench --top-module tb_safflower_its -o bench -Imodel -Itb -Irtl \
	  $(filter %_pkg.sv model/%,$(BENCH_DEPTH_TB)) $(sort $(wildcard macros/*.v)) tests/icg_model.v \
	  $(filter-out rtl/safflower_its.v,$(BENCH_DEPTH_RTL)) $(BENCH_DEPTH_OUT)/$*/safflower_its.v \
	  $(filter-out %_pkg.sv model/%,$(BENCH_DEPTH_TB)) > $(BENCH_DEPTH_OUT)/$*/build.log 2>&1 \
	  || { grep -m 10 '%Error' $(BENCH_DEPTH_OUT)/$*/build.log; exit 1; }

bench-depth-build: $(BENCH_DEPTH_OUT)/$(BENCH_DEPTH)/obj/bench $(BENCH_DEPTH_OUT)/$(BENCH_DEPTH_BASE)/obj/bench

# a run passes as in sign-off: BENCH PASS last, no BENCH FAIL and no simulator error, within 40 s
bench-depth: bench-depth-build
	@status=0; \
	for depth in $(BENCH_DEPTH) $(BENCH_DEPTH_BASE); do \
	  tests="$(BENCH_DEPTH_TESTS)"; [ $$depth = $(BENCH_DEPTH) ] || tests=miss_rate; \
	  for test in $$tests; do \
	    log=$(BENCH_DEPTH_OUT)/$$depth/test=$$test.log; \
	    timeout 40 $(BENCH_DEPTH_OUT)/$$depth/obj/bench $(BENCH_DEPTH_RUN) +test=$$test > $$log 2>&1; \
	    if grep -q 'BENCH FAIL\|%Error' $$log || [ "$$(grep -v '^- \|^$$' $$log | tail -n1)" != "BENCH PASS" ]; then \
	      echo "FAIL  depth $$depth $$test"; grep -m 3 'BENCH FAIL\|%Error' $$log; status=1; \
	    else \
	      echo "PASS  depth $$depth $$test"; \
	    fi; \
	  done; \
	done; \
	grep -h '^MISS_RATE' $(BENCH_DEPTH_OUT)/$(BENCH_DEPTH)/test=miss_rate.log $(BENCH_DEPTH_OUT)/$(BENCH_DEPTH_BASE)/test=miss_rate.log \
	  | awk -v low=$(BENCH_DEPTH) -v high=$(BENCH_DEPTH_BASE) ' \
	    { split($$2, d, "="); split($$3, l, "="); split($$4, r, "="); rate[d[2] " " l[2]] = r[2]; \
	      if (!(l[2] in seen)) { seen[l[2]] = 1; order[++count] = l[2] } } \
	    END { bad = 0; \
	      for (i = 1; i <= count; i++) { at = order[i]; \
	        if (!((low " " at) in rate) || !((high " " at) in rate)) { print "FAIL  no miss rate at L = " at; bad = 1; continue } \
	        printf "%s  L %3d: depth %d %.4f, depth %d %.4f\n", rate[high " " at] + 0 < rate[low " " at] + 0 ? "FAIL" : "PASS", \
	          at, low, rate[low " " at], high, rate[high " " at]; \
	        if (rate[high " " at] + 0 < rate[low " " at] + 0) bad = 1 } \
	      if (count == 0) { print "FAIL  no miss rates to compare"; bad = 1 } \
	      exit bad }' || status=1; \
	[ $$status -eq 0 ] && echo "bench-depth: every run passed at TRACKER_DEPTH $(BENCH_DEPTH)" \
	  || echo "bench-depth: FAIL at TRACKER_DEPTH $(BENCH_DEPTH)"; \
	exit $$status
