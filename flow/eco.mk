# Release 1.1 is a functional ECO on release 1.0's final database, which
# the stages above rebuild from the frozen scripts. Its RTL, bench and
# cases are a patched copy (flow/eco_source.mk), and its database, views
# and sign-off live in their own folder inside the build.

.PHONY: eco-layout eco-synth eco-views eco-views-commit eco-picture eco-integration-tables signoff-eco signoff-eco-run

eco-layout: $(ECO_BUILD)/8_final.odb
eco-synth: $(ECO_BUILD)/1_synth.v

# synthesis of the patched RTL, the reference of the equivalence check
$(ECO_BUILD)/1_synth.v.sha256: eco-source FORCE
	$(call hash,flow/synth.tcl $(ECO_SRC)/rtl/*.v,flow/synth.tcl,yosys -V)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.v.sha256
	@mkdir -p $(ECO_BUILD)/logs
	cd $(ECO_SRC) && BUILD=$(abspath $(ECO_BUILD)) yosys -q -l $(abspath $(ECO_BUILD))/logs/1_synth.log -c $(CURDIR)/flow/synth.tcl

# the ECO stage
# The patch is placed on release 1.0's database, its nets are routed in a
# session that holds every other wire as an obstruction, and the routed nets
# are spliced back into the placed layout.
eco_release_inputs := $(BUILD)/final.odb $(foreach corner,slow typ fast,$(BUILD)/final_$(corner).spef) \
	$(BUILD)/reports/4_place/scan_chains.rpt
eco_route_scripts := flow/eco_hold_wires.py flow/eco_route.tcl flow/eco_splice.py $(call scripts_of,eco_final)

$(ECO_BUILD)/eco_placed.odb.sha256: $(BUILD)/8_final.odb FORCE
	$(call hash,$(call scripts_of,eco_amplitude) constraints/func.sdc $(eco_release_inputs),$(call scripts_of,eco_amplitude),openroad -version)

$(ECO_BUILD)/eco_placed.odb: $(ECO_BUILD)/eco_placed.odb.sha256
	@mkdir -p $(ECO_BUILD)/logs
	openroad -exit -no_splash -no_init -threads $(THREADS) -log $(ECO_BUILD)/logs/eco_amplitude.log flow/eco_amplitude.tcl

$(ECO_BUILD)/8_final.odb.sha256: $(ECO_BUILD)/eco_placed.odb FORCE
	$(call hash,$(eco_route_scripts) constraints/func.sdc $(addprefix $(ECO_BUILD)/,eco_placed.odb eco_placed.def eco_nets.txt reports/eco/cells.rpt),$(eco_route_scripts),openroad -version)

$(ECO_BUILD)/8_final.odb: $(ECO_BUILD)/8_final.odb.sha256
	openroad -python -exit -no_splash -no_init flow/eco_hold_wires.py > $(ECO_BUILD)/logs/eco_hold_wires.log 2>&1 \
		|| { tail -5 $(ECO_BUILD)/logs/eco_hold_wires.log; exit 1; }
	openroad -exit -no_splash -no_init -threads $(THREADS) -log $(ECO_BUILD)/logs/eco_route.log flow/eco_route.tcl
	python3 flow/eco_splice.py $(ECO_BUILD)/eco_placed.def $(ECO_BUILD)/eco_routed.def $(ECO_BUILD)/eco_spliced.def
	openroad -exit -no_splash -no_init -threads $(THREADS) -log $(ECO_BUILD)/logs/eco_final.log flow/eco_final.tcl

# views and sign-off of release 1.1, with the rules of release 1.0 run on
# the ECO's folder
eco_make = $(MAKE) --no-print-directory -f flow/handoff.mk BUILD=$(ECO_BUILD) EARLY_VIEWS=1 \
	SCAN_CHAINS=$(ECO_BUILD)/scan_chains.rpt RTL_DIR=$(ECO_SRC)/rtl XPROP_ARGS=+id=54460302 VIEWS_DIR=views/1.1 \
	LOOP_REPORT=runs/accumulate_loop_1.1.rpt SIGNOFF_CONFIG=signoff/tof_ranging_eco.toml SIGNOFF_BUILD=$(BUILD)

eco-views: $(ECO_BUILD)/8_final.odb
	$(eco_make) views

eco-views-commit: $(ECO_BUILD)/8_final.odb
	$(eco_make) views-commit

signoff-eco: $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/1_synth.v
	$(eco_make) signoff

signoff-eco-run: $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/1_synth.v
	$(eco_make) signoff-run

# pictures of release 1.1 with the ECO's cells highlighted, for runs/
eco-picture: $(ECO_BUILD)/8_final.odb
	openroad -exit -no_splash -no_init -log $(ECO_BUILD)/logs/eco_picture.log flow/eco_picture.tcl

# the integration notes' tables from release 1.1's views
eco-integration-tables: $(ECO_BUILD)/8_final.odb
	$(eco_make) views
	python3 flow/integration_tables.py $(ECO_BUILD) $(INTEGRATION_TABLES) signoff/tof_ranging_power.toml
