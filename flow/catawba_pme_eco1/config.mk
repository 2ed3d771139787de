# Field engine top level after functional ECO 1

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../catawba_pme/config.mk)

# Patched constraints
ECO1_SRC ?= $(PROJECT_DIR)/build/catawba_pme_eco1/src
export SDC_FILE = $(ECO1_SRC)/constraints/catawba_pme_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# ECO stage
# The stage starts from the routed top of release 1.1 and works in its own folder beside the
# flow's results.
export ECO1_BASE_DB ?= $(PROJECT_DIR)/build/catawba_pme/results/asap7/catawba_pme/base/6_final.odb
export ECO1_DIR ?= $(PROJECT_DIR)/build/catawba_pme_eco1/eco
