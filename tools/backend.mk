# layout steps that only laypnr knows, sourced by the back-end stage scripts
LAYOUT_HOOKS = tools/layout_hooks.tcl

# four-state simulation of the final netlist with the kit's cell and SRAM models
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/verilog/$(macro).v)
NETLIST_SIM = $(SIM) sim --threads 4

# $(call netlist_sim,TOPS,FILES,PLUSARGS): zero-delay run of the final netlist
netlist_sim = $(SIM) sim --threads 4 -nospecify $(addprefix --top ,$(1)) $(CELL_MODELS) $(2) $(3)
