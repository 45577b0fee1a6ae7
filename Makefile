BUILD ?= build
THREADS ?= 8
LANES ?= 3
export BUILD THREADS LANES
export TMPDIR ?= /tmp

ifeq ($(strip $(BUILD)),)
$(error BUILD must name a folder)
endif

include flow/settings.mk

stages := 2_floorplan 3_pdn 4_place 5_cts 6_route 7_eco 8_final

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts route eco final check-early check-function ci clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb

# Each checkpoint has a hash of its inputs beside it, which is rewritten only
# when an input's content changes. A fresh checkout, whose files are all new,
# then redoes nothing. The inputs are the files named, the environment
# variables that the scripts read, and the tool's version. Files in the build
# folder are named relative to it, so a copied build folder redoes nothing.
env_of = $(filter-out BUILD,$(sort $(patsubst env(%),%,$(shell grep -soh 'env([A-Za-z0-9_]*)' $(1)))))
sourced_by = $(addprefix flow/,$(sort $(notdir $(shell grep -soh '\$$flow/[A-Za-z0-9_]*\.tcl' $(1)))))
scripts_of = flow/$(1).tcl $(call sourced_by,flow/$(1).tcl)
sdc_of = $(if $(shell grep -sl sdc flow/$(1).tcl),$(sort $(wildcard constraints/*.sdc)))

define hash
@mkdir -p $(@D)
@(set -e; $(3); sha256sum $(1) | sed 's|  $(BUILD)/|  BUILD/|'; $(foreach name,$(call env_of,$(2)),echo '$(name)=$($(name))';)) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(BUILD)/1_synth.v.sha256: FORCE
	$(call hash,flow/synth.tcl $(sort $(wildcard rtl/*.v)),flow/synth.tcl,yosys -V)

$(BUILD)/1_synth.v: $(BUILD)/1_synth.v.sha256
	@mkdir -p $(BUILD)/logs
	yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl

define openroad_stage
$(BUILD)/$(1).odb.sha256: $(BUILD)/$(2) FORCE
	$$(call hash,$$(call scripts_of,$(1)) $$(call sdc_of,$(1)) $(BUILD)/$(2),$$(call scripts_of,$(1)),openroad -version)

$(BUILD)/$(1).odb: $(BUILD)/$(1).odb.sha256
	@mkdir -p $(BUILD)/logs
	openroad -exit -no_splash -no_init -threads $(THREADS) -log $(BUILD)/logs/$(1).log flow/$(1).tcl
endef

$(eval $(call openroad_stage,2_floorplan,1_synth.v))
$(eval $(call openroad_stage,3_pdn,2_floorplan.odb))
$(eval $(call openroad_stage,4_place,3_pdn.odb))
$(eval $(call openroad_stage,5_cts,4_place.odb))
$(eval $(call openroad_stage,6_route,5_cts.odb))
$(eval $(call openroad_stage,7_eco,6_route.odb))
$(eval $(call openroad_stage,8_final,7_eco.odb))

check-early: $(BUILD)/4_place.odb
	signoff run signoff/tof_ranging.toml -D build=$(BUILD) -j $(THREADS) --early $(BUILD)/4_place.odb --out $(BUILD)/signoff-early

check-function:
	signoff run signoff/tof_ranging.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

# The README's test command. Every step runs, and the closing line counts
# those that passed and failed. The frozen releases 1.0 and 1.2 keep their
# function checks here, and their placement steps run with their sign-off,
# since CI took 21.6 minutes with them (r25).
ci_steps := check-function check-function-eco \
	check-function-grade150 grade150-place check-early-grade150 check-floorplan-grade150 check-floorplan-grade150-faults

ci:
	@passed=0; failed=0; \
	for step in $(ci_steps); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/1_synth.v* $(BUILD)/abc.constr $(addprefix $(BUILD)/,$(addsuffix .odb*,$(stages))) \
		$(BUILD)/reports $(BUILD)/logs $(BUILD)/signoff-early $(BUILD)/signoff-function \
		$(BUILD)/floorplan_faults $(BUILD)/views $(BUILD)/signoff $(BUILD)/final.*

include flow/place.mk
include flow/route.mk
include flow/views.mk
include flow/doc.mk
include flow/eco_source.mk
include flow/eco.mk
include flow/compact.mk
include flow/compact_signoff.mk
include flow/grade150_source.mk
include flow/grade150.mk
include flow/grade150_signoff.mk
include flow/grade150_power.mk
