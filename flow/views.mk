BUILD_DIR ?= build/guillemot
THREADS ?= 8
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Hand-off views of the final database in BUILD_DIR. A folder that the
# flow's rules do not build, such as the ECO's, is given with VIEW_INPUTS=
# so that make does not try to rebuild it from the stages before.
VIEWS := $(BUILD_DIR)/views
VIEW_INPUTS ?= $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds
VIEW_LOGS := $(BUILD_DIR)/logs
SCAN_CHAINS ?= $(BUILD_DIR)/scan_chains.tsv
ECO_DIR ?= $(BUILD_DIR)_eco

.PHONY: views views-eco views-commit netlist-runs netlist-runs-bad

views: $(VIEW_INPUTS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views.log 2>&1 || (tail -20 $(VIEW_LOGS)/views.log; false)
	@for corner in slow typ fast; do \
	  echo "timing model, $$corner corner"; \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_LOGS)/views_$$corner.log; exit 1; }; \
	  grep '^views:' $(VIEW_LOGS)/views_$$corner.log; \
	done
	cp $(BUILD_DIR)/6_final.gds $(VIEWS)/guillemot.gds
	cp $(BUILD_DIR)/1_synth.v $(VIEWS)/guillemot_synth.v
	cp $(SCAN_CHAINS) $(VIEWS)/scan_chains.tsv
	python3 flow/views_check.py $(VIEWS)
	cd $(VIEWS) && sha256sum $$(ls | grep -v -e SHA256SUMS -e origin.txt) > SHA256SUMS
	{ echo "written by make views from $(BUILD_DIR)/6_final.odb by checkout $$(git describe --always --dirty)"; \
	  echo "database SHA-256 $$(sha256sum $(BUILD_DIR)/6_final.odb | cut -c1-64)"; \
	  echo "SHA256SUMS SHA-256 $$(sha256sum $(VIEWS)/SHA256SUMS | cut -c1-64)"; } > $(VIEWS)/origin.txt

# The metal-only ECO leaves the scan chains of the base layout as they were.
views-eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v
	$(MAKE) --no-print-directory -f flow/views.mk views BUILD_DIR=$(ECO_DIR) VIEW_INPUTS= SCAN_CHAINS=$(SCAN_CHAINS)

# The text views and checksums of both, copied into views/ to be committed.
COMMITTED_VIEWS := *.lef *.lib *.sdc *.tsv SHA256SUMS origin.txt
views-commit: views views-eco
	@for dir in $(BUILD_DIR) $(ECO_DIR); do \
	  name=$$(basename $$dir); rm -f views/$$name/*; mkdir -p views/$$name; \
	  (cd $$dir/views && cp $(COMMITTED_VIEWS) $(CURDIR)/views/$$name/) || exit 1; \
	done; echo "views-commit: views/ holds the text views of $(BUILD_DIR) and $(ECO_DIR)"

# Testbench and memory BIST on the final netlist. The stuck-bit run holds
# one read-data bit of u_hist2 and must see exactly that macro's flag. The
# ECO's runs take the patched bench with NETLIST_DESIGN=$(ECO_DIR)/design.json.
NETLIST_INPUTS ?= $(BUILD_DIR)/6_final.odb
NETLIST_DESIGN ?= design.json
NETLIST_RUNS := python3 checks/netlist_runs.py --netlist $(BUILD_DIR)/6_final.v --design $(NETLIST_DESIGN) \
  --work-dir $(BUILD_DIR)/checks/netlist_runs --threads $(THREADS)

netlist-runs: $(NETLIST_INPUTS)
	mkdir -p $(VIEW_LOGS)
	@status=0; \
	$(NETLIST_RUNS) bench 2>&1 | tee $(VIEW_LOGS)/netlist_bench.log || status=1; \
	$(NETLIST_RUNS) mbist 2>&1 | tee $(VIEW_LOGS)/netlist_mbist.log || status=1; \
	$(NETLIST_RUNS) mbist --inject 2>&1 | tee $(VIEW_LOGS)/netlist_mbist_stuck.log || status=1; \
	exit $$status

# The memory test must fail when the stuck bit is held and no flag is
# expected, and when no bit is held and the flag is expected.
netlist-runs-bad: $(NETLIST_INPUTS)
	mkdir -p $(VIEW_LOGS)
	@if $(NETLIST_RUNS) mbist --inject --expect none --start ones 2>&1 | tee $(VIEW_LOGS)/netlist_mbist_bad1.log; then \
	  echo "netlist-runs-bad: a stuck bit passed the memory test"; exit 1; fi
	@if $(NETLIST_RUNS) mbist --expect u_hist2 --start ones 2>&1 | tee $(VIEW_LOGS)/netlist_mbist_bad2.log; then \
	  echo "netlist-runs-bad: the memory test passed with a flag expected that no fault sets"; exit 1; fi
	@echo "netlist-runs-bad: failed as expected"
