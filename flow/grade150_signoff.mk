# views and sign-off of the grade, with release 1.2's rules run on the
# grade's folder
grade150_make = VIEW_ARC_ORDER=sorted $(MAKE) --no-print-directory -f flow/grade150_handoff.mk BUILD=$(GRADE_BUILD) EARLY_VIEWS=1 \
	SCAN_CHAINS=$(GRADE_BUILD)/reports/4_place/scan_chains.rpt RTL_DIR=$(GRADE_SRC)/rtl XPROP_ARGS=+id=54460304 \
	VIEWS_DIR=views/150mhz LOOP_REPORT=runs/accumulate_loop_150mhz.rpt SIGNOFF_CONFIG=signoff/tof_ranging_150mhz.toml \
	SIGNOFF_BUILD=$(BUILD)

grade150_power_sources := signoff/tof_ranging_150mhz_power.toml
grade150_integration_tables := doc/integration_tables_150mhz.rst

.PHONY: grade150-views grade150-views-commit signoff-grade150 signoff-grade150-run grade150-integration-tables \
	grade150-power-sources grade150-risk-figures check-early-grade150 check-floorplan-grade150 check-floorplan-grade150-faults

grade150-views: $(GRADE_BUILD)/8_final.odb grade150-root
	$(grade150_make) views

grade150-views-commit: $(GRADE_BUILD)/8_final.odb grade150-root
	$(grade150_make) views-commit

signoff-grade150: $(GRADE_BUILD)/8_final.odb $(GRADE_BUILD)/1_synth.v grade150-root
	$(grade150_make) signoff

signoff-grade150-run: $(GRADE_BUILD)/8_final.odb $(GRADE_BUILD)/1_synth.v grade150-root
	$(grade150_make) signoff-run

grade150-integration-tables: $(GRADE_BUILD)/8_final.odb grade150-root
	$(grade150_make) views
	python3 flow/integration_tables.py $(GRADE_BUILD) $(grade150_integration_tables) $(grade150_power_sources)
	python3 flow/spare_table.py $(GRADE_BUILD)/reports/4_place/spares.rpt doc/spare_cells_150mhz.rst

# IR feed points on the grade's TopMetal1 straps, written into the sign-off
# configuration and committed with it
grade150-power-sources: $(GRADE_BUILD)/3_pdn.odb
	@mkdir -p $(GRADE_BUILD)/logs
	BUILD=$(GRADE_BUILD) POWER_SOURCES=$(grade150_power_sources) openroad -exit -no_splash -no_init \
		-log $(GRADE_BUILD)/logs/power_sources.log flow/power_sources.tcl
	sed -i 's/(make compact-power-sources)/(make grade150-power-sources)/' $(grade150_power_sources)

# Risk figures of the grade's layout at its own period. The script writes
# beside its root, which for the grade is the shadow root.
grade150-risk-figures: $(GRADE_BUILD)/8_final.odb grade150-root
	$(grade150_make) $(GRADE_BUILD)/views/tof_ranging_slow_1p08V_125C.spef
	@mkdir -p $(GRADE_ROOT)/runs
	BUILD=$(GRADE_BUILD) openroad -exit -no_splash -no_init -threads $(THREADS) -log $(GRADE_BUILD)/logs/risk_figures.log \
		$(GRADE_ROOT)/flow/risk_figures.tcl
	cp $(GRADE_ROOT)/runs/risk_figures.rpt runs/risk_figures_150mhz.rpt

check-early-grade150: $(GRADE_BUILD)/4_place.odb grade150-source
	signoff run signoff/tof_ranging_150mhz.toml -D build=$(BUILD) -j $(THREADS) --early $(GRADE_BUILD)/4_place.odb \
		--out $(GRADE_BUILD)/signoff-early

