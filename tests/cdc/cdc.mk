# ==============================================================================
# cdc.mk  Simulation checks of the clock-domain crossings
# ==============================================================================

# STATUS read in pclk through adaptation runs, with the RTL's synchronizer and
# with the resolution-delay model. CDC_JOBS runs go side by side.
CDC_JOBS ?= 2

.PHONY: cdc-status
cdc-status:
	CDC_JOBS=$(CDC_JOBS) tests/cdc/status_cdc.sh
