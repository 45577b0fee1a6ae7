include = ["signoff/tof_ranging.limits.toml", "signoff/tof_ranging_layout.toml", "signoff/tof_ranging_power.toml"]
design = "design.json"
# about 50,000 placed cells with eight SRAMs take several times the default time-outs
patience = 3

# make signoff passes its own BUILD with -D build=...
[vars]
build = "build"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# Test-mode rules seen only inside the design: scan_mode holds the memory
# enables of every SRAM low, and a gated clock pulses only for its enable.
[[extra_bench]]
top = "tof_ranging_test_mode_tb"
files = ["tb/tof_ranging_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]

# Faults of the design review's serious findings (items S1, S3, S4, S5 and
# V1): each patch undoes one fix, and the bench run that tests that fix must
# fail on it.
[[fault]]
patch = "tests/cases/faults/start_over_pending_result.patch"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults/config_unlocked_at_accept.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/faults/abort_ignored.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/faults/ack_during_compute_reset.patch"
fails = "bench:run/test=resets"

# The hand-off views committed in views/ equal those that this build writes.
# The GDS, netlist and SPEF are held by their checksums in tof_ranging.sha256.
[[rebuilt]]
committed = "views/tof_ranging.lef"
built = "$build/views/tof_ranging.lef"

[[rebuilt]]
committed = "views/tof_ranging_*.lib"
built = "$build/views/tof_ranging_*.lib"

[[rebuilt]]
committed = "views/tof_ranging_*.sdc"
built = "$build/views/tof_ranging_*.sdc"

[[rebuilt]]
committed = "views/tof_ranging_scan.json"
built = "$build/views/tof_ranging_scan.json"

[[rebuilt]]
committed = "views/tof_ranging.sha256"
built = "$build/views/tof_ranging.sha256"
