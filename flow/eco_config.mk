# ==============================================================================
# eco_config.mk : layout settings of the metal-only ECO
# ==============================================================================

# The ECO works on the routed layout of a release, whose settings stay as
# they are.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = eco
