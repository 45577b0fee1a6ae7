# Views and sign-off steps of the 150 MHz grade: those of release 1.2 on the
# grade's folder. The scripts that read the functional constraints run from
# the grade's shadow root, so they read the 6.667 ns SDC.
FLOW_DIR = $(BUILD)/root/flow
SDC_DIR = $(BUILD)/root/constraints

# the reset proof on the grade's own peak finder and scalers
PROOF_DIR = $(BUILD)/src

# The grade keeps release 1.0's grid, so its feed points are release 1.0's,
# and the comparison fails on release 1.2's.
POWER_SOURCES_COMMITTED = signoff/tof_ranging_150mhz_power.toml
POWER_SOURCES_TARGET = grade150-power-sources
POWER_SOURCES_OTHER = signoff/tof_ranging_compact_power.toml
POWER_SOURCES_OTHER_RELEASE = 1.2

include flow/compact_handoff.mk
