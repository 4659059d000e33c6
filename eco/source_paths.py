# ------------------------------------------------------------------------------
# source_paths.py
# Points the patched design.json at the patched copy
# ------------------------------------------------------------------------------

import json
import sys
from pathlib import Path

design_file = Path(sys.argv[1])
prefix = sys.argv[2]
design = json.loads(design_file.read_text())

# RTL and bench files move to the copy, the cases and documents stay
design["files"] = [f"{prefix}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{prefix}/{name}" for name in design["bench"]["files"]]

for name in design["files"] + design["bench"]["files"]:
    if not Path(name).is_file():
        sys.exit(f"source_paths: {name} is missing")

design_file.write_text(json.dumps(design, indent=2) + "\n")
