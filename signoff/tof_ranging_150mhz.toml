include = ["signoff/tof_ranging_150mhz.limits.toml", "signoff/tof_ranging_150mhz_layout.toml",
           "signoff/tof_ranging_150mhz_power.toml"]
design = "$build/grade150/design.json"
patience = 3

# Release 1.4 is release 1.1's sources with the patches of grade150/,
# copied into $build/grade150/src by make grade150-source, implemented anew
# at 6.667 ns in release 1.0's outline in $build/grade150.
[vars]
build = "build"

[files]
synth = "$build/grade150/1_synth.v"
odb = "$build/grade150/final.odb"
gds = "$build/grade150/final.gds"

[[extra_bench]]
top = "tof_ranging_test_mode_tb"
files = ["$build/grade150/src/tb/tof_ranging_test_mode_tb.sv"]
plusargs = ["+test=test_mode"]

# the design review's serious findings, planted as for release 1.1 and
# carried through the grade's patches
[[fault]]
patch = "tests/cases/faults/start_over_pending_result.patch"
build = "make -f flow/grade150_source.mk grade150-source BUILD=$build"
fails = "bench:run/test=backpressure"

[[fault]]
patch = "tests/cases/faults/config_unlocked_at_port.patch"
build = "make -f flow/grade150_source.mk grade150-source BUILD=$build"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/faults/abort_ignored.patch"
build = "make -f flow/grade150_source.mk grade150-source BUILD=$build"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/faults/ack_during_compute_reset.patch"
build = "make -f flow/grade150_source.mk grade150-source BUILD=$build"
fails = "bench:run/test=resets"

# the grade's own finding S1: a write landing a cycle after its access,
# planted in the grade's copy, since its lines exist only there
[[fault]]
name = "register_write_late"
build = "make -f flow/grade150_source.mk grade150-source BUILD=$build && patch -d $build/grade150/src -p1 -F0 --forward --batch < tests/cases/faults/register_write_late.patch"
fails = "bench:run/test=strobes"

# release 1.4's findings P3 and P4, planted in the grade's copy: a read-back
# hold released late, and result registers gated by a processing window
[[fault]]
name = "readback_hold_late"
build = "make -f flow/grade150_source.mk grade150-source BUILD=$build && patch -d $build/grade150/src -p1 -F0 --forward --batch < tests/grade150/readback_hold_late.patch"
fails = "bench:run/test=random"

[[fault]]
name = "result_gated_by_window"
build = "make -f flow/grade150_source.mk grade150-source BUILD=$build && patch -d $build/grade150/src -p1 -F0 --forward --batch < tests/grade150/result_gated_by_window.patch"
fails = "bench:run/test=backpressure"

# clock tree aims at the grade's period, and the block's share of the drop
[[goal]]
figure = "clock_skew_ns"
max = 0.333

[[goal]]
figure = "clock_latency_ns"
max = 2.0

[[goal]]
figure = "ir_drop_pct"
max = 1.0

# no more than release 1.1 draws at 137 MHz on the same workload
[[goal]]
figure = "power_mw"
max = 101.1

# views of release 1.4
[[rebuilt]]
committed = "views/150mhz/tof_ranging.lef"
built = "$build/grade150/views/tof_ranging.lef"

[[rebuilt]]
committed = "views/150mhz/tof_ranging_*.lib"
built = "$build/grade150/views/tof_ranging_*.lib"

[[rebuilt]]
committed = "views/150mhz/tof_ranging_*.sdc"
built = "$build/grade150/views/tof_ranging_*.sdc"

[[rebuilt]]
committed = "views/150mhz/tof_ranging_scan.json"
built = "$build/grade150/views/tof_ranging_scan.json"

[[rebuilt]]
committed = "views/150mhz/tof_ranging.sha256"
built = "$build/grade150/views/tof_ranging.sha256"
