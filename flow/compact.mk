# Compact derivative, level remosaic_compact (make VARIANT=compact ...): the block's flow with its
# own outline and its own floorplan, macro, pin and trunk steps (flow/compact/). No stage of the
# block reads this file or that folder.
include $(dir $(DESIGN_CONFIG))config.mk

# Outline from the macros (Remosaic engine specification, Compact derivative): the raw halves'
# width (2 x 198.64 um) and a centre column of about 101 um for two facing guide pairs with 16 um
# channels, 2,307 sites of 0.216 um; a raw macro (166.6 um) over a south band of about 28 um,
# 721 rows of 0.27 um. 498.312 x 194.67 um = 97,006 um².
export DIE_AREA = 0 0 498.312 194.67
export CORE_AREA = 0 0 498.312 194.67

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/compact/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/compact/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/compact/pins.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/compact/cts_pre.tcl

# spare group places: a macro's row halo counts as over it (flow/spare_sites.py)
export SPARE_MACRO_HALO = 1
