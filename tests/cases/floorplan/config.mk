# ifec_top settings as the floorplan check reads them, with the kit's own SRAM views

export DESIGN_NAME = ifec_top
export PLATFORM = asap7
export LANE_VIEWS ?= $(PROJECT_DIR)/build/lane/pnr/results/asap7/ifec_lane/base
export SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LANE_VIEWS)/ifec_lane.lef
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
