# power estimate of a grade stage on the workload, and the timing of the
# clock gate enables
POWER_STAGE ?= 4_place
power_dir = $(GRADE_BUILD)/power/$(POWER_STAGE)
power_period_ns := 6.668

.PHONY: grade150-power-estimate grade150-gate-enables

grade150-power-estimate: $(GRADE_BUILD)/$(POWER_STAGE).odb grade150-source grade150-root
	@mkdir -p $(power_dir)
	echo 'read_db $(GRADE_BUILD)/$(POWER_STAGE).odb; write_verilog $(power_dir)/netlist.v' > $(power_dir)/netlist.tcl
	openroad -exit -no_splash -no_init $(power_dir)/netlist.tcl > $(power_dir)/netlist.log 2>&1 \
		|| { tail -5 $(power_dir)/netlist.log; exit 1; }
	yosys -q -l $(power_dir)/cells.log -p "read_liberty -ignore_miss_func $(kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
		write_verilog -noattr $(power_dir)/cells.v"
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps --top-module power_tb --trace-saif \
		-Wno-fatal -Wno-lint -Wno-style -Werror-MULTIDRIVEN --x-initial unique -Mdir $(power_dir)/obj \
		-I$(GRADE_SRC)/tb '-DCASE_FOLDER="$(abspath $(GRADE_SRC))/tests/cases"' \
		tests/power/power_tb.sv $(GRADE_SRC)/tb/tof_ranging_tb.sv tests/scan/sg13g2_slgcp_1.v $(power_dir)/cells.v \
		$(sram_models) $(power_dir)/netlist.v > $(power_dir)/build.log 2>&1 || { tail -20 $(power_dir)/build.log; exit 1; }
	$(power_dir)/obj/Vpower_tb +test=workload +period_ns=$(power_period_ns) +saif=$(power_dir)/workload.saif \
		+verilator+rand+reset+2 > $(power_dir)/workload.log 2>&1 || { tail -20 $(power_dir)/workload.log; exit 1; }
	grep -q PASS $(power_dir)/workload.log || { tail -20 $(power_dir)/workload.log; exit 1; }
	POWER_ODB=$(GRADE_BUILD)/$(POWER_STAGE).odb POWER_SDC=constraints/150mhz/func.sdc POWER_SAIF=$(power_dir)/workload.saif \
		POWER_REPORT=$(power_dir)/power.rpt BUILD=$(GRADE_BUILD) \
		openroad -exit -no_splash -no_init -threads $(THREADS) -log $(power_dir)/power.log flow/power_estimate.tcl
	@grep -A12 "^Group" $(power_dir)/power.rpt

# the enables of the release 1.4 gates need 0.35 ns, the others are listed
gate_enable_new := u_(reference_peak|target_peak|readback|result|interpolator|walk)\.

grade150-gate-enables: $(GRADE_BUILD)/$(POWER_STAGE).odb
	@mkdir -p $(GRADE_BUILD)/reports/$(POWER_STAGE)
	GATE_ODB=$< GATE_SDC=constraints/150mhz/func.sdc GATE_NEW='$(gate_enable_new)' \
		GATE_REPORT=$(GRADE_BUILD)/reports/$(POWER_STAGE)/gate_enables.rpt BUILD=$(GRADE_BUILD) \
		openroad -exit -no_splash -no_init -threads $(THREADS) -log $(GRADE_BUILD)/logs/gate_enables_$(POWER_STAGE).log \
		flow/gate_enables.tcl
	@tail -3 $(GRADE_BUILD)/reports/$(POWER_STAGE)/gate_enables.rpt
