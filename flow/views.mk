view_corners := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
view_modes := func shift
# Release 1.1 adds an early Liberty view at each corner, which is written
# only when EARLY_VIEWS=1.
early_corners := $(if $(filter 1,$(EARLY_VIEWS)),$(view_corners))
view_files := $(addprefix $(BUILD)/views/tof_ranging,.gds .lef .v _scan.json \
	$(foreach mode,$(view_modes),_$(mode).sdc) $(foreach corner,$(view_corners),_$(corner).lib _$(corner).spef) \
	$(foreach corner,$(early_corners),_$(corner)_early.lib))
checks := $(BUILD)/signoff
# Release 1.1 runs these rules on its own folder inside the release build,
# with its own configuration, chain report, RTL copy and committed views.
SIGNOFF_CONFIG ?= signoff/tof_ranging.toml
SIGNOFF_BUILD ?= $(BUILD)
SCAN_CHAINS ?= $(BUILD)/reports/4_place/scan_chains.rpt
RTL_DIR ?= rtl
XPROP_ARGS ?=
VIEWS_DIR ?= views
LOOP_REPORT ?= runs/accumulate_loop.rpt
export SCAN_CHAINS LOOP_REPORT
# The scripts that read the functional constraints find them beside their own
# folder. A grade with constraints of its own runs them from a shadow root in
# its build, whose flow folder links every script and whose constraints are
# the grade's.
FLOW_DIR ?= flow
SDC_DIR ?= constraints
# sign-off's own run may use more cores than the flow's pinned THREADS
SIGNOFF_JOBS ?= $(THREADS)
kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
sram_models := $(kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: views signoff signoff-run check-scan check-xprop check-tm2 check-tm2-fault check-antenna check-antenna-fault check-loop check-clock-slew \
	check-sdc check-sdc-fault check-liberty check-liberty-fault check-liberty-early-fault check-scan-description check-scan-description-fault \
	check-reset-proof check-reset-proof-fault views-commit

views: $(view_files) $(BUILD)/views/tof_ranging.sha256

# The text views are committed in views/, and sign-off's rebuilt check holds
# them to each build. The GDS, netlist and SPEF stay out of the repository,
# and the checksums of every view stand for them.
committed_views := tof_ranging.lef tof_ranging_scan.json tof_ranging.sha256 \
	$(foreach mode,$(view_modes),tof_ranging_$(mode).sdc) $(foreach corner,$(view_corners),tof_ranging_$(corner).lib) \
	$(foreach corner,$(early_corners),tof_ranging_$(corner)_early.lib)

# The list follows EARLY_VIEWS, so it is summed on every call and rewritten
# only when it changes.
$(BUILD)/views/tof_ranging.sha256: $(view_files) FORCE
	cd $(BUILD)/views && sha256sum $(notdir $(view_files)) > $(@F).new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views-commit: $(BUILD)/views/tof_ranging.sha256
	@mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(BUILD)/views/,$(committed_views)) $(VIEWS_DIR)/

# Each view session is redone when the final database, its scripts or the
# functional constraints change.
$(BUILD)/views/tof_ranging.lef $(BUILD)/views/tof_ranging.v &: $(BUILD)/8_final.odb flow/views.tcl flow/common.tcl
	@mkdir -p $(BUILD)/logs
	VIEW=abstract openroad -exit -no_splash -no_init -threads $(THREADS) -log $(BUILD)/logs/views_abstract.log $(FLOW_DIR)/views.tcl

$(BUILD)/views/tof_ranging_%.lib $(BUILD)/views/tof_ranging_%.spef: $(BUILD)/8_final.odb flow/views.tcl flow/common.tcl $(SDC_DIR)/func.sdc
	@mkdir -p $(BUILD)/logs
	VIEW=$* openroad -exit -no_splash -no_init -threads $(THREADS) -log $(BUILD)/logs/views_$*.log $(FLOW_DIR)/views.tcl

