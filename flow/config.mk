export DESIGN_NAME = baobab_rake
export PLATFORM = ihp-sg13g2
export LANES ?= 4

# kit views
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export MACRO_NAMES = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(macro).lef)
# the SRAMs' Liberty comes from the kit's own folder, whose output capacitance limits carry the right unit
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export SDC_FILE = constraints/func.sdc

# synthesis
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* \
                        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                        sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO

# floorplan
# The outline is fixed at RTL freeze (the specification's section Release 3.0, Outline and floorplan): the core
# holds the frozen netlist's cells, at their scan twins' area, and the nine macros at 53% in a 3:2 die, in whole
# sites (0.48 um) and rows (3.78 um), with margins of 10 um rounded up to the routing grid (make outline).
export DIE_AREA = 0 0 2784.00 1855.98
export CORE_AREA = 10.08 11.34 2773.92 1844.64
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.666667
export PLACE_SITE = CoreSite
export SCAN_FLOP_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1

# macros
export WEST_CORRIDOR = 40
export MACRO_HALO = 10
export MACRO_GAP = 20
export EAST_CHANNEL_SHARES = 1 1 1

# pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# power grid
export GRID_RAIL_WIDTH = 0.44
export GRID_TM1_WIDTH = 4.0
export GRID_TM1_PITCH = 75.6
export SRAM_M5_WIDTH = 2.0
export SRAM_M5_PITCH = 40.0

# placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.62
export PNR_THREADS = 4

# spare cells (the specification, section Spare cells)
# The mix of one cluster, the tie cell of its inputs, the lattice pitch, the bar on the Manhattan distance from
# any row site to the nearest spare of each type, and the shortest free row stretch that takes a cluster, in um. Units in SPARE_UNITS get a cluster at their middle;
# those in SPARE_HCLK_UNITS clock the cluster's flip-flop by hclk.
export SPARE_MIX = sg13g2_sdfrbp_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 2 sg13g2_a21oi_1 1 \
                   sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_8 1
export SPARE_TIE = sg13g2_tielo L_LO
export SPARE_PITCH = 120
export SPARE_DISTANCE = 140
export SPARE_SPAN = 100
export SPARE_UNITS = u_sample_writer gen_lane[0].u_lane gen_lane[1].u_lane gen_lane[2].u_lane gen_lane[3].u_lane \
                     u_ftab_ctl u_accumulator u_covariance u_power_iter u_combiner u_regs u_ahb
export SPARE_HCLK_UNITS = u_ahb

# extraction
# The kit's rule set is nominal only, and sign-off reads the slow and fast corners at 1.12 and 0.88 times its
# capacitance, so every corner's parasitics carry that factor in their capacitance unit.
export EXTRACTION_CAP_SCALE = slow 1.12 typ 1.0 fast 0.88
