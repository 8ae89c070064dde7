import json
import sys

# The sign-off command reads a design's paths from the project's root, so the
# patched tree's design.json is printed with every source path under the tree.
tree = sys.argv[1].rstrip("/")
with open(f"{tree}/design.json") as source:
    design = json.load(source)


def under_tree(paths):
    return [f"{tree}/{path}" for path in paths]


design["files"] = under_tree(design["files"])
design["inc"] = under_tree(design["inc"])
design["bench"]["files"] = under_tree(design["bench"]["files"])
design["bench"]["inc"] = under_tree(design["bench"]["inc"])
design["bench"]["data"] = under_tree(design["bench"]["data"])
design["spec"] = f"{tree}/{design['spec']}"
design["model"] = f"{tree}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
