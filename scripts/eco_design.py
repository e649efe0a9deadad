import json
import sys

source, tree, out = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{tree}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
# the bench reads its cases below case_root, which names the patched tree's copy
bench["plusargs"] = [f"{plusargs} +case_root={tree}/tests/cases" for plusargs in bench["plusargs"]]
design["model"] = moved(design["model"])

with open(out, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
