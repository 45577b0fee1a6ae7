# Release 1.3, the 150 MHz speed grade, built from synthesis in its own
# folder: release 1.1's function with the patches of grade150/, at 6.667 ns
# in release 1.0's outline.

GRADE_ROOT := $(GRADE_BUILD)/root

# stage settings
# Passed to each script in its environment and written into the stage's
# input hash, over those of flow/settings.mk, which give release 1.0's
# outline.
grade150_synth_env := SYNTH_CLOCK_PS=6667
grade150_floorplan_env :=
# Placement repairs setup to 0.45 ns, since at release 1.0's 0.1 ns it left
# minimum-size gates on long wires at +0.08 ns, and the grade needs +0.35 ns
# placed to reach detailed routing with that much at global route (r19).
grade150_place_env := PLACE_SETUP_MARGIN=0.45
grade150_env = $(strip $(grade150_synth_env) $(grade150_floorplan_env) $(grade150_place_env))

# stage scripts
grade150_script_2_floorplan := 2_floorplan
grade150_script_3_pdn := compact_pdn
grade150_script_4_place := 4_place
grade150_script_5_cts := compact_cts
grade150_script_6_route := 6_route
grade150_script_7_eco := compact_eco
grade150_script_8_final := 8_final
grade150_script = $(grade150_script_$(1))
# Release 1.4 sets the pins back on release 1.3's shapes and adds the spare
# cells in the placement rule, after the released script, and recovers
# power once the tree stage has closed timing.
grade150_then_4_place := grade150_pins spare_cells
grade150_then_5_cts := power_recovery
grade150_then = $(addprefix flow/,$(addsuffix .tcl,$(grade150_then_$(1)))) $(grade150_data_$(1))
grade150_data_4_place := grade150/pins.txt
# The stages read only the functional SDC, and the hash names it alone. The
# grade's own shift SDC is read by the views and sign-off.
grade150_sdc := constraints/150mhz/func.sdc

.PHONY: grade150 grade150-root grade150-synth grade150-floorplan grade150-pdn grade150-place grade150-cts grade150-route \
	grade150-eco grade150-regions

grade150: $(GRADE_BUILD)/final.gds
grade150-synth: $(GRADE_BUILD)/1_synth.v
grade150-floorplan: $(GRADE_BUILD)/2_floorplan.odb
grade150-pdn: $(GRADE_BUILD)/3_pdn.odb
grade150-place: $(GRADE_BUILD)/4_place.odb
grade150-cts: $(GRADE_BUILD)/5_cts.odb
grade150-route: $(GRADE_BUILD)/6_route.odb
grade150-eco: $(GRADE_BUILD)/7_eco.odb

