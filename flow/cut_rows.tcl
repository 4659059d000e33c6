# ------------------------------------------------------------------------------
# cut_rows.tcl
# Rows cut around the SRAMs
# ------------------------------------------------------------------------------

# The kit has no tap cells. Row pieces left in the gaps between the SRAMs
# would carry rails that no TopMetal1 strap reaches, so short pieces go too.
cut_rows -row_min_width 20
