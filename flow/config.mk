export DESIGN_NAME = channelizer
export PLATFORM = asap7

# constraints; the netlist comes from the project's own synthesis
export SDC_FILE = $(FLOW_SDC)

# libraries: LVT first, so flops, taps, ties and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(CURDIR)/flow/floorplan.mk
include $(CURDIR)/flow/place.mk
include $(CURDIR)/flow/cts.mk
include $(CURDIR)/flow/route.mk
include $(CURDIR)/flow/final.mk
