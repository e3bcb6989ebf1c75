# metal-only ECO: band B's gain step in Gray code

ECO_DIR ?= $(BUILD_DIR)_eco
ECO_SRC := $(ECO_DIR)/src
ECO_LOGS := $(ECO_DIR)/logs
ECO_RTL := $(ECO_SRC)/rtl/guillemot_pkg.sv $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out rtl/guillemot_pkg.sv,$(RTL)))
ECO_SIGNOFF_OUT ?= build/signoff/guillemot_eco
ECO_SIGNOFF_ONLY ?=
# Python with the klayout module
PYTHON_EXE ?= /opt/eda/bin/python3
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

.PHONY: eco eco-src eco-synth check-current-eco check-eco-xor check-eco-xor-bad check-spares check-spares-bad signoff-eco

eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v
eco-src: $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_LOGS):
	@mkdir -p $@

# Like the base stages, an ECO stage runs again when the content of its
# inputs changes, not their dates.
ECO_STAMPS := $(ECO_DIR)/stamps
$(ECO_STAMPS):
	@mkdir -p $@
$(eval $(call stamp_in,$(ECO_STAMPS),src,eco/rtl.patch eco/tb.patch design.json $(RTL) $(sort $(wildcard tb/*.sv)),))
$(eval $(call stamp_in,$(ECO_STAMPS),synth,$(ECO_STAMPS)/src.sha flow/synth.tcl flow/kit.tcl,))
$(eval $(call stamp_in,$(ECO_STAMPS),eco,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/spare_cells.tsv $(SETUP) eco/eco.tcl,threads $(THREADS)))
$(eval $(call stamp_in,$(ECO_STAMPS),gds,$(ECO_DIR)/6_final.odb flow/gds.py flow/kit.tcl,))

# patched copy of the RTL and bench, and a design file that names it
$(ECO_DIR)/design.json: $(ECO_STAMPS)/src.sha | $(ECO_LOGS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/tb.patch
	sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' design.json > $@

# the patched RTL through the frozen synthesis script
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/design.json $(ECO_STAMPS)/synth.sha | $(ECO_LOGS)
	BUILD_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/1_synth.log; false)
	cp $(ECO_DIR)/synth/1_synth.v $@

# spares wired and routed on the base database
$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/eco.sha | $(ECO_LOGS)
	BASE_DIR=$(BUILD_DIR) BUILD_DIR=$(ECO_DIR) $(OPENROAD) eco/eco.tcl > $(ECO_LOGS)/6_eco.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/6_eco.log; false)

# the frozen stream and fill, on the ECO's DEF
$(ECO_DIR)/6_final.gds: $(ECO_STAMPS)/gds.sha
	$(KLAYOUT_ENV) klayout -zz -n sg13g2 -r flow/gds.py -rd in_def=$(ECO_DIR)/6_final.def -rd out_gds=$@ \
	  -rd work_dir=$(ECO_DIR)/gds > $(ECO_LOGS)/6_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/6_gds.log; false)

# XOR of the ECO layout against the base one
check-eco-xor: $(ECO_DIR)/6_final.gds $(BUILD_DIR)/6_final.gds | $(ECO_LOGS)
	$(PYTHON_EXE) checks/eco_xor.py --base $(BUILD_DIR)/6_final.gds --eco $(ECO_DIR)/6_final.gds 2>&1 | tee $(ECO_LOGS)/check_eco_xor.log

# The XOR check must fail on the ECO layout with one cell moved.
check-eco-xor-bad: $(ECO_DIR)/6_final.gds $(BUILD_DIR)/6_final.gds | $(ECO_LOGS)
	$(PYTHON_EXE) tests/cases/eco_xor_bad/move_cell.py $(ECO_DIR)/6_final.gds $(ECO_DIR)/xor_bad.gds \
	  > $(ECO_LOGS)/eco_xor_bad.log 2>&1
	@if $(PYTHON_EXE) checks/eco_xor.py --base $(BUILD_DIR)/6_final.gds --eco $(ECO_DIR)/xor_bad.gds 2>&1 | tee $(ECO_LOGS)/check_eco_xor_bad.log; then \
	  echo "check-eco-xor-bad: the check passed a moved cell"; false; \
	else \
	  grep -q '^eco xor: FAIL' $(ECO_LOGS)/check_eco_xor_bad.log && echo "check-eco-xor-bad: failed as expected"; \
	fi

# spares used, connections changed and ties kept
check-spares: $(ECO_DIR)/6_final.odb $(BUILD_DIR)/6_final.odb | $(ECO_LOGS)
	BASE_DB=$(BUILD_DIR)/6_final.odb ECO_DB=$(ECO_DIR)/6_final.odb SPARE_MAP=$(BUILD_DIR)/spare_cells.tsv \
	  $(OPENROAD) checks/spares.tcl 2>&1 | tee $(ECO_LOGS)/check_spares.log

# The spare check must fail on the ECO database with one unused spare's
# input left floating.
check-spares-bad: $(ECO_DIR)/6_final.odb $(BUILD_DIR)/6_final.odb | $(ECO_LOGS)
	ECO_DB=$(ECO_DIR)/6_final.odb BAD_DB=$(ECO_DIR)/spares_bad.odb \
	  $(OPENROAD) tests/cases/spares_bad/float.tcl > $(ECO_LOGS)/spares_bad.log 2>&1
	@if BASE_DB=$(BUILD_DIR)/6_final.odb ECO_DB=$(ECO_DIR)/spares_bad.odb SPARE_MAP=$(BUILD_DIR)/spare_cells.tsv \
	    $(OPENROAD) checks/spares.tcl 2>&1 | tee $(ECO_LOGS)/check_spares_bad.log; then \
	  echo "check-spares-bad: the check passed a floating spare"; false; \
	else \
	  grep -q '^spares: FAIL' $(ECO_LOGS)/check_spares_bad.log && echo "check-spares-bad: failed as expected"; \
	fi

# grid current density from the ECO sign-off's IR results
check-current-eco:
	python3 checks/current_density.py --db $(ECO_DIR)/6_final.odb $(ECO_SIGNOFF_OUT)/ir/VDD.current.csv \
	  $(ECO_SIGNOFF_OUT)/ir/VSS.current.csv 2>&1 | tee $(ECO_LOGS)/check_current.log

# Sign-off of the ECO variant; ECO_SIGNOFF_ONLY=frozen,equiv,... narrows it.
ECO_SIGNOFF = signoff run signoff/guillemot_eco.toml -D eco_dir=$(ECO_DIR) -D base_dir=$(BUILD_DIR) \
  $(if $(ECO_SIGNOFF_ONLY),--only $(ECO_SIGNOFF_ONLY)) --out $(ECO_SIGNOFF_OUT)
signoff-eco: $(ECO_DIR)/6_final.gds $(ECO_DIR)/1_synth.v
	$(ECO_SIGNOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
