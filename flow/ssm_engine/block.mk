# Engine build settings

ssm_engine_ALIAS := engine
ssm_engine_RTL := rtl/common/ssm_pkg.sv $(filter-out rtl/common/ssm_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
ssm_engine_FLOW_SDC := constraints/ssm_engine_func.sdc
ssm_engine_SDC := constraints/ssm_engine_func.sdc constraints/ssm_engine_shift.sdc

# The tile stands in the engine as a hardened block, by its views and GDS
ssm_engine_TILE_VIEWS := $(foreach name,ssm_tile.lef ssm_tile_SS.lib ssm_tile_TT.lib ssm_tile_FF.lib,$(BUILD)/ssm_tile/views/$(name))
ssm_engine_DEPENDS := $(BUILD)/ssm_tile/views/ssm_tile.lef $(BUILD)/ssm_tile/6_final.gds
ssm_engine_INPUTS := $(ssm_engine_TILE_VIEWS) $(BUILD)/ssm_tile/6_final.gds
ssm_engine_GDS_FILES := $(BUILD)/ssm_tile/6_final.gds

# Global routing is a stage of its own, judged before detailed routing
ssm_engine_GLOBAL_ROUTE := 1
# An ECO on the routed database repairs what the extracted wires still miss
ssm_engine_ROUTE_ECO := 1

# Scripts that the engine's stage scripts source beside its setup
ssm_engine_floorplan_INPUTS := flow/ssm_engine/figures.tcl flow/ssm_engine/pdn.tcl
ssm_engine_place_INPUTS := flow/ssm_engine/figures.tcl flow/ssm_engine/scan_chains.tcl flow/ssm_engine/token_registers.tcl
ssm_engine_clock_INPUTS := flow/ssm_engine/figures.tcl flow/ssm_engine/token_registers.tcl
ssm_engine_global_route_INPUTS := flow/ssm_engine/figures.tcl
ssm_engine_route_INPUTS := flow/ssm_engine/figures.tcl
ssm_engine_route_eco_INPUTS := flow/ssm_engine/figures.tcl $(PNR_ECO_HOOKS)

# Port groups of the hand-off timing check
ssm_engine_PORT_GROUPS := token=tok_* result=res_* register=cfg_* scan=scan_*
