# views and sign-off of release 1.2, with the rules of release 1.0 run on
# the compact folder
compact_make = $(MAKE) --no-print-directory -f flow/compact_handoff.mk BUILD=$(COMPACT_BUILD) EARLY_VIEWS=1 \
	SCAN_CHAINS=$(COMPACT_BUILD)/reports/4_place/scan_chains.rpt RTL_DIR=$(ECO_SRC)/rtl XPROP_ARGS=+id=54460302 \
	VIEWS_DIR=views/compact LOOP_REPORT=runs/accumulate_loop_compact.rpt SIGNOFF_CONFIG=signoff/tof_ranging_compact.toml \
	SIGNOFF_BUILD=$(BUILD)

compact_power_sources := signoff/tof_ranging_compact_power.toml
compact_integration_tables := doc/integration_tables_compact.rst

.PHONY: compact-views compact-views-commit signoff-compact signoff-compact-run compact-integration-tables \
	compact-power-sources check-early-compact check-floorplan-compact check-floorplan-compact-faults check-sram-bands-fault

compact-views: $(COMPACT_BUILD)/8_final.odb
	$(compact_make) views

compact-views-commit: $(COMPACT_BUILD)/8_final.odb
	$(compact_make) views-commit

signoff-compact: $(COMPACT_BUILD)/8_final.odb $(COMPACT_BUILD)/1_synth.v
	$(compact_make) signoff

signoff-compact-run: $(COMPACT_BUILD)/8_final.odb $(COMPACT_BUILD)/1_synth.v
	$(compact_make) signoff-run

compact-integration-tables: $(COMPACT_BUILD)/8_final.odb
	$(compact_make) views
	python3 flow/integration_tables.py $(COMPACT_BUILD) $(compact_integration_tables) $(compact_power_sources)

# IR feed points on the compact grid's own TopMetal1 straps, written into the
# sign-off configuration and committed with it
compact-power-sources: $(COMPACT_BUILD)/3_pdn.odb
	@mkdir -p $(COMPACT_BUILD)/logs
	BUILD=$(COMPACT_BUILD) POWER_SOURCES=$(compact_power_sources) openroad -exit -no_splash -no_init \
		-log $(COMPACT_BUILD)/logs/power_sources.log flow/power_sources.tcl

check-early-compact: $(COMPACT_BUILD)/4_place.odb eco-source
	signoff run signoff/tof_ranging_compact.toml -D build=$(BUILD) -j $(THREADS) --early $(COMPACT_BUILD)/4_place.odb \
		--out $(COMPACT_BUILD)/signoff-early

# floorplan and scan check
# The targets are the compact floorplan's: the utilization that its report
# states and the region settings of flow/compact.mk.
compact_floorplan_report := $(COMPACT_BUILD)/reports/2_floorplan/floorplan.rpt
compact_check_env = $(subst COMPACT_,CHECK_,$(compact_floorplan_env)) \
	CHECK_UTILIZATION=$$(awk '$$1 == "utilization" {print $$2}' $(compact_floorplan_report))

check-floorplan-compact: $(COMPACT_BUILD)/4_place.odb
	@mkdir -p $(COMPACT_BUILD)/logs
	env $(compact_check_env) BUILD=$(COMPACT_BUILD) openroad -exit -no_splash -no_init -threads $(THREADS) \
		-log $(COMPACT_BUILD)/logs/floorplan_check.log flow/floorplan_check.tcl

check-floorplan-compact-faults: $(COMPACT_BUILD)/4_place.odb
	@mkdir -p $(COMPACT_BUILD)/floorplan_faults
	@for case in $(floorplan_faults); do \
		rule=$$(basename $$case .tcl | sed 's/^floorplan_fault_//'); \
		out=$(COMPACT_BUILD)/floorplan_faults/$$rule; \
		CHECK_IN=$(COMPACT_BUILD)/4_place.odb CHECK_ODB=$$out.odb \
			openroad -exit -no_splash -no_init $$case > $$out.edit.log 2>&1 \
			|| { echo "$$rule: the edit failed, see $$out.edit.log"; exit 1; }; \
		if env $(compact_check_env) BUILD=$(COMPACT_BUILD) CHECK_ODB=$$out.odb \
			openroad -exit -no_splash -no_init flow/floorplan_check.tcl > $$out.log 2>&1; then \
			echo "$$rule: the check passed a faulty design"; exit 1; \
		fi; \
		grep "^FAIL $$rule " $$out.log || { echo "$$rule: the check failed on another rule"; exit 1; }; \
	done

check-sram-bands-fault: $(COMPACT_BUILD)/3_pdn.odb
	$(compact_make) check-sram-bands-fault
