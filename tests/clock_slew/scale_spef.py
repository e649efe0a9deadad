"""Copy a SPEF file with the capacitance of the chosen nets multiplied by a factor."""
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--nets", required=True, help="pattern of net names, such as clknet_*")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    names = {}
    scaled = 0
    in_net = False
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            fields = line.split()
            if fields[:1] == ["*NAME_MAP"]:
                section = "map"
            elif section == "map" and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1].replace("\\", "")
            elif fields[:1] == ["*D_NET"]:
                section = "net"
                name = names.get(fields[1], fields[1])
                in_net = fnmatch.fnmatchcase(name, args.nets)
                if in_net:
                    scaled += 1
                    line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:g}\n"
            elif fields[:1] == ["*CAP"]:
                section = "cap"
            elif fields[:1] in (["*RES"], ["*CONN"], ["*END"]):
                section = "net"
            elif section == "cap" and in_net and len(fields) in (3, 4) and re.fullmatch(r"\d+", fields[0]):
                fields[-1] = f"{float(fields[-1]) * args.factor:g}"
                line = " ".join(fields) + "\n"
            target.write(line)

    print(f"{scaled} nets matching {args.nets} scaled by {args.factor:g}")
    if scaled == 0:
        print(f"no net of {args.source} matches {args.nets}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