# shadow root
# The released scripts read the functional SDC at
# [file dirname $flow]/constraints/func.sdc. Each grade stage runs its script
# through a link in $(GRADE_ROOT)/flow, a folder of links to every file of
# flow/, beside a constraints folder that links the grade's SDC as func.sdc.
# Tcl's file normalize keeps a path's last link, so $flow is the shadow
# folder and the scripts stay as released. The links are absolute, since the
# build folder may itself be a link.
grade150-root:
	@mkdir -p $(GRADE_ROOT)/flow $(GRADE_ROOT)/constraints
	@find $(GRADE_ROOT)/flow -type l ! -exec test -e {} \; -delete
	@for file in $(notdir $(wildcard flow/*)); do ln -sfn $(CURDIR)/flow/$$file $(GRADE_ROOT)/flow/$$file; done
	@ln -sfn $(CURDIR)/constraints/150mhz/func.sdc $(GRADE_ROOT)/constraints/func.sdc
	@ln -sfn $(CURDIR)/constraints/150mhz/shift.sdc $(GRADE_ROOT)/constraints/shift.sdc
	@ln -sfn $(CURDIR)/grade150 $(GRADE_ROOT)/grade150

# synthesis of the grade's RTL at its own clock
$(GRADE_BUILD)/1_synth.v.sha256: grade150-source FORCE
	@mkdir -p $(@D)
	@(set -e; yosys -V; sha256sum flow/synth.tcl $(GRADE_SRC)/rtl/*.v | sed 's|  $(GRADE_BUILD)/|  BUILD/|'; \
		env $(grade150_env) sh -c 'for name in $(call env_of,flow/synth.tcl); do eval "echo $$name=\$${$$name-}"; done') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi

$(GRADE_BUILD)/1_synth.v: $(GRADE_BUILD)/1_synth.v.sha256
	@mkdir -p $(GRADE_BUILD)/logs
	cd $(GRADE_SRC) && env $(grade150_env) BUILD=$(abspath $(GRADE_BUILD)) \
		yosys -q -l $(abspath $(GRADE_BUILD))/logs/1_synth.log -c $(CURDIR)/flow/synth.tcl

# the hash of a stage's inputs, with the variables that its scripts read as
# the stage's environment sets them
define grade150_hash
@mkdir -p $(@D)
@(set -e; openroad -version; sha256sum $(1) | sed 's|  $(GRADE_BUILD)/|  BUILD/|'; \
	env $(grade150_env) sh -c 'for name in $(call env_of,$(2)); do eval "echo $$name=\$${$$name-}"; done') > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# A second script of a stage runs on the database that the first wrote, and
# should it fail, the database goes, so that make redoes the whole stage.
define grade150_stage
$(GRADE_BUILD)/$(1).odb.sha256: $(GRADE_BUILD)/$(2) FORCE
	$$(call grade150_hash,$$(call scripts_of,$(call grade150_script,$(1))) $(call grade150_then,$(1)) \
		$$(if $$(call sdc_of,$(call grade150_script,$(1))),$(grade150_sdc)) $(GRADE_BUILD)/$(2),$$(call scripts_of,$(call grade150_script,$(1))) $(call grade150_then,$(1)))

$(GRADE_BUILD)/$(1).odb: $(GRADE_BUILD)/$(1).odb.sha256 | grade150-root
	@mkdir -p $(GRADE_BUILD)/logs
	env $(grade150_env) BUILD=$(GRADE_BUILD) openroad -exit -no_splash -no_init -threads $(THREADS) \
		-log $(GRADE_BUILD)/logs/$(1).log $(GRADE_ROOT)/flow/$(call grade150_script,$(1)).tcl$(if $(grade150_then_$(1)), \
		$(foreach then,$(grade150_then_$(1)),&& env $(grade150_env) BUILD=$(GRADE_BUILD) openroad -exit -no_splash -no_init \
		-threads $(THREADS) -log $(GRADE_BUILD)/logs/$(1)_$(then).log $(GRADE_ROOT)/flow/$(then).tcl) \
		|| { rm -f $$@; exit 1; })
endef

$(eval $(call grade150_stage,2_floorplan,1_synth.v))
$(eval $(call grade150_stage,3_pdn,2_floorplan.odb))
$(eval $(call grade150_stage,4_place,3_pdn.odb))
$(eval $(call grade150_stage,5_cts,4_place.odb))
$(eval $(call grade150_stage,6_route,5_cts.odb))
$(eval $(call grade150_stage,7_eco,6_route.odb))
$(eval $(call grade150_stage,8_final,7_eco.odb))

$(GRADE_BUILD)/final.gds: $(GRADE_BUILD)/8_final.odb flow/gds.py
	@mkdir -p $(GRADE_BUILD)/logs
	klayout -zz -rd in_def=$(GRADE_BUILD)/final.def -rd out_gds=$@ -rd top=tof_ranging -r flow/gds.py \
		> $(GRADE_BUILD)/logs/gds.log 2>&1 || { tail -5 $(GRADE_BUILD)/logs/gds.log; exit 1; }

# cell fill of each floorplan region after placement, for the run records
$(GRADE_BUILD)/reports/4_place/regions.rpt: $(GRADE_BUILD)/4_place.odb flow/region_fill.tcl
	REGION_ODB=$< REGION_REPORT=$@ BUILD=$(GRADE_BUILD) openroad -exit -no_splash -no_init flow/region_fill.tcl > /dev/null

grade150-regions: $(GRADE_BUILD)/reports/4_place/regions.rpt
