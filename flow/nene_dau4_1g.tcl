# ============================================================================
# nene_dau4_1g.tcl : floorplan values of the four-lane 1 GHz speed grade
# ============================================================================

# The grade takes the tile slot of nene_dau4: its floorplan values, and the
# core of the release 1.4 nene_dau4 layout (272.160 x 194.400 um, so a die of
# 278.208 x 198.720 um), whatever the cell area of its own netlist.
source [file join [file dirname [info script]] nene_dau4.tcl]
set fixed_core {272.160 194.400}

# SLVT is open to the layout repairs, where a path at 1 GHz needs it.
set vt_flavours {L SL}

# The pass-through stations are held in the station columns at their edges,
# as wide as the column that the macros leave, in um.
set station_fence $station_column
# Station clock gates, and the station root beside the main root at the clk
# pin, in um to the east of it
set station_gate_pattern *u_pass_*.u_data_gate.u_icg
set station_root_offset  6.0
