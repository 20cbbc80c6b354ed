# ============================================================================
# Makefile : own tests of the RTL beside the sign-off bench
# ============================================================================

ROOT := $(abspath ..)

# Every build output goes under BUILD_DIR, never into tests/
BUILD_DIR ?= $(ROOT)/build/tests
export BUILD_DIR

.PHONY: all bench queue_depth four_state four_state_forced_x eco_markers eco_proof

all: bench queue_depth four_state four_state_forced_x eco_markers eco_proof

# ----------------------------------------------------------------------------
# Testbench runs, as the sign-off bench check makes them
# ----------------------------------------------------------------------------
bench:
	$(ROOT)/tests/run_bench.sh

# ----------------------------------------------------------------------------
# Bank 3 stream and credits at the smallest and largest queue depths
# ----------------------------------------------------------------------------
queue_depth:
	$(ROOT)/tests/queue_depth/run.sh

# ----------------------------------------------------------------------------
# Control outputs known after reset, and the same check seen to fail
# ----------------------------------------------------------------------------
four_state:
	$(ROOT)/tests/four_state/run.sh

four_state_forced_x:
	$(ROOT)/tests/four_state/run.sh --forced-x

# ----------------------------------------------------------------------------
# The post-route ECO's comparison of router markers, on written cases
# ----------------------------------------------------------------------------
eco_markers:
	$(ROOT)/tests/cases/eco_markers/run.sh

# ----------------------------------------------------------------------------
# The functional patch's proof engine, on written cases
# ----------------------------------------------------------------------------
eco_proof:
	BUILD_DIR=$(BUILD_DIR) $(ROOT)/tests/cases/eco_proof/run.sh
