# Field engine top level after metal-only ECO 2

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../catawba_pme/config.mk)

# Patched constraints
ECO2_SRC ?= $(PROJECT_DIR)/build/catawba_pme_eco2/src
export ECO2_SRC
export SDC_FILE = $(ECO2_SRC)/constraints/catawba_pme_func.sdc
export TOP_SDC_FILE = $(SDC_FILE)

# ECO stage
# The stage starts from the routed ECO 1 top and works in its own folder beside the flow's
# results.
export ECO2_BASE_DB ?= $(PROJECT_DIR)/build/catawba_pme_eco1/results/asap7/catawba_pme/eco1/6_final.odb
export ECO2_DIR ?= $(PROJECT_DIR)/build/catawba_pme_eco2/eco
export ECO2_MODE ?= func
