# Release 1.2, the compact derivative, built in its own folder. A stage that
# works as in release 1.0 runs release 1.0's script unchanged, with the
# settings that the script already reads. The floorplan, power grid, clock
# tree and repair stage have scripts of their own.

COMPACT_BUILD := $(BUILD)/compact

# The settings of the derivative's stages, passed to each script in its
# environment and written into the stage's input hash.
# Floorplan regions, set from the derivative's own congestion map (runs/).
compact_floorplan_env := COMPACT_WEST_STRIP=80 COMPACT_STREET=60 COMPACT_CHANNEL_N=70 COMPACT_CHANNEL_S=70 COMPACT_HALO=10
compact_place_env := PLACE_DENSITY=0.55
compact_env = $(compact_floorplan_env) $(compact_place_env)

compact_stages := 2_floorplan 3_pdn 4_place 5_cts 6_route 7_eco 8_final
compact_script_2_floorplan := compact_floorplan
compact_script_3_pdn := compact_pdn
compact_script_5_cts := compact_cts
compact_script_7_eco := compact_eco
compact_script = $(or $(compact_script_$(1)),$(1))

.PHONY: compact-regions compact compact-synth compact-floorplan compact-pdn compact-place compact-cts compact-route compact-eco

compact: $(COMPACT_BUILD)/final.gds
compact-synth: $(COMPACT_BUILD)/1_synth.v
compact-floorplan: $(COMPACT_BUILD)/2_floorplan.odb
compact-pdn: $(COMPACT_BUILD)/3_pdn.odb
compact-place: $(COMPACT_BUILD)/4_place.odb
compact-cts: $(COMPACT_BUILD)/5_cts.odb
compact-route: $(COMPACT_BUILD)/6_route.odb
compact-eco: $(COMPACT_BUILD)/7_eco.odb

# Synthesis is release 1.1's: the netlist that its equivalence check reads,
# made from the patched sources with release 1.0's settings. The copy is
# rewritten only when its content changes.
$(COMPACT_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.v
	@mkdir -p $(@D)
	@if cmp -s $< $@; then touch $@; else cp $< $@; echo "$(@F): copied from $<"; fi

# the hash of a stage's inputs, with the variables that its scripts read as
# the stage's environment sets them
define compact_hash
@mkdir -p $(@D)
@(set -e; openroad -version; sha256sum $(1) | sed 's|  $(COMPACT_BUILD)/|  BUILD/|'; \
	env $(compact_env) sh -c 'for name in $(call env_of,$(2)); do eval "echo $$name=\$${$$name-}"; done') > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

compact_inputs_2_floorplan := signoff/tof_ranging_compact.limits.toml

define compact_stage
$(COMPACT_BUILD)/$(1).odb.sha256: $(COMPACT_BUILD)/$(2) FORCE
	$$(call compact_hash,$$(call scripts_of,$(call compact_script,$(1))) $$(call sdc_of,$(call compact_script,$(1))) \
		$(compact_inputs_$(1)) $(COMPACT_BUILD)/$(2),$$(call scripts_of,$(call compact_script,$(1))))

$(COMPACT_BUILD)/$(1).odb: $(COMPACT_BUILD)/$(1).odb.sha256
	@mkdir -p $(COMPACT_BUILD)/logs
	env $(compact_env) BUILD=$(COMPACT_BUILD) openroad -exit -no_splash -no_init -threads $(THREADS) \
		-log $(COMPACT_BUILD)/logs/$(1).log flow/$(call compact_script,$(1)).tcl
endef

$(eval $(call compact_stage,2_floorplan,1_synth.v))
$(eval $(call compact_stage,3_pdn,2_floorplan.odb))
$(eval $(call compact_stage,4_place,3_pdn.odb))
$(eval $(call compact_stage,5_cts,4_place.odb))
$(eval $(call compact_stage,6_route,5_cts.odb))
$(eval $(call compact_stage,7_eco,6_route.odb))
$(eval $(call compact_stage,8_final,7_eco.odb))

$(COMPACT_BUILD)/final.gds: $(COMPACT_BUILD)/8_final.odb flow/gds.py
	@mkdir -p $(COMPACT_BUILD)/logs
	klayout -zz -rd in_def=$(COMPACT_BUILD)/final.def -rd out_gds=$@ -rd top=tof_ranging -r flow/gds.py \
		> $(COMPACT_BUILD)/logs/gds.log 2>&1 || { tail -5 $(COMPACT_BUILD)/logs/gds.log; exit 1; }

# cell fill of each floorplan region after placement, for the run records
$(COMPACT_BUILD)/reports/4_place/regions.rpt: $(COMPACT_BUILD)/4_place.odb flow/region_fill.tcl
	REGION_ODB=$< REGION_REPORT=$@ BUILD=$(COMPACT_BUILD) openroad -exit -no_splash -no_init flow/region_fill.tcl > /dev/null

compact-regions: $(COMPACT_BUILD)/reports/4_place/regions.rpt
