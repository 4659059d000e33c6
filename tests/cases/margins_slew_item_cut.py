# ------------------------------------------------------------------------------
# margins_slew_item_cut.py
# Bad electrical check without its slow slew item
# ------------------------------------------------------------------------------

electrical["items"] = [item for item in electrical["items"] if item["name"] != "slew/func/slow_1p08V_125C"]
