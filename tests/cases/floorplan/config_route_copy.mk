# routed flow that reads run-time copies of the SRAM views, which the check must refuse

include $(dir $(DESIGN_CONFIG))config.mk

export FLOW_VARIANT = routed
export SRAM_LEFS = $(WORK_HOME)/objects/sram_views/fakeregfile_64x64.lef \
  $(WORK_HOME)/objects/sram_views/fakeregfile_128x64.lef
