# ============================================================================
# nene_dau4.tcl : floorplan values of the four-lane configuration
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# With an even lane count the south-edge centre falls between two lanes,
# where the halos of two tables meet and leave no rows. The spine keeps rows
# there for the clock pin and the root of the tree.
set clock_spine         8.0