# The early view of a corner is timed on the late session's SPEF and takes
# its setup and hold arcs from the late view.
$(BUILD)/views/tof_ranging_%_early.lib: $(BUILD)/views/tof_ranging_%.lib $(BUILD)/views/tof_ranging_%.spef $(BUILD)/8_final.odb \
		flow/views.tcl flow/common.tcl $(SDC_DIR)/func.sdc
	@mkdir -p $(BUILD)/logs
	VIEW=$*_early openroad -exit -no_splash -no_init -threads $(THREADS) -log $(BUILD)/logs/views_$*_early.log $(FLOW_DIR)/views.tcl

$(BUILD)/views/tof_ranging.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Each mode's SDC is written to stand alone, with the sign-off helper's
# reference pins resolved on the final layout. The slack of the mode's own SDC
# in the same session is kept for check-sdc.
$(BUILD)/views/tof_ranging_%.sdc $(BUILD)/reports/handoff/%_slack.rpt: $(SDC_DIR)/%.sdc $(BUILD)/8_final.odb flow/handoff_sdc.tcl flow/common.tcl
	@mkdir -p $(BUILD)/logs
	MODE=$* openroad -exit -no_splash -no_init -threads $(THREADS) -log $(BUILD)/logs/views_$*_sdc.log $(FLOW_DIR)/handoff_sdc.tcl

$(BUILD)/views/tof_ranging_scan.json: $(BUILD)/8_final.odb $(BUILD)/views/tof_ranging_shift.sdc flow/scan_description.tcl flow/scan.tcl flow/common.tcl
	@mkdir -p $(BUILD)/logs
	openroad -exit -no_splash -no_init -log $(BUILD)/logs/views_scan.log flow/scan_description.tcl

# sign-off
# signoff's own run comes first, then the checks that it does not make. Every
# step runs, and the closing line counts those that passed and failed.
signoff_steps := signoff-run check-scan check-xprop check-tm2 check-tm2-fault check-antenna check-antenna-fault check-loop check-clock-slew \
	check-sdc check-sdc-fault check-liberty check-liberty-fault check-scan-description check-scan-description-fault \
	check-reset-proof check-reset-proof-fault $(if $(early_corners),check-liberty-early-fault)

signoff: views
	@passed=0; failed=0; \
	for step in $(signoff_steps); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RECORD=1 writes the run's figures to runs/signoff.csv, to be committed, and
# RELEASE=1 holds the run to the release bars.
signoff-run: views
	signoff run $(SIGNOFF_CONFIG) -D build=$(SIGNOFF_BUILD) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release) --out $(checks)/$(basename $(notdir $(SIGNOFF_CONFIG)))

# scan shift through every chain of the final netlist
# Cells are simulated from their Liberty functions, which leave out the clock
# gate, and the SRAMs as empty shells, since they hold their enables low in
# test mode. A net with two drivers stops the build.
check-scan: $(BUILD)/views/tof_ranging.v
	@mkdir -p $(checks)/scan
	openroad -exit -no_splash -no_init -log $(checks)/scan/chains.log tests/scan/chains.tcl
	yosys -q -l $(checks)/scan/cells.log -p "read_liberty -ignore_miss_func $(kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		read_liberty -lib $(kit)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib; \
		setattr -mod -unset blackbox =RM_*; write_verilog -noattr $(checks)/scan/cells.v"
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps --top-module scan_flush_tb \
		-Wno-fatal -Wno-lint -Wno-style -Werror-MULTIDRIVEN --x-initial unique -Mdir $(checks)/scan/obj \
		tests/scan/scan_flush_tb.sv tests/scan/sg13g2_slgcp_1.v $(checks)/scan/cells.v $(BUILD)/views/tof_ranging.v \
		> $(checks)/scan/build.log 2>&1 || { tail -20 $(checks)/scan/build.log; exit 1; }
	$(checks)/scan/obj/Vscan_flush_tb $$(cat $(checks)/scan/chains.txt) +verilator+rand+reset+2 | tee $(checks)/scan/flush.log
	grep -q "^SCAN PASS" $(checks)/scan/flush.log

