# routed flow on the same views

include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT = routed
export MIN_CLK_ROUTING_LAYER = M5
