compact_power_sources := signoff/tof_ranging_compact_power.toml

.PHONY: compact-power-sources

# IR feed points on the compact grid's own TopMetal1 straps, written into the
# sign-off configuration and committed with it
compact-power-sources: $(COMPACT_BUILD)/3_pdn.odb
	@mkdir -p $(COMPACT_BUILD)/logs
	BUILD=$(COMPACT_BUILD) POWER_SOURCES=$(compact_power_sources) openroad -exit -no_splash -no_init \
		-log $(COMPACT_BUILD)/logs/power_sources.log flow/power_sources.tcl
