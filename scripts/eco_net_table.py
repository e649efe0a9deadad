"""One row for each changed net: its driver, loads and wire after the change, and its slew,
setup and hold slack before and after."""
import csv
import sys

before = {row["net"]: row for row in csv.DictReader(open(sys.argv[1]), delimiter="\t")}
after = list(csv.DictReader(open(sys.argv[2]), delimiter="\t"))
if not after:
    sys.exit("eco_net_table: no nets after the change")
print("net\tdriver\tloads\twire_um\tslew_before\tslew_after\tsetup_before\tsetup_after\thold_before\thold_after")
for row in after:
    old = before.get(row["net"], {})
    if old.get("driver") == "absent":
        old = {}
    print("\t".join([row["net"], row["driver"], row["loads"], row["wire_um"],
                     old.get("slew_ns", ""), row["slew_ns"], old.get("setup_ns", ""), row["setup_ns"],
                     old.get("hold_ns", ""), row["hold_ns"]]))
