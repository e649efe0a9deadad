"""Release 1.2's layout with the changed nets' entries taken from the change's routing session.

Every other line of the start DEF is kept as it is, so that no other net, cell or shape moves.
"""
import re
import sys


def sections(path):
    lines = open(path).read().split("\n")
    return lines


def section_range(lines, name):
    start = next(i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    found = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.strip().startswith("- "):
            current = line.strip().split()[1]
            order.append(current)
            found[current] = []
        if current is None:
            raise SystemExit(f"eco_splice: unparsed line: {line}")
        found[current].append(line)
    return order, found


def main():
    start_def, scratch_def, net_list, out = sys.argv[1:5]
    changed = [line.strip() for line in open(net_list) if line.strip()]
    start = sections(start_def)
    scratch = sections(scratch_def)

    # the cells of both sessions must be the same, in the same places
    a, b = section_range(start, "COMPONENTS"), section_range(scratch, "COMPONENTS")
    if start[a[0]:a[1]] != scratch[b[0]:b[1]]:
        raise SystemExit("eco_splice: the components differ between release 1.2 and the routing session")

    begin, end = section_range(start, "NETS")
    order, nets = entries(start, begin, end)
    s_begin, s_end = section_range(scratch, "NETS")
    _, routed = entries(scratch, s_begin, s_end)
    missing = [name for name in changed if name not in routed]
    if missing:
        raise SystemExit(f"eco_splice: not routed in the session: {' '.join(missing)}")

    taken = set()
    body = []
    for name in order:
        if name in changed:
            body.extend(routed[name])
            taken.add(name)
        else:
            body.extend(nets[name])
    added = [name for name in changed if name not in taken]
    for name in added:
        body.extend(routed[name])
    count = len(order) + len(added)
    result = start[:begin] + [f"NETS {count} ;"] + body + start[end:]
    with open(out, "w") as channel:
        channel.write("\n".join(result))
    print(f"eco_splice: {len(taken)} nets replaced, {len(added)} added, {len(order) - len(taken)} kept as they were")


main()
