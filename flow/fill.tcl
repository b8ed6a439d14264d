# ============================================================================
# fill.tcl : filler cells in every gap of the rows
# ============================================================================

# Plain fill cells only. The kit's decap cells break Metal1 spacing
# (M1.b) beside some cells, so none are placed.
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement -verbose
