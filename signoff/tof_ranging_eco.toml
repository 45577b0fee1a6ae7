include = "signoff/tof_ranging.limits.toml"
name = "tof_ranging"
design = "$build/eco/design.json"
patience = 3

# release 1.1 is the frozen sources with the patches of eco/, copied into
# $build/eco/src by make eco-source, which also writes the design file
[vars]
build = "build"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_enable", "scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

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
