# ============================================================================
# config.mk : top-level flow settings
# ============================================================================

export DESIGN_NAME     = awb_top
export DESIGN_NICKNAME = awb_top

include $(dir $(DESIGN_CONFIG))/../common/config.mk
include $(PROJECT_HOME)/flow/awb_stats/files.mk
include $(PROJECT_HOME)/flow/awb_top/files.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES   = $(foreach file,$(TOP_RTL),$(if $(filter /%,$(file)),$(file),$(PROJECT_HOME)/$(file)))
export SDC_FILE        = $(if $(filter /%,$(TOP_SDC)),$(TOP_SDC),$(PROJECT_HOME)/$(TOP_SDC))
export SYNTH_BLACKBOXES = awb_stats
export SYNTH_CANONICALIZE_TCL = $(AWB_FLOW_DIR)/synth_canonicalize.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The partition enters as its placed abstract once the netlist is linked.
# Synthesis sees it only as a black box, so it can run before the partition,
# but the front end still resolves the bank macro inside it.
ifeq ($(AWB_STAGE),synth)
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
else
export ADDITIONAL_LEFS += $(AWB_STATS_ABSTRACT)/awb_stats.lef
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(AWB_STATS_ABSTRACT)/awb_stats_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(AWB_STATS_ABSTRACT)/awb_stats_fast.lib
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL   = $(AWB_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL       = $(AWB_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(AWB_FLOW_DIR)/macros.tcl
export PDN_TCL             = $(AWB_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The gain arithmetic is gathered in the south-east corner after global
# placement, and the chains are stitched after that.
export POST_GLOBAL_PLACE_TCL = $(AWB_FLOW_DIR)/gain_region.tcl

# The top's cells fill about 13% of the area outside the partitions and
# macros. A target density of 0.50 keeps the engine's datapath below the
# partition's routed utilization while it stays near its macros and pins.
export PLACE_DENSITY = 0.50
