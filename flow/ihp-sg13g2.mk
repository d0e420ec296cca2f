# IHP SG13G2 files and layers shared by both levels

# where the machine installs the kit and the open flow's platform files
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

export KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

export TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export SC_LIB_SLOW = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SC_LIB_TYP = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SC_LIB_FAST = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

export SRAM = RM_IHPSG13_2P_512x16_c2_bm_bist
export SRAM_LEF = $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
export SRAM_LIB_SLOW = $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export SRAM_LIB_TYP = $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export SRAM_LIB_FAST = $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

# simulation models: the SRAM's behaviour and the cells that the RTL instantiates
SRAM_MODEL_FILES = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v
SC_MODEL_FILES = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# wire parasitics of the kit's flow, read at run time
export KIT_RC = $(KIT_PLATFORM)/setRC.tcl

export SITE = CoreSite
export POWER_NET = VDD
export GROUND_NET = VSS

# Flip-flops with Q_N, a second drive or scan already, latches, three-state drivers and the
# library's own clock gates stay out of synthesis: every register must swap to the one scan flop.
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp

# The library's delay cells. The hold-buffer count takes every one of them, whatever placed it.
export DELAY_CELLS = sg13g2_dlygate*

# cells that synthesis keeps as instantiated
export SYNTH_KEEP_CELLS = sg13g2_slgcp_1 sg13g2_mux2_2

# scan
export SCAN_FLOP = sg13g2_dfrbpq_1
export SCAN_SWAP_TO = sg13g2_sdfrbpq_1
export SCAN_MAX_LENGTH = 250

# Tracks on the cells' grid, 0.48 across and 0.42 up on Metal1 to Metal5, and the kit's own above.
export TRACKS = Metal1 0.48 0.42 0 0 Metal2 0.48 0.42 0 0 Metal3 0.48 0.42 0 0 \
  Metal4 0.48 0.42 0 0 Metal5 0.48 0.42 0 0 TopMetal1 2.28 2.28 1.46 1.46 TopMetal2 4.0 4.0 2.0 2.0