# four-state simulation of the RTL from reset
check-xprop:
	@mkdir -p $(checks)/xprop
	iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $(checks)/xprop/xprop.vvp \
		tests/xprop/xprop_tb.v $(sort $(wildcard $(RTL_DIR)/*.v)) tests/scan/sg13g2_slgcp_1.v $(sram_models)
	vvp -n $(checks)/xprop/xprop.vvp $(XPROP_ARGS) | tee $(checks)/xprop/xprop.log
	grep -q "^XPROP PASS" $(checks)/xprop/xprop.log

# TopMetal2 spacing (TM2.bR) on the GDS, and once on a layout that breaks it
check-tm2: $(BUILD)/final.gds
	@mkdir -p $(checks)/tm2
	klayout -b -r flow/tm2_spacing.py -rd gds=$(BUILD)/final.gds > $(checks)/tm2/final.log 2>&1; \
		status=$$?; cat $(checks)/tm2/final.log; exit $$status

check-tm2-fault:
	@mkdir -p $(checks)/tm2
	klayout -b -r tests/cases/tm2_spacing_fault.py -rd gds=$(checks)/tm2/fault.gds
	@if klayout -b -r flow/tm2_spacing.py -rd gds=$(checks)/tm2/fault.gds > $(checks)/tm2/fault.log 2>&1; then \
		echo "tm2: the check passed a layout that breaks TM2.bR"; exit 1; \
	fi
	grep "^TM2.bR: 1 violations" $(checks)/tm2/fault.log

# The kit's antenna deck made stricter at run time, as 'signoff help closing'
# gives it: a net counts as without diode unless a diode of over 0.16 um2
# joins it, whatever metal joins the driver. sign-off's antenna check reads
# the router's view; this one reads the GDS. The deck is written from the
# kit's copy into the build folder, never into the repository.
drc_decks := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
define strict_antenna
	@mkdir -p $(checks)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(drc_decks)'|" $(drc_decks)/antenna.drc > $(checks)/antenna/strict.drc
	@test $$(grep -c 'area(d) > 0.16 ? 0 : area' $(checks)/antenna/strict.drc) -eq 1 || { echo "antenna: the kit's deck no longer matches the edit"; exit 2; }
	rm -f $(checks)/antenna/$(2).lyrdb
	klayout -b -r $(checks)/antenna/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(3) -rd threads=$(THREADS) \
		-rd report=$(abspath $(checks)/antenna/$(2).lyrdb) > $(checks)/antenna/$(2).log 2>&1 || { tail -5 $(checks)/antenna/$(2).log; exit 2; }
	@test -s $(checks)/antenna/$(2).lyrdb || { echo "antenna: no report at $(checks)/antenna/$(2).lyrdb"; exit 2; }
endef

check-antenna: $(BUILD)/final.gds
	$(call strict_antenna,$(BUILD)/final.gds,final,tof_ranging)
	python3 flow/antenna_report.py $(checks)/antenna/final.lyrdb

# the same deck on one inverter whose input carries a long Metal1 strip: both
# of its gates, n and p, are flagged
check-antenna-fault:
	@mkdir -p $(checks)/antenna
	klayout -b -r tests/cases/antenna_fault.py -rd gds=$(checks)/antenna/fault.gds
	$(call strict_antenna,$(checks)/antenna/fault.gds,fault,antenna_fault)
	@python3 flow/antenna_report.py $(checks)/antenna/fault.lyrdb > $(checks)/antenna/fault.txt; \
		status=$$?; cat $(checks)/antenna/fault.txt; \
		if [ $$status -ne 1 ]; then echo "antenna: the check did not flag a layout that breaks Ant.b (status $$status)"; exit 1; fi
	grep "^antenna: Ant.b_Metal1: 2 markers" $(checks)/antenna/fault.txt

# utilization, clock latency and the accumulate loop, filed in runs/
check-loop: $(BUILD)/views/tof_ranging_slow_1p08V_125C.spef
	@mkdir -p $(checks)/loop
	openroad -exit -no_splash -no_init -threads $(THREADS) -log $(checks)/loop/final_report.log $(FLOW_DIR)/final_report.tcl

# The constraints set no clock-path slew limit (set_max_transition
# -clock_path), so there is no slew of the tree to measure beyond sign-off's.
# Should one be set, this step fails until that measurement is written.
check-clock-slew:
	@if grep -n -- "-clock_path" $(SDC_DIR)/*.sdc; then \
		echo "clock slew: the constraints limit clock-path slew, which no own check measures yet"; exit 1; \
	fi
	@echo "clock slew: the constraints set no clock-path limit"

# hand-off SDC in plain OpenSTA on the netlist and SPEF views, one corner a
# session, against the slack of the mode's own SDC in the flow
sdc_views := $(foreach mode,$(view_modes),$(BUILD)/views/tof_ranging_$(mode).sdc $(BUILD)/reports/handoff/$(mode)_slack.rpt) \
	$(BUILD)/views/tof_ranging.v $(foreach corner,$(view_corners),$(BUILD)/views/tof_ranging_$(corner).spef)

check-sdc: $(sdc_views)
	@mkdir -p $(checks)/sdc
	@failed=0; \
	for mode in $(view_modes); do \
		for corner in $(view_corners); do \
			log=$(checks)/sdc/$${mode}_$$corner.log; \
			MODE=$$mode CORNER=$$corner sta -no_splash -threads $(THREADS) -exit flow/handoff_sdc_check.tcl > $$log 2>&1 || failed=1; \
			grep -h "^sdc \|^Error" $$log || { echo "sdc $$mode $$corner: no result, see $$log"; failed=1; }; \
		done; \
	done; \
	test $$failed -eq 0

# the functional SDC with the sample bus delays cut from their reference pin
check-sdc-fault: $(sdc_views)
	@mkdir -p $(checks)/sdc
	sed -f tests/cases/sdc_fault.sed $(BUILD)/views/tof_ranging_func.sdc > $(checks)/sdc/fault.sdc
	@if cmp -s $(BUILD)/views/tof_ranging_func.sdc $(checks)/sdc/fault.sdc; then echo "sdc: the planted edit changed nothing"; exit 1; fi
	@if SDC=$(checks)/sdc/fault.sdc MODE=func CORNER=slow_1p08V_125C sta -no_splash -threads $(THREADS) -exit \
		flow/handoff_sdc_check.tcl > $(checks)/sdc/fault.log 2>&1; then \
		cat $(checks)/sdc/fault.log; echo "sdc: the check passed constraints that time the sample bus from the ideal clock"; exit 1; \
	fi
	grep "time the views apart" $(checks)/sdc/fault.log

# Liberty views against the netlist and SPEF views, one view a session. An
# early view is held to the early analysis of the same corner.
check-liberty: $(foreach corner,$(view_corners),$(BUILD)/views/tof_ranging_$(corner).lib) \
		$(foreach corner,$(early_corners),$(BUILD)/views/tof_ranging_$(corner)_early.lib) $(sdc_views)
	@mkdir -p $(checks)/liberty
	@failed=0; \
	for view in $(view_corners) $(addsuffix _early,$(early_corners)); do \
		log=$(checks)/liberty/$$view.log; \
		case $$view in *_early) analysis=early;; *) analysis=late;; esac; \
		CORNER=$${view%_early} ANALYSIS=$$analysis sta -no_splash -threads $(THREADS) -exit flow/liberty_check.tcl > $$log 2>&1 || failed=1; \
		grep -h "^liberty \|^  \|^Error" $$log || { echo "liberty $$view: no result, see $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# the fast view with one clock to output table moved by 5 ps
check-liberty-fault: $(BUILD)/views/tof_ranging_fast_1p32V_m40C.lib $(sdc_views)
	@mkdir -p $(checks)/liberty
	tclsh tests/cases/liberty_fault.tcl $(BUILD)/views/tof_ranging_fast_1p32V_m40C.lib $(checks)/liberty/fault.lib
	@if LIBERTY=$(checks)/liberty/fault.lib CORNER=fast_1p32V_m40C sta -no_splash -threads $(THREADS) -exit \
		flow/liberty_check.tcl > $(checks)/liberty/fault.log 2>&1; then \
		cat $(checks)/liberty/fault.log; echo "liberty: the check passed a view with a shifted arc"; exit 1; \
	fi
	grep "^  res_valid rising_edge clk cell_rise" $(checks)/liberty/fault.log

# the early fast view with one clock to output table 3 ps late, which would
# hide a hold miss of that size at the SoC
ifneq ($(early_corners),)
check-liberty-early-fault: $(BUILD)/views/tof_ranging_fast_1p32V_m40C_early.lib $(sdc_views)
	@mkdir -p $(checks)/liberty
	tclsh tests/cases/liberty_early_fault.tcl $(BUILD)/views/tof_ranging_fast_1p32V_m40C_early.lib $(checks)/liberty/early_fault.lib
	@if LIBERTY=$(checks)/liberty/early_fault.lib CORNER=fast_1p32V_m40C ANALYSIS=early sta -no_splash -threads $(THREADS) -exit \
		flow/liberty_check.tcl > $(checks)/liberty/early_fault.log 2>&1; then \
		cat $(checks)/liberty/early_fault.log; echo "liberty: the check passed an early view with a shifted arc"; exit 1; \
	fi
	grep "^  res_valid rising_edge clk cell_fall" $(checks)/liberty/early_fault.log
else
check-liberty-early-fault:
	@echo "liberty: the early views are written only with EARLY_VIEWS=1"; exit 1
endif

# scan description against the chains that tests/scan traces
$(checks)/scan/chains.txt: $(BUILD)/8_final.odb tests/scan/chains.tcl
	@mkdir -p $(@D)
	openroad -exit -no_splash -no_init -log $(checks)/scan/chains.log tests/scan/chains.tcl

check-scan-description: $(BUILD)/views/tof_ranging_scan.json $(checks)/scan/chains.txt
	python3 flow/scan_check.py $^

# the description with the last flop of chain 6 left out
check-scan-description-fault: $(BUILD)/views/tof_ranging_scan.json $(checks)/scan/chains.txt
	python3 tests/cases/scan_description_fault.py $< $(checks)/scan/fault.json
	@if python3 flow/scan_check.py $(checks)/scan/fault.json $(checks)/scan/chains.txt > $(checks)/scan/fault.txt; then \
		cat $(checks)/scan/fault.txt; echo "scan: the check passed a description with a chain one flop short"; exit 1; \
	fi
	grep "^scan: chain 6: .* flops described, .* traced" $(checks)/scan/fault.txt

# The two flops whose lost reset no bench run shows are proved equivalent to
# the design from any common start state.
# The proof reads rtl/ and tb/equivalence/ from PROOF_DIR, the checkout
# unless a release's own source copy is named.
PROOF_DIR ?=
proof_enter := $(if $(PROOF_DIR),cd $(PROOF_DIR) && )
proof_logs := $(if $(PROOF_DIR),$(abspath $(checks)),$(checks))/reset_proof

check-reset-proof:
	@mkdir -p $(checks)/reset_proof
	$(proof_enter)yosys -q -l $(proof_logs)/proof.log -c tb/equivalence/reset_mutants.tcl

# a flop whose lost reset does show must fail the same proof
check-reset-proof-fault:
	@mkdir -p $(checks)/reset_proof
	@if $(proof_enter)yosys -q -l $(proof_logs)/fault.log -p "tcl tb/equivalence/reset_mutants.tcl u_capture.state" > /dev/null 2>&1; then \
		echo "reset proof: the proof passed a flop whose lost reset changes the outputs"; exit 1; \
	fi
	grep -m1 "proof did fail" $(checks)/reset_proof/fault.log
