import argparse
import json
import os

# The ECO level's design description: the base's, with the RTL, the bench and the model taken from the
# patched copies in the ECO's root and the cases from the ECO's own folder.
parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--root", required=True)
parser.add_argument("--cases", required=True)
arguments = parser.parse_args()

with open(arguments.base) as source:
    design = json.load(source)


def patched(path):
    copy = os.path.join(arguments.root, path)
    if not os.path.isfile(copy):
        raise SystemExit(f"{copy} is missing from the ECO's root")
    return copy


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [arguments.cases]
design["model"] = patched(design["model"])
print(json.dumps(design, indent=2))
