.PHONY: route-markers route-markers-block route-markers-pair route-markers-faults

# the router's checker on one database in vertical strips, twice with the gcell grid moved by half a tile, and its
# clock wires against the clock rule. The checker on the whole die took up to 28 GB in 8 strips, so it must not run
# beside a route or a sign-off run. MARKERS_BOX (x1 y1 x2 y2 in microns) takes a window instead, and
# MARKERS_REUSE=1 reads the reports of an earlier run in MARKERS_OUT again without the checker
MARKERS_DB      ?= $(FLOW_FINAL).odb
MARKERS_OUT     ?= $(BUILD)/markers/block
MARKERS_THREADS ?= 4
MARKERS_STRIPS  ?= 8
MARKERS_BOX     ?=
MARKERS_REUSE   ?=
MARKERS_TIMEOUT ?= 4h
route-markers:
	@mkdir -p $(MARKERS_OUT)
	@echo "openroad -python flow/scripts/route_markers.py > $(MARKERS_OUT)/markers.log"
	@MARKERS_DB=$(abspath $(MARKERS_DB)) MARKERS_OUT=$(abspath $(MARKERS_OUT)) MARKERS_BOX="$(MARKERS_BOX)" \
	  MARKERS_STRIPS=$(MARKERS_STRIPS) MARKERS_THREADS=$(MARKERS_THREADS) MARKERS_REUSE=$(MARKERS_REUSE) \
	  timeout $(MARKERS_TIMEOUT) openroad -python -threads $(MARKERS_THREADS) -exit flow/scripts/route_markers.py \
	  > $(MARKERS_OUT)/markers.log 2>&1 \
	  || { tail -5 $(MARKERS_OUT)/markers.log; echo "route-markers failed, see $(MARKERS_OUT)/markers.log"; exit 1; }
	@grep '^route_markers:' $(MARKERS_OUT)/markers.log | grep -v ' strip '

route-markers-block:
	$(MAKE) --no-print-directory route-markers MARKERS_DB=$(FLOW_FINAL).odb MARKERS_OUT=$(BUILD)/markers/block

# markers of the second run that the first lacks within a routing track, with their nets
MARKERS_FIRST  ?= $(BUILD)/markers/block
MARKERS_SECOND ?= $(BUILD)/markers/eco
MARKERS_PAIR   ?= $(BUILD)/markers/pair
route-markers-pair:
	@mkdir -p $(MARKERS_PAIR)
	@MARKERS_BLOCK=$(abspath $(MARKERS_FIRST)) MARKERS_ECO=$(abspath $(MARKERS_SECOND)) \
	  MARKERS_OUT=$(abspath $(MARKERS_PAIR)) openroad -python -exit flow/scripts/route_markers.py \
	  > $(MARKERS_PAIR)/pair.log 2>&1 || { tail -5 $(MARKERS_PAIR)/pair.log; exit 1; }
	@grep '^route_markers:' $(MARKERS_PAIR)/pair.log

# a window of MARKERS_DB cut out with a margin of 5 um, since the checker loads the whole block even for a small
# box (7.5 GB for a window of 40 um square cut out so), and a copy of it with a piece of one net's M2 wire laid on
# its neighbour's track: the pair must name that short and the copy against itself nothing. Then the window's
# reports with an unreadable line and with a strip missing must both fail
MARKERS_FAULTS    ?= $(BUILD)/markers/faults
MARKERS_FAULT_BOX ?= 120 50 145 75
route-markers-faults:
	@rm -rf $(MARKERS_FAULTS) && mkdir -p $(MARKERS_FAULTS)
	@echo "openroad -python tests/cases/route_markers_window.py > $(MARKERS_FAULTS)/cases.log"
	@MARKERS_DB=$(abspath $(MARKERS_DB)) MARKERS_BOX="$(MARKERS_FAULT_BOX)" \
	  MARKERS_WINDOW=$(abspath $(MARKERS_FAULTS))/window.odb MARKERS_PLANTED=$(abspath $(MARKERS_FAULTS))/planted.odb \
	  openroad -python -exit tests/cases/route_markers_window.py > $(MARKERS_FAULTS)/cases.log 2>&1 \
	  || { tail -5 $(MARKERS_FAULTS)/cases.log; exit 1; }
	@grep '^route_markers_window:' $(MARKERS_FAULTS)/cases.log
	@for case in window planted; do \
	  $(MAKE) --no-print-directory route-markers MARKERS_DB=$(MARKERS_FAULTS)/$$case.odb \
	    MARKERS_OUT=$(MARKERS_FAULTS)/$$case MARKERS_BOX="$(MARKERS_FAULT_BOX)" MARKERS_STRIPS=1 || exit 1; \
	done
	$(MAKE) --no-print-directory route-markers-pair MARKERS_FIRST=$(MARKERS_FAULTS)/window \
	  MARKERS_SECOND=$(MARKERS_FAULTS)/planted MARKERS_PAIR=$(MARKERS_FAULTS)/pair
	@nets=$$(python3 -c "import json; print(' '.join('net:' + name for name in \
	  json.load(open('$(MARKERS_FAULTS)/planted.odb.json'))['nets']))"); \
	if grep -q "^short,Short,M2,.*,$$nets," $(MARKERS_FAULTS)/pair/added.csv; then \
	  echo "planted short ($$nets): added, as it must be"; \
	else echo "the planted short ($$nets) is not among the added markers"; exit 1; fi
	$(MAKE) --no-print-directory route-markers-pair MARKERS_FIRST=$(MARKERS_FAULTS)/planted \
	  MARKERS_SECOND=$(MARKERS_FAULTS)/planted MARKERS_PAIR=$(MARKERS_FAULTS)/same
	@grep -q 'route_markers: 0 markers added and 0 gone' $(MARKERS_FAULTS)/same/pair.log \
	  || { echo "the planted copy against itself has markers added or gone"; exit 1; }
	@for case in garbled missing; do \
	  mkdir -p $(MARKERS_FAULTS)/$$case; \
	  cp -r $(MARKERS_FAULTS)/window/run.json $(MARKERS_FAULTS)/window/reports $(MARKERS_FAULTS)/$$case/; \
	done
	@echo 'violation Short (3.1510, 3.6900) M2' >> $(MARKERS_FAULTS)/garbled/reports/pass1.strip0.rpt
	@rm $(MARKERS_FAULTS)/missing/reports/pass1.strip0.rpt
	@for case in 'garbled:line not read' 'missing:no report'; do \
	  name=$${case%%:*}; \
	  if $(MAKE) --no-print-directory route-markers MARKERS_OUT=$(MARKERS_FAULTS)/$$name MARKERS_REUSE=1 > /dev/null 2>&1; then \
	    echo "route-markers passed the $$name reports"; exit 1; fi; \
	  grep -q "^route_markers: .*$${case#*:}" $(MARKERS_FAULTS)/$$name/markers.log \
	    || { echo "route-markers failed on the $$name reports for another reason"; exit 1; }; \
	  echo "$$name reports: $$(grep '^route_markers:' $(MARKERS_FAULTS)/$$name/markers.log | tail -1)"; \
	done
