# Scan tile build settings

ssm_tile_ALIAS := tile
ssm_tile_RTL := rtl/common/ssm_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
ssm_tile_FLOW_SDC := constraints/ssm_tile_func.sdc
ssm_tile_SDC := constraints/ssm_tile_func.sdc constraints/ssm_tile_shift.sdc

# Port groups of the hand-off timing check
ssm_tile_PORT_GROUPS := feed=chunk_*,carry_in lane=prod_*,carry_valid,carry_out scan=scan_*
