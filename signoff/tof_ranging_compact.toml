include = ["signoff/tof_ranging_compact.limits.toml", "signoff/tof_ranging_layout.toml", "signoff/tof_ranging_compact_power.toml"]
design = "$build/eco/design.json"
patience = 3

# Release 1.2 is release 1.1's function, the frozen sources with the patches
# of eco/ copied into $build/eco/src by make eco-source, implemented anew in
# the compact die in $build/compact.
[vars]
build = "build"

# The compact flow takes release 1.1's synthesis, the netlist that release
# 1.1's equivalence check reads.
[files]
synth = "$build/eco/1_synth.v"
odb = "$build/compact/final.odb"
gds = "$build/compact/final.gds"

[[extra_bench]]
top = "tof_ranging_test_mode_tb"
files = ["$build/eco/src/tb/tof_ranging_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]

# the design review's serious findings, planted as for release 1.1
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

# views of release 1.2
[[rebuilt]]
committed = "views/compact/tof_ranging.lef"
built = "$build/compact/views/tof_ranging.lef"

[[rebuilt]]
committed = "views/compact/tof_ranging_*.lib"
built = "$build/compact/views/tof_ranging_*.lib"

[[rebuilt]]
committed = "views/compact/tof_ranging_*.sdc"
built = "$build/compact/views/tof_ranging_*.sdc"

[[rebuilt]]
committed = "views/compact/tof_ranging_scan.json"
built = "$build/compact/views/tof_ranging_scan.json"

[[rebuilt]]
committed = "views/compact/tof_ranging.sha256"
built = "$build/compact/views/tof_ranging.sha256"
