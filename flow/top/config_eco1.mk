# ifec_top, ECO 1 on the routed top of release 1.0

include $(dir $(DESIGN_CONFIG))config_route.mk

export FLOW_VARIANT = eco1
