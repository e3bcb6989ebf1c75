BUILD_DIR ?= build/guillemot
THREADS ?= 8
export BUILD_DIR THREADS
export TMPDIR ?= /tmp
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

ECO_DIR ?= $(BUILD_DIR)_eco

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

OPENROAD := openroad -no_init -exit -threads $(THREADS)
LOGS := $(BUILD_DIR)/logs
REPORTS := $(BUILD_DIR)/reports
STAMPS := $(BUILD_DIR)/stamps

# tool releases count as settings of every stage
TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

RTL := $(sort $(wildcard rtl/*.sv))
SDC := $(sort $(wildcard constraints/*.sdc))
SETUP := flow/kit.tcl flow/lib.tcl flow/setup.tcl

.PHONY: all scan-ends synth floorplan pdn global place cts grt route closing limits final gds ci ci-signoff ci-flow ci-floorplan \
	ci-early check-floorplan check-floorplan-bad check-layout check-layout-bad \
	check-current check-current-bad check-gds-bad check-scan check-four-state check-sim-bad signoff picture clean FORCE

all: gds

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
global: $(BUILD_DIR)/4_1_global.odb
place: $(BUILD_DIR)/4_place.odb $(REPORTS)/4_place_timing.rpt
cts: $(BUILD_DIR)/5_1_cts.odb
grt: $(BUILD_DIR)/5_2_grt.odb
route: $(BUILD_DIR)/5_3_route.odb
closing: $(BUILD_DIR)/5_4_closing.odb
limits: $(BUILD_DIR)/5_5_limits.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

$(LOGS) $(REPORTS) $(STAMPS):
	@mkdir -p $@

# A stage runs again when the content of its inputs or settings changes,
# not their dates: each stamp is rewritten only when its hash changes, by
# a rename, so that two makes in one folder never see half a stamp.
define stamp_in
$(1)/$(2).sha: $(3) FORCE | $(1)
	@new=$$@.new.$$$$$$$$; sha256sum $(3) > $$$$new; \
	echo "settings: $(4) tools: $(TOOLS)" >> $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
stamp = $(call stamp_in,$(STAMPS),$(1),$(2),$(3))

$(eval $(call stamp,synth,$(RTL) flow/synth.tcl flow/kit.tcl,))
$(eval $(call stamp,floorplan,$(BUILD_DIR)/1_synth.v $(SETUP) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan_replace.tcl,))
$(eval $(call stamp,pdn,$(BUILD_DIR)/2_floorplan.odb $(SETUP) flow/pdn.tcl,))
$(eval $(call stamp,global,$(BUILD_DIR)/3_pdn.odb $(SETUP) $(SDC) flow/place.tcl flow/scan_stitch.tcl,threads $(THREADS)))
$(eval $(call stamp,place,$(BUILD_DIR)/4_1_global.odb $(SETUP) $(SDC) flow/place.tcl,threads $(THREADS)))
$(eval $(call stamp,cts,$(BUILD_DIR)/4_place.odb $(SETUP) $(SDC) flow/cts.tcl flow/cts_shift.tcl flow/spares.tcl,threads $(THREADS)))
$(eval $(call stamp,grt,$(BUILD_DIR)/5_1_cts.odb $(SETUP) $(SDC) flow/global_route.tcl,threads $(THREADS)))
$(eval $(call stamp,route,$(BUILD_DIR)/5_2_grt.odb $(SETUP) $(SDC) flow/route.tcl,threads $(THREADS)))
$(eval $(call stamp,closing,$(BUILD_DIR)/5_3_route.odb $(SETUP) $(SDC) flow/closing.tcl flow/incremental.tcl,threads $(THREADS)))
$(eval $(call stamp,limits,$(BUILD_DIR)/5_4_closing.odb $(SETUP) $(SDC) flow/limits.tcl flow/incremental.tcl,threads $(THREADS)))
$(eval $(call stamp,final,$(BUILD_DIR)/5_5_limits.odb $(SETUP) $(SDC) flow/final.tcl,))
$(eval $(call stamp,gds,$(BUILD_DIR)/6_final.odb flow/gds.py flow/kit.tcl,))
$(eval $(call stamp,place_timing,$(BUILD_DIR)/4_place.odb flow/kit.tcl $(SDC) flow/report_timing.tcl,))
$(eval $(call stamp,picture,$(BUILD_DIR)/6_final.odb flow/picture.tcl,))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha | $(LOGS)
	yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; false)

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; false)

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; false)

$(BUILD_DIR)/4_1_global.odb: $(STAMPS)/global.sha | $(LOGS) $(REPORTS)
	PLACE_STEP=global $(OPENROAD) flow/place.tcl > $(LOGS)/4_1_global.log 2>&1 || (tail -20 $(LOGS)/4_1_global.log; false)

$(BUILD_DIR)/4_place.odb: $(STAMPS)/place.sha | $(LOGS) $(REPORTS)
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || (tail -20 $(LOGS)/4_place.log; false)

$(REPORTS)/4_place_timing.rpt: $(STAMPS)/place_timing.sha | $(REPORTS)
	ODB=$(BUILD_DIR)/4_place.odb $(OPENROAD) flow/report_timing.tcl > $@ 2>&1 || (tail -20 $@; false)

$(BUILD_DIR)/5_1_cts.odb: $(STAMPS)/cts.sha | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/cts.tcl > $(LOGS)/5_1_cts.log 2>&1 || (tail -20 $(LOGS)/5_1_cts.log; false)
	$(OPENROAD) flow/cts_shift.tcl > $(LOGS)/5_1_cts_shift.log 2>&1 || (tail -20 $(LOGS)/5_1_cts_shift.log; false)

$(BUILD_DIR)/5_2_grt.odb: $(STAMPS)/grt.sha | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/global_route.tcl > $(LOGS)/5_2_grt.log 2>&1 || (tail -20 $(LOGS)/5_2_grt.log; false)

$(BUILD_DIR)/5_3_route.odb: $(STAMPS)/route.sha | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_3_route.log 2>&1 || (tail -20 $(LOGS)/5_3_route.log; false)

$(BUILD_DIR)/5_4_closing.odb: $(STAMPS)/closing.sha | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/closing.tcl > $(LOGS)/5_4_closing.log 2>&1 || (tail -20 $(LOGS)/5_4_closing.log; false)

# extraction in a session of its own, then the repair of the nets over a limit
$(BUILD_DIR)/5_5_limits.odb: $(STAMPS)/limits.sha | $(LOGS) $(REPORTS)
	LIMITS_STEP=extract $(OPENROAD) flow/limits.tcl > $(LOGS)/5_5_extract.log 2>&1 || (tail -20 $(LOGS)/5_5_extract.log; false)
	$(OPENROAD) flow/limits.tcl > $(LOGS)/5_5_limits.log 2>&1 || (tail -20 $(LOGS)/5_5_limits.log; false)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha | $(LOGS) $(REPORTS)
	$(OPENROAD) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; false)

# the spare-cell map, written by the final stage
$(BUILD_DIR)/spare_cells.tsv: $(BUILD_DIR)/6_final.odb
	@test -s $@

# GDS with seal ring and fill, from the final DEF and the kit's layouts
$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha | $(LOGS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -zz -n sg13g2 -r flow/gds.py -rd in_def=$(BUILD_DIR)/6_final.def -rd out_gds=$@ \
	  -rd work_dir=$(BUILD_DIR)/gds > $(LOGS)/6_gds.log 2>&1 || (tail -20 $(LOGS)/6_gds.log; false)

# The stream must stop on a DEF whose via is defined nowhere.
check-gds-bad:
	@mkdir -p $(LOGS)
	@if PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -zz -n sg13g2 -r flow/gds.py \
	    -rd in_def=tests/cases/gds_missing_via/guillemot.def -rd out_gds=$(BUILD_DIR)/gds_bad/guillemot.gds \
	    -rd work_dir=$(BUILD_DIR)/gds_bad > $(LOGS)/gds_bad.log 2>&1; then \
	  echo "check-gds-bad: the stream passed a DEF with a lost via"; false; \
	else \
	  grep -q '^FAIL gds: vias lost' $(LOGS)/gds_bad.log && echo "check-gds-bad: failed as expected"; \
	fi

# the project's own checks on the final database
check-layout: $(BUILD_DIR)/6_final.odb
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) checks/layout.tcl 2>&1 | tee $(LOGS)/check_layout.log

# The layout check must fail on a final database with a pad swapped, a
# supply pad gone, spare groups deleted and broken, and a blockage.
check-layout-bad: $(BUILD_DIR)/6_final.odb
	LAYOUT_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) tests/cases/layout_bad/break.tcl > $(LOGS)/layout_bad.log 2>&1
	@if CHECK_DB=$(BUILD_DIR)/layout_bad.odb $(OPENROAD) checks/layout.tcl \
	    2>&1 | tee $(LOGS)/check_layout_bad.log; then \
	  echo "check-layout-bad: the check passed a broken layout"; false; \
	else \
	  grep -q '^layout: FAIL' $(LOGS)/check_layout_bad.log && echo "check-layout-bad: failed as expected"; \
	fi

# gate-level simulations of the final netlist
CHECKS := $(BUILD_DIR)/checks
check-scan: $(BUILD_DIR)/6_final.odb
	python3 checks/scan_shift.py --netlist $(BUILD_DIR)/6_final.v --chains $(BUILD_DIR)/scan_chains.tsv \
	  --work-dir $(CHECKS)/scan_shift 2>&1 | tee $(LOGS)/check_scan.log

check-four-state: $(BUILD_DIR)/6_final.odb
	python3 checks/four_state.py --netlist $(BUILD_DIR)/6_final.v --work-dir $(CHECKS)/four_state \
	  2>&1 | tee $(LOGS)/check_four_state.log

# distance from each chain's ends to its scan pads, a report
scan-ends: $(BUILD_DIR)/6_final.odb
	CHECK_DB=$(BUILD_DIR)/6_final.odb CHAINS=$(BUILD_DIR)/scan_chains.tsv \
	  openroad -no_init -exit -threads 1 checks/scan_ends.tcl 2>&1 | tee $(LOGS)/scan_ends.log

# Both must fail on a broken copy of the final netlist: two chains crossed,
# and the reset pin of the fe_en_a flop left open.
check-sim-bad: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(CHECKS)
	python3 tests/cases/scan_broken/break_netlist.py $(BUILD_DIR)/6_final.v $(BUILD_DIR)/scan_chains.tsv \
	  $(CHECKS)/scan_cross.v --fault cross
	@if python3 checks/scan_shift.py --netlist $(CHECKS)/scan_cross.v --chains $(BUILD_DIR)/scan_chains.tsv \
	    --work-dir $(CHECKS)/scan_bad 2>&1 | tee $(LOGS)/check_scan_bad.log; then \
	  echo "check-sim-bad: the scan check passed crossed chains"; false; fi
	python3 tests/cases/reset_cut/cut_reset.py $(BUILD_DIR)/6_final.v $(CHECKS)/reset_cut.v
	@if python3 checks/four_state.py --netlist $(CHECKS)/reset_cut.v --work-dir $(CHECKS)/four_state_bad \
	    2>&1 | tee $(LOGS)/check_four_state_bad.log; then \
	  echo "check-sim-bad: the four-state check passed a cut reset"; false; fi
	@echo "check-sim-bad: both checks failed as expected"

# grid current density from the sign-off run's IR results
SIGNOFF_OUT := build/signoff/guillemot
check-current:
	python3 checks/current_density.py --db $(BUILD_DIR)/6_final.odb $(SIGNOFF_OUT)/ir/VDD.current.csv $(SIGNOFF_OUT)/ir/VSS.current.csv 2>&1 | tee $(LOGS)/check_current.log

# The density check must fail on a segment over the limit, an unknown
# header and a segment off the grid, and pass the clean file.
check-current-bad: $(BUILD_DIR)/6_final.odb
	python3 tests/cases/current_density_bad/make_csv.py --db $(BUILD_DIR)/6_final.odb --out $(CHECKS)/current_bad
	@for bad in over header off_grid; do \
	  if python3 checks/current_density.py --db $(BUILD_DIR)/6_final.odb $(CHECKS)/current_bad/$$bad/*.csv \
	      > $(LOGS)/check_current_$$bad.log 2>&1; then \
	    echo "check-current-bad: the check passed $$bad"; exit 1; fi; \
	done
	python3 checks/current_density.py --db $(BUILD_DIR)/6_final.odb $(CHECKS)/current_bad/clean/*.csv > $(LOGS)/check_current_clean.log 2>&1
	@echo "check-current-bad: failed on every bad file and passed the clean one"

# The whole sign-off run and the project's own checks, then the metal-only
# ECO's sign-off and its own checks. Every part runs, and the target fails
# when any of them failed. The two sign-off runs go one after the other: in
# run r16, side by side at 7 cores each, each sign-off process grew to 13 to
# 14 GB with its DRC jobs beside it, and both were killed for want of memory.
SIGNOFF_CORES ?= 12
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-layout check-layout-bad check-scan check-four-state check-sim-bad check-current \
  check-current-bad check-gds-bad
# the metal-only ECO on the base layout, its own checks and its sign-off
ECO_CHECKS := signoff-eco check-current-eco check-spares check-spares-bad check-eco-xor check-eco-xor-bad
# The views are written first: sign-off's rebuilt check compares them with
# the committed ones under views/.
signoff: $(BUILD_DIR)/6_final.gds $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v views views-eco
	@status=0; \
	signoff run signoff/guillemot.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	for check in $(OWN_CHECKS) $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# CI: the flow through global placement, which fails on the flow checks,
# the floor-plan check on that database, and sign-off's own groups
ci: ci-signoff ci-flow ci-floorplan ci-early

# mutants run in parallel; CI_CORES pins how many
CI_CORES ?= 12

ci-signoff:
	signoff run signoff/guillemot.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD_DIR)/signoff/ci

ci-flow: $(BUILD_DIR)/4_1_global.odb
	@cat $(REPORTS)/4_1_global_checks.rpt
	@grep -q '^flow checks: PASS$$' $(REPORTS)/4_1_global_checks.rpt

ci-floorplan: $(BUILD_DIR)/4_1_global.odb
	CHECK_DB=$(BUILD_DIR)/4_1_global.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

ci-early: $(BUILD_DIR)/4_1_global.odb
	signoff run signoff/guillemot.toml --early $(BUILD_DIR)/4_1_global.odb --out $(BUILD_DIR)/signoff/early

check-floorplan: $(BUILD_DIR)/4_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail on the globally placed database with one macro
# turned and the band A clock pad swapped with its frame pad.
check-floorplan-bad: $(BUILD_DIR)/4_1_global.odb
	$(OPENROAD) tests/cases/floorplan_bad/break.tcl > $(LOGS)/floorplan_bad.log 2>&1
	@if CHECK_DB=$(BUILD_DIR)/floorplan_bad.odb $(OPENROAD) flow/check_floorplan.tcl \
	    2>&1 | tee $(LOGS)/check_floorplan_bad.log; then \
	  echo "check-floorplan-bad: the check passed a broken floorplan"; false; \
	else \
	  grep -q '^FAIL' $(LOGS)/check_floorplan_bad.log && echo "check-floorplan-bad: failed as expected"; \
	fi

picture: $(BUILD_DIR)/guillemot.png

$(BUILD_DIR)/guillemot.png: $(STAMPS)/picture.sha | $(LOGS)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; false)
	magick $@ -resize 600x600 -colors 64 PNG8:$(BUILD_DIR)/guillemot_small.png

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# hand-off views and the runs on the final netlist
include flow/views.mk

# metal-only ECO
include eco/eco.mk
