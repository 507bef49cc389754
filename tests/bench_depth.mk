# the bench at other tracker depths. The bench may not override the design's parameters, so the top is copied
# with its default changed, and the kit's clock gate is given a latch model of its function.
# The all-miss rates of every depth, 16 to 48, are then compared at each read latency, and a deeper tracker must not be slower
BENCH_DEPTH       ?= 16
BENCH_DEPTH_HIGH  ?= 40 48
BENCH_DEPTH_BASE  := 32
BENCH_DEPTH_LIST  := $(shell printf '%s\n' $(BENCH_DEPTH) $(BENCH_DEPTH_BASE) $(BENCH_DEPTH_HIGH) | sort -nu)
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

bench-depth-build: $(foreach depth,$(BENCH_DEPTH_LIST),$(BENCH_DEPTH_OUT)/$(depth)/obj/bench)

# a run passes as in sign-off: BENCH PASS last, no BENCH FAIL and no simulator error, within 40 s.
# sign-off runs every test at the default depth, so only the miss rate is taken there
bench-depth: bench-depth-build
	@status=0; \
	for depth in $(BENCH_DEPTH_LIST); do \
	  tests="$(BENCH_DEPTH_TESTS)"; [ $$depth != $(BENCH_DEPTH_BASE) ] || tests=miss_rate; \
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
	grep -h '^MISS_RATE' $(foreach depth,$(BENCH_DEPTH_LIST),$(BENCH_DEPTH_OUT)/$(depth)/test=miss_rate.log) \
	  | awk -v depths="$(BENCH_DEPTH_LIST)" ' \
	    { split($$2, d, "="); split($$3, l, "="); split($$4, r, "="); rate[d[2] " " l[2]] = r[2]; \
	      if (!(l[2] in seen)) { seen[l[2]] = 1; order[++count] = l[2] } } \
	    END { bad = 0; width = split(depths, depth, " "); \
	      line = "          L"; \
	      for (k = 1; k <= width; k++) line = line sprintf("  depth %2d", depth[k]); \
	      print line; \
	      for (i = 1; i <= count; i++) { at = order[i]; line = sprintf("%3d", at); verdict = "PASS"; \
	        for (k = 1; k <= width; k++) { \
	          if (!((depth[k] " " at) in rate)) { line = line "        --"; verdict = "FAIL"; continue } \
	          line = line sprintf("  %8.4f", rate[depth[k] " " at]); \
	          for (j = 1; j < k; j++) \
	            if ((depth[j] " " at) in rate && rate[depth[k] " " at] + 0 < rate[depth[j] " " at] + 0) verdict = "FAIL" } \
	        printf "%s  L %s\n", verdict, line; \
	        if (verdict == "FAIL") bad = 1 } \
	      if (count == 0) { print "FAIL  no miss rates to compare"; bad = 1 } \
	      exit bad }' || status=1; \
	[ $$status -eq 0 ] && echo "bench-depth: every run passed at TRACKER_DEPTH $(BENCH_DEPTH_LIST)" \
	  || echo "bench-depth: FAIL at TRACKER_DEPTH $(BENCH_DEPTH_LIST)"; \
	exit $$status
