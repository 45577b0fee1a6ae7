BUILD ?= build
INTEGRATION_TABLES ?= doc/integration_tables.rst

table_views := $(addprefix $(BUILD)/views/tof_ranging,.lef _func.sdc _scan.json \
	_slow_1p08V_125C.lib _typ_1p20V_25C.lib _fast_1p32V_m40C.lib)

.PHONY: integration-tables risk-figures

# pin map, port timing, supply straps and scan chains of the integration notes
# The tables are written on every call, from the views of the build that BUILD
# names, and are committed with the release that they describe.
integration-tables: $(table_views)
	python3 flow/integration_tables.py $(BUILD) $(INTEGRATION_TABLES) signoff/tof_ranging_power.toml

# figures of the requirements' known risks on the final layout, for the
# release record
risk-figures: $(BUILD)/final.odb $(BUILD)/views/tof_ranging_slow_1p08V_125C.spef
	@mkdir -p $(BUILD)/logs
	openroad -exit -no_splash -no_init -threads $(THREADS) -log $(BUILD)/logs/risk_figures.log flow/risk_figures.tcl
