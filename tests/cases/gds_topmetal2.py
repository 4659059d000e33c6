# ------------------------------------------------------------------------------
# gds_topmetal2.py
# Bad GDS with a TopMetal2 strap
# ------------------------------------------------------------------------------

top = layout.top_cell()
strap = layout.layer(*topmetal2)
top.shapes(strap).insert(kdb.DBox(100.0, 100.0, 110.0, 400.0))
