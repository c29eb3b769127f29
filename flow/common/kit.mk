# ============================================================================
# kit.mk
# Paths into the IHP SG13G2 PDK and its layout platform
# ============================================================================

PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

KIT       := $(PDK_ROOT)/ihp-sg13g2
KIT_SRAM  := $(KIT)/libs.ref/sg13g2_sram
KIT_IO    := $(KIT)/libs.ref/sg13g2_io
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2

# Cell views as sign-off reads them: the layout platform's copies of the
# kit's LEF and Liberty, whose via rules and track pitches differ from the
# PDK's own technology LEF
TECH_LEF  := $(PLATFORM)/lef/sg13g2_tech.lef
# The kit's own technology LEF, whose cut layers carry their resistance
KIT_TECH_LEF := $(KIT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF  := $(PLATFORM)/lef/sg13g2_stdcell.lef
LIB_SLOW  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST  := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Wire resistance and capacitance per layer, as fitted for this platform
RC_FILE   := $(PLATFORM)/setRC.tcl

# Every stage's stamp covers the views it reads
KIT_VIEWS := $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(RC_FILE)
