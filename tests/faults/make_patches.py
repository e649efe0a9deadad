#!/usr/bin/env python3
import argparse
import difflib
import os
import sys

sys.dont_write_bytecode = True
from faults import FAULTS

here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))

parser = argparse.ArgumentParser()
parser.add_argument("names", nargs="*", help="faults to write, every one when none is given")
args = parser.parse_args()

unknown = [name for name in args.names if name not in FAULTS]
if unknown:
    sys.exit("no fault " + ", ".join(unknown))

failed = 0
for name in args.names or sorted(FAULTS):
    fault = FAULTS[name]
    texts = {}
    problems = []

    # every old text must occur exactly once in the file as it stands after the edits before it
    for path, old, new in fault["edits"]:
        if path not in texts:
            with open(os.path.join(root, path)) as source:
                texts[path] = [source.read()]
        count = texts[path][-1].count(old)
        if count != 1:
            problems.append("%s: text found %d times: %r" % (path, count, old[:70]))
            continue
        texts[path].append(texts[path][-1].replace(old, new))

    body = ""
    for path, versions in texts.items():
        if problems:
            break
        if versions[-1] == versions[0]:
            problems.append(path + ": no change")
            continue
        body += "".join(difflib.unified_diff(versions[0].splitlines(True), versions[-1].splitlines(True),
                                             "a/" + path, "b/" + path))

    if problems:
        failed += 1
        for problem in problems:
            print("%s: %s" % (name, problem))
        continue

    with open(os.path.join(here, name + ".patch"), "w") as patch:
        patch.write("\n".join(fault["header"]) + "\n" + body)

print("%d faults written, %d failed" % (len(args.names or FAULTS) - failed, failed))
sys.exit(1 if failed else 0)
