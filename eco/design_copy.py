import json
import sys

design_file, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
with open(design_file) as handle:
    design = json.load(handle)


def moved(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{copy_dir}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
json.dump(design, sys.stdout, indent=1)
sys.stdout.write("\n")
