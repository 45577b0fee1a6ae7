# Views and sign-off steps of the compact derivative: those of
# flow/handoff.mk on its folder, and the SRAM supply band check of its power
# grid, which release 1.0 and 1.1 do not have.
include flow/handoff.mk

signoff_steps += check-sram-bands-fault

.PHONY: check-sram-bands-fault

# the power grid with the VDD straps over the array band of one mirrored
# SRAM removed, which the band check must name and nothing else
check-sram-bands-fault: $(BUILD)/3_pdn.odb
	@mkdir -p $(checks)/sram_bands
	CHECK_IN=$(BUILD)/3_pdn.odb CHECK_ODB=$(checks)/sram_bands/fault.odb \
		openroad -exit -no_splash -no_init tests/cases/sram_band_fault.tcl > $(checks)/sram_bands/edit.log 2>&1 \
		|| { tail -5 $(checks)/sram_bands/edit.log; exit 1; }
	@if CHECK_ODB=$(checks)/sram_bands/fault.odb CHECK_REPORT=$(checks)/sram_bands/fault.rpt \
		openroad -exit -no_splash -no_init flow/sram_bands_check.tcl > $(checks)/sram_bands/fault.log 2>&1; then \
		cat $(checks)/sram_bands/fault.log; echo "sram bands: the check passed an array band without a strap"; exit 1; \
	fi
	grep "^sram bands: " $(checks)/sram_bands/fault.log
	@test $$(grep -c "^sram bands: " $(checks)/sram_bands/fault.log) -eq 1 \
		|| { echo "sram bands: the check named other bands than the one cut"; exit 1; }
	@grep -q "^sram bands: g_bank\[2\]\.u_target_bank\.u_sram\.u_macro VDDARRAY! .* 32 of 32 stripes$$" \
		$(checks)/sram_bands/fault.log || { echo "sram bands: the check missed the array band of target bank 2"; exit 1; }

# The committed feed points are those that the generator writes from this
# grid, and the comparison fails on another release's. The generator names
# release 1.2's target in its header, which a grade's copy replaces by its own.
POWER_SOURCES_COMMITTED ?= signoff/tof_ranging_compact_power.toml
POWER_SOURCES_TARGET ?= compact-power-sources
POWER_SOURCES_OTHER ?= signoff/tof_ranging_power.toml
POWER_SOURCES_OTHER_RELEASE ?= 1.0
signoff_steps += check-power-sources check-power-sources-fault

.PHONY: check-power-sources check-power-sources-fault

$(checks)/power/sources.toml: $(BUILD)/3_pdn.odb flow/power_sources.tcl
	@mkdir -p $(@D)
	POWER_SOURCES=$@ openroad -exit -no_splash -no_init -log $(checks)/power/sources.log flow/power_sources.tcl > /dev/null
	$(if $(filter-out compact-power-sources,$(POWER_SOURCES_TARGET)),sed -i 's/(make compact-power-sources)/(make $(POWER_SOURCES_TARGET))/' $@)

check-power-sources: $(checks)/power/sources.toml
	@diff $(POWER_SOURCES_COMMITTED) $< > $(checks)/power/sources.diff \
		|| { head -20 $(checks)/power/sources.diff; echo "power sources: $(POWER_SOURCES_COMMITTED) is not the grid's, run make $(POWER_SOURCES_TARGET)"; exit 1; }
	@echo "power sources: $(POWER_SOURCES_COMMITTED) equals the grid's"

check-power-sources-fault: $(checks)/power/sources.toml
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-power-sources \
		POWER_SOURCES_COMMITTED=$(POWER_SOURCES_OTHER) > $(checks)/power/fault.log 2>&1; then \
		cat $(checks)/power/fault.log; echo "power sources: the check passed release $(POWER_SOURCES_OTHER_RELEASE)'s feed points"; exit 1; \
	fi
	grep "is not the grid's" $(checks)/power/fault.log
