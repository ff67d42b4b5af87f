import json
import os
import sys

# the patched copy's description, with its sources named from the project's root
path, source = sys.argv[1], sys.argv[2]
with open(path) as file:
    design = json.load(file)
design["files"] = [os.path.join(source, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(source, name) for name in design["bench"]["files"]]
design["model"] = os.path.join(source, design["model"])
for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.isfile(name):
        sys.exit(f"{name} is missing from the patched copy")
json.dump(design, sys.stdout, indent=2)
print()
