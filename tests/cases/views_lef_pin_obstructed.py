# ------------------------------------------------------------------------------
# views_lef_pin_obstructed.py
# Bad LEF with Metal3 obstructed over the signal pins
# ------------------------------------------------------------------------------

text   = views["lef"]
width, height = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups()
layer  = text.index("    LAYER Metal3 ;", text.index("  OBS"))
follow = text.index("    LAYER", layer + 1)

whole = f"    LAYER Metal3 ;\n     RECT  0 0 {width} {height} ;\n"
views["lef"] = text[:layer] + whole + text[follow:]
