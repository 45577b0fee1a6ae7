include = ["signoff/tof_ranging.limits.toml", "signoff/tof_ranging_layout.toml", "signoff/tof_ranging_power.toml"]
# its own name keeps its figures apart from release 1.0's in runs/signoff.csv
name = "tof_ranging-eco"
design = "$build/eco/design.json"
patience = 3

# release 1.1 is the frozen sources with the patches of eco/, copied into
# $build/eco/src by make eco-source, which also writes the design file
[vars]
build = "build"

[[extra_bench]]
top = "tof_ranging_test_mode_tb"
files = ["$build/eco/src/tb/tof_ranging_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]

# Faults of the design review's serious findings, planted in the frozen
# sources of the project's copy, from which make builds the release 1.1 copy
# again. The lock of S3 is cut at the register file's port, because the
# patched register file changes the lines of the release 1.0 fault.
[[fault]]
patch = "tests/cases/faults/start_over_pending_result.patch"
build = "make -f flow/eco_source.mk eco-source BUILD=$build"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults/config_unlocked_at_port.patch"
build = "make -f flow/eco_source.mk eco-source BUILD=$build"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/faults/abort_ignored.patch"
build = "make -f flow/eco_source.mk eco-source BUILD=$build"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/faults/ack_during_compute_reset.patch"
build = "make -f flow/eco_source.mk eco-source BUILD=$build"
fails = "bench:run/test=resets"

[files]
synth = "$build/eco/1_synth.v"
odb = "$build/eco/final.odb"
gds = "$build/eco/final.gds"

# Release 1.1 against release 1.0's final database. The new flops and their
# clock buffers are the ECO's own sinks and cells on the clock tree.
[frozen]
start = "$build/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_registers.amplitude_min*", "clkbuf_eco_*"]
reason = "the sixteen AMPLITUDE_MIN flops are new clk sinks, hung on leaf nets with room or on the ECO's own leaf buffers"

# The ECO's own targets, from the patch's list of cells and nets and the
# buffers planned beside it, derived in runs/r12_eco.rst: 193 cells (147 of
# logic, 44 taps, 2 clock leaf buffers), 306 nets of the patch at most, 121
# nets displaced from the new cells' pins, and up to 10 repair or hold
# buffers and 5 antenna diodes, each adding one net and changing another.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 208

[[goal]]
figure = "nets_rerouted"
max = 457

# views of release 1.1
[[rebuilt]]
committed = "views/1.1/tof_ranging.lef"
built = "$build/eco/views/tof_ranging.lef"

[[rebuilt]]
committed = "views/1.1/tof_ranging_*.lib"
built = "$build/eco/views/tof_ranging_*.lib"

[[rebuilt]]
committed = "views/1.1/tof_ranging_*.sdc"
built = "$build/eco/views/tof_ranging_*.sdc"

[[rebuilt]]
committed = "views/1.1/tof_ranging_scan.json"
built = "$build/eco/views/tof_ranging_scan.json"

[[rebuilt]]
committed = "views/1.1/tof_ranging.sha256"
built = "$build/eco/views/tof_ranging.sha256"
