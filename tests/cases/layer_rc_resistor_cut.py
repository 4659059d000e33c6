# ------------------------------------------------------------------------------
# layer_rc_resistor_cut.py
# Bad sign-off SPEF with a resistor line cut short
# ------------------------------------------------------------------------------

first = spef.index("*RES") + 1
spef[first] = " ".join(spef[first].split()[:3])