# floorplan and scan check
# The utilization target is the one that the grade's floorplan report states
# for its own netlist in release 1.0's outline. The regions are release 1.0's
# unless the grade's floorplan settings give others.
grade150_floorplan_report := $(GRADE_BUILD)/reports/2_floorplan/floorplan.rpt
grade150_check_env = $(subst COMPACT_,CHECK_,$(grade150_floorplan_env)) \
	CHECK_UTILIZATION=$$(awk '$$1 == "utilization" {print $$2}' $(grade150_floorplan_report))

check-floorplan-grade150: $(GRADE_BUILD)/4_place.odb
	@mkdir -p $(GRADE_BUILD)/logs
	env $(grade150_check_env) BUILD=$(GRADE_BUILD) openroad -exit -no_splash -no_init -threads $(THREADS) \
		-log $(GRADE_BUILD)/logs/floorplan_check.log flow/floorplan_check.tcl
	BUILD=$(GRADE_BUILD) openroad -exit -no_splash -no_init -threads $(THREADS) \
		-log $(GRADE_BUILD)/logs/spare_check.log flow/spare_check.tcl

# The spare cells are the grade's alone, and so are their faults. They stay
# out of tests/cases, whose every file release 1.1's source copy hashes. The
# released faults run on a copy of the placement whose spare gates are free
# to edit.
grade150_spare_faults := $(sort $(wildcard tests/spare/fault_*.tcl))

check-floorplan-grade150-faults: $(GRADE_BUILD)/4_place.odb
	@mkdir -p $(GRADE_BUILD)/floorplan_faults
	@CHECK_IN=$(GRADE_BUILD)/4_place.odb CHECK_ODB=$(GRADE_BUILD)/floorplan_faults/unlocked.odb \
		openroad -exit -no_splash -no_init tests/spare/unlocked.tcl > $(GRADE_BUILD)/floorplan_faults/unlocked.log 2>&1 \
		|| { echo "spare cells: dont_touch not cleared, see $(GRADE_BUILD)/floorplan_faults/unlocked.log"; exit 1; }
	@for case in $(floorplan_faults); do \
		rule=$$(basename $$case .tcl | sed 's/^floorplan_fault_//'); \
		out=$(GRADE_BUILD)/floorplan_faults/$$rule; \
		CHECK_IN=$(GRADE_BUILD)/floorplan_faults/unlocked.odb CHECK_ODB=$$out.odb \
			openroad -exit -no_splash -no_init $$case > $$out.edit.log 2>&1 \
			|| { echo "$$rule: the edit failed, see $$out.edit.log"; exit 1; }; \
		if env $(grade150_check_env) BUILD=$(GRADE_BUILD) CHECK_ODB=$$out.odb \
			openroad -exit -no_splash -no_init flow/floorplan_check.tcl > $$out.log 2>&1; then \
			echo "$$rule: the check passed a faulty design"; exit 1; \
		fi; \
		grep "^FAIL $$rule " $$out.log || { echo "$$rule: the check failed on another rule"; exit 1; }; \
	done
	@test -n "$(grade150_spare_faults)" || { echo "spare cells: no faults in tests/spare"; exit 1; }
	@for case in $(grade150_spare_faults); do \
		rule=spare_$$(basename $$case .tcl | sed 's/^fault_//'); \
		out=$(GRADE_BUILD)/floorplan_faults/$$rule; \
		CHECK_IN=$(GRADE_BUILD)/4_place.odb CHECK_ODB=$$out.odb \
			openroad -exit -no_splash -no_init $$case > $$out.edit.log 2>&1 \
			|| { echo "$$rule: the edit failed, see $$out.edit.log"; exit 1; }; \
		if BUILD=$(GRADE_BUILD) CHECK_ODB=$$out.odb openroad -exit -no_splash -no_init flow/spare_check.tcl > $$out.log 2>&1; then \
			echo "$$rule: the check passed a faulty design"; exit 1; \
		fi; \
		grep "^FAIL $$rule " $$out.log || { echo "$$rule: the check failed on another rule"; exit 1; }; \
	done
