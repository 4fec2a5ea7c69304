"""Write the ECO's design description: design.json with its RTL, bench and model taken
from the patched copies under the given folder (eco/eco.mk)."""
import json
import sys

design_path, source = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(design_path))


def patched(path):
    if not (path.startswith("rtl/") or path.startswith("tb/")):
        raise SystemExit(f"design_json: {path} is neither in rtl/ nor in tb/")
    return f"{source}/{path}"


design["files"] = [patched(p) for p in design["files"]]
design["bench"]["files"] = [patched(p) for p in design["bench"]["files"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
