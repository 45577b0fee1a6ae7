# views and sign-off of release 1.2, with the rules of release 1.0 run on
# the compact folder
compact_make = $(MAKE) --no-print-directory -f flow/compact_handoff.mk BUILD=$(COMPACT_BUILD) EARLY_VIEWS=1 \
	SCAN_CHAINS=$(COMPACT_BUILD)/reports/4_place/scan_chains.rpt RTL_DIR=$(ECO_SRC)/rtl XPROP_ARGS=+id=54460302 \
	VIEWS_DIR=views/compact LOOP_REPORT=runs/accumulate_loop_compact.rpt SIGNOFF_CONFIG=signoff/tof_ranging_compact.toml \
	SIGNOFF_BUILD=$(BUILD)

compact_power_sources := signoff/tof_ranging_compact_power.toml
compact_integration_tables := doc/integration_tables_compact.rst

.PHONY: compact-views compact-views-commit signoff-compact signoff-compact-run compact-integration-tables \
	compact-power-sources check-sram-bands-fault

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

check-sram-bands-fault: $(COMPACT_BUILD)/3_pdn.odb
	$(compact_make) check-sram-bands-fault
