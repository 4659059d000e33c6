# ------------------------------------------------------------------------------
# views_liberty_setup_shifted.py
# Bad slow Liberty with one setup arc 30 ps off
# ------------------------------------------------------------------------------

text  = views["liberty"]["slow_1p08V_125C"]
pin   = text.index('pin("s_axis_tvalid")')
arc   = text.index("timing_type : setup_rising;", pin)
value = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)').search(text, arc)

shifted = f"{float(value.group(1)) + 0.030:.5f}"
views["liberty"]["slow_1p08V_125C"] = text[:value.start(1)] + shifted + text[value.end(1):]
