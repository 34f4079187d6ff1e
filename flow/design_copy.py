"""Point the source copy's design.json at the copied files."""

import json
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
design_path = folder / "design.json"
design = json.loads(design_path.read_text())

# Move the copied sources into the folder
def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model", "tests"):
        return str(folder / path)
    return path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
# The cases stay where the bench reads them, at tests/cases
design["model"] = moved(design["model"])

# Check that every named file exists
for path in design["files"] + design["bench"]["files"] + design["bench"]["data"] + [design["model"]]:
    if not pathlib.Path(path).exists():
        sys.exit(f"design_copy: FAIL {path} does not exist")

design_path.write_text(json.dumps(design, indent=2) + "\n")
print(f"design_copy: wrote {design_path}")
