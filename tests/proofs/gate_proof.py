#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.abspath(os.path.join(HERE, "..", ".."))
GATE_WRAPPER = "rtl/common/clock_gate.v"
TEST_INPUTS = ("scan_en", "test_enable")
RESET_HELD = {"reset_held": "rst_n", "ahb_reset_held": "ahb_rst_n"}


class ProofError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        with open(log) as handle:
            last = [text.strip() for text in handle if text.strip()][-1:]
        raise ProofError(f"{os.path.basename(command[1] if command[0] == sys.executable else command[0])} failed"
                         f" ({last[0] if last else 'no output'}), see {log}")


def git_show(revision, path):
    result = subprocess.run(["git", "-C", REPO, "show", f"{revision}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"git show {revision}:{path}: {result.stderr.strip()}")
    return result.stdout


def module_names(text):
    return re.findall(r"^\s*module\s+(\w+)", text, re.M)


def rename_modules(text, names, suffix):
    for name in names:
        text = re.sub(rf"\b{name}\b", name + suffix, text)
    return text


# sources of one side, written to its own folder
def gather(unit, side, args, folder):
    os.makedirs(folder, exist_ok=True)
    texts = {}
    for path in unit["files"]:
        texts[path] = git_show(args.baseline, path) if side == "base" else source_text(args, path)

    # a functional repair made after the baseline is applied to it as well, so that only the gates differ
    if side == "base" and "baseline_patch" in unit:
        texts = patched(texts, os.path.join(HERE, unit["baseline_patch"]), folder,
                        lambda path: git_show(args.baseline, path))

    if side == "gated":
        if args.patch:
            texts = patched(texts, args.patch, folder, lambda path: source_text(args, path))
        for path, expression in args.sed:
            if path in texts:
                texts[path] = sed(texts[path], expression)

    names = [name for text in texts.values() for name in module_names(text)]
    files = []
    checksums = {}
    for path, text in texts.items():
        checksums[path] = hashlib.sha256(text.encode()).hexdigest()
        if side == "base":
            text = rename_modules(text, names, "_base")
        target = os.path.join(folder, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        files.append(target)
    return files, names, checksums


def source_text(args, path):
    if args.gated_commit:
        return git_show(args.gated_commit, path)
    source = args.gated_files.get(path, os.path.join(args.gated_root, path))
    if not os.path.isfile(source):
        raise ProofError(f"no file {source}")
    with open(source) as handle:
        return handle.read()


def sed(text, expression):
    result = subprocess.run(["sed", "-E", expression], input=text, capture_output=True, text=True)
    if result.returncode != 0:
        raise ProofError(f"sed {expression}: {result.stderr.strip()}")
    if result.stdout == text:
        raise ProofError(f"sed {expression} changed nothing")
    return result.stdout


# a patch may touch files of other units, which are patched alongside and left out
def patched(texts, patch, folder, other):
    tree = os.path.join(folder, "tree")
    shutil.rmtree(tree, ignore_errors=True)
    with open(patch) as handle:
        touched = re.findall(r"^\+\+\+ b/(\S+)", handle.read(), re.M)
    everything = dict(texts)
    for path in touched:
        if path not in everything:
            everything[path] = other(path)
    for path, text in everything.items():
        os.makedirs(os.path.join(tree, os.path.dirname(path)), exist_ok=True)
        with open(os.path.join(tree, path), "w") as handle:
            handle.write(text)
    run(["patch", "-d", tree, "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-i",
         os.path.abspath(patch)], os.path.join(folder, "patch.log"))
    result = {}
    for path in texts:
        with open(os.path.join(tree, path)) as handle:
            result[path] = handle.read()
    return result


# composition of several units, connected by port name
def compose(unit, side, files, folder, gate_wrapper):
    script = os.path.join(folder, "ports.ys")
    with open(script, "w") as handle:
        for path in files:
            print(f"read_verilog -sv {path}", file=handle)
        print(f"read_verilog -lib {gate_wrapper}", file=handle)
        print("proc", file=handle)
        print(f"write_json {folder}/ports.json", file=handle)
    run(["yosys", "-q", "-s", script], os.path.join(folder, "ports.log"))
    with open(os.path.join(folder, "ports.json")) as handle:
        modules = json.load(handle)["modules"]

    suffix = "_base" if side == "base" else ""
    drivers = {}
    readers = {}
    widths = {}
    for instance, spec in unit["instances"].items():
        module = modules.get(spec["module"] + suffix)
        if module is None:
            raise ProofError(f"no module {spec['module']}")
        for name, port in module["ports"].items():
            width = len(port["bits"])
            if widths.setdefault(name, width) != width:
                raise ProofError(f"port {name} has two widths")
            if port["direction"] == "output":
                if name in drivers:
                    raise ProofError(f"port {name} has two drivers")
                drivers[name] = instance
            else:
                readers.setdefault(name, []).append(instance)

    lines = [f"module {unit['top']}{suffix} ("]
    external = [f"  input wire [{widths[n] - 1}:0] {n}" for n in sorted(readers) if n not in drivers]
    external += [f"  output wire [{widths[n] - 1}:0] {n}" for n in sorted(drivers) if n not in readers]
    lines.append(",\n".join(external))
    lines.append(");")
    for name in sorted(drivers):
        if name in readers:
            lines.append(f"  wire [{widths[name] - 1}:0] {name};")
    for instance, spec in unit["instances"].items():
        module = modules[spec["module"] + suffix]
        parameters = spec.get("parameters", {})
        header = spec["module"] + suffix
        if parameters:
            header += " #(" + ", ".join(f".{k}({v})" for k, v in parameters.items()) + ")"
        connections = ",\n".join(f"    .{name}({name})" for name in module["ports"])
        lines.append(f"  {header} {instance} (\n{connections}\n  );")
    lines.append("endmodule")
    path = os.path.join(folder, "composition.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def prepare(unit, side, args, folder):
    files, names, checksums = gather(unit, side, args, folder)
    gate_wrapper = os.path.join(folder, "clock_gate.v")
    with open(gate_wrapper, "w") as handle:
        handle.write(git_show(args.baseline, GATE_WRAPPER))
    top = unit["top"] + ("_base" if side == "base" else "")
    if "instances" in unit:
        files.append(compose(unit, side, files, folder, gate_wrapper))
    elif unit["top"] not in names:
        raise ProofError(f"no module {unit['top']} in the sources")

    script = os.path.join(folder, "prepare.ys")
    with open(script, "w") as handle:
        for path in files:
            print(f"read_verilog -sv {path}", file=handle)
        print(f"read_verilog -lib {gate_wrapper}", file=handle)
        for key, value in unit.get("parameters", {}).items():
            print(f"chparam -set {key} {value} {top}", file=handle)
        print(f"hierarchy -check -top {top}", file=handle)
        print("proc", file=handle)
        print("flatten", file=handle)
        print("memory", file=handle)
        print("opt_clean", file=handle)
        print(f"write_json {folder}/flat.json", file=handle)
    run(["yosys", "-q", "-s", script], os.path.join(folder, "prepare.log"))
    run([sys.executable, os.path.join(HERE, "gate_model.py"), f"{folder}/flat.json", "--top", top,
         "--rename", f"{unit['top']}_{side}", "--out", f"{folder}/model.json", "--info", f"{folder}/model_info.json"],
        os.path.join(folder, "gate_model.log"))
    with open(os.path.join(folder, "model_info.json")) as handle:
        info = json.load(handle)
    info["checksums"] = checksums
    return info


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def harness(unit, base, gated, folder):
    split = unit.get("split_inputs", [])
    unchecked = unit.get("unchecked", [])
    conditions = unit.get("conditions", {})

    problems = []
    for name, width in base["inputs"].items():
        if gated["inputs"].get(name) != width:
            problems.append(f"input {name} differs or is missing in the gated design")
    added_inputs = [name for name in gated["inputs"] if name not in base["inputs"]]
    for name in added_inputs:
        if name not in TEST_INPUTS and name not in RESET_HELD:
            problems.append(f"the gated design adds input {name}")
    if base["outputs"] != gated["outputs"]:
        problems.append("the outputs differ: " + ", ".join(sorted(set(base["outputs"]) ^ set(gated["outputs"]))))
    for name in split:
        if name not in base["inputs"]:
            problems.append(f"no input {name} to split")
    if base["unnamed_flop_bits"]:
        problems.append(f"{base['unnamed_flop_bits']} flop bits of the baseline have no name to pair them by")

    # registers pair by name, and a memory word of the baseline with its slice of a packed vector
    packed = unit.get("packed", [])
    registers = []
    paired = set()
    for name, entry in sorted(base["registers"].items()):
        other = next((n for n, e in gated["registers"].items() if name in e["aliases"]), None)
        word = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if other is None and word and word.group(1) in packed and word.group(1) in gated["registers"]:
            vector = gated["registers"][word.group(1)]
            low = int(word.group(2)) * entry["width"]
            if low + entry["width"] > vector["width"]:
                problems.append(f"register {name} lies outside {word.group(1)} of the gated design")
                continue
            paired.add(word.group(1))
            registers.append({"name": name, "aliases": entry["aliases"], "width": entry["width"],
                              "base": f"base__{entry['port']}",
                              "gated": f"gated__{vector['port']}[{low + entry['width'] - 1}:{low}]"})
        elif other is None:
            problems.append(f"register {name} has no register of that name in the gated design")
        elif gated["registers"][other]["width"] != entry["width"]:
            problems.append(f"register {name} is {entry['width']} bits wide, "
                            f"{gated['registers'][other]['width']} in the gated design")
        else:
            paired.add(other)
            registers.append({"name": name, "aliases": entry["aliases"], "width": entry["width"],
                              "base": f"base__{entry['port']}",
                              "gated": f"gated__{gated['registers'][other]['port']}"})
    added_registers = sorted(set(gated["registers"]) - paired)
    for pattern in list(unchecked) + list(conditions):
        if not any(matches(a, [pattern]) for r in registers for a in r["aliases"]) and pattern not in base["outputs"]:
            problems.append(f"no register or output matches {pattern}")
    if problems:
        raise ProofError("; ".join(problems))

    inputs = dict(base["inputs"])
    for name in added_inputs:
        inputs[name] = gated["inputs"][name]
    lines = ["module proof ("]
    ports = []
    for name, width in inputs.items():
        if name in split:
            ports += [f"  input wire [{width - 1}:0] base__{name}", f"  input wire [{width - 1}:0] gated__{name}"]
        else:
            ports.append(f"  input wire [{width - 1}:0] {name}")
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("")

    outputs = [{"name": name, "aliases": [name], "width": width, "base": f"base__{name}", "gated": f"gated__{name}"}
               for name, width in base["outputs"].items()]
    compared = outputs + registers
    for side, info in (("base", base), ("gated", gated)):
        used = dict(info["outputs"])
        for entry in registers:
            port = entry[side].split("__", 1)[1].split("[")[0]
            used[port] = next(r["width"] for r in info["registers"].values() if r["port"] == port)
        connections = []
        for name in info["inputs"]:
            connections.append(f"    .{name}({side + '__' + name if name in split else name})")
        for port, width in used.items():
            lines.append(f"  wire [{width - 1}:0] {side}__{port};")
            connections.append(f"    .{port}({side}__{port})")
        lines.append(f"  {info['module']} {side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # functional mode only
    for name in inputs:
        if name in TEST_INPUTS:
            lines.append(f"  always @* assume ({name} == 1'b0);")

    # a gate's reset term is the synchronizer's register, the inverse of the reset outside test mode
    for name, reset in RESET_HELD.items():
        if name in inputs:
            if reset not in inputs:
                raise ProofError(f"input {name} without its reset {reset}")
            lines.append(f"  always @* assume ({name} == !{reset});")
    lines.append("")

    # equal initial states
    lines.append("  always @* begin")
    lines.append("    if ($initstate) begin")
    for name in unit.get("reset_first", []):
        lines.append(f"      assume (!{name});")
    for name in base["output_registers"]:
        lines.append(f"      assume (base__{name} == gated__{name});")
    for entry in registers:
        lines.append(f"      assume ({entry['base']} == {entry['gated']});")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    # every output and register, every cycle, unless stated otherwise
    lines.append("  always @* begin")
    checked = 0
    for entry in compared:
        label = re.sub(r"[^A-Za-z0-9_]", "_", entry["name"])
        condition = next((conditions[a] for a in entry["aliases"] if a in conditions), None)
        if condition is None and any(matches(a, unchecked) for a in entry["aliases"]):
            continue
        checked += 1
        if condition is None:
            lines.append(f"    {label}: assert ({entry['base']} == {entry['gated']});")
        else:
            lines.append(f"    if ({condition})")
            lines.append(f"      {label}: assert ({entry['base']} == {entry['gated']});")
    lines.append("  end")
    lines.append("")

    if "assumptions" in unit:
        with open(os.path.join(HERE, unit["assumptions"])) as handle:
            lines.append(handle.read())
    lines.append("endmodule")
    with open(os.path.join(folder, "proof.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    summary = {
        "registers": len(registers),
        "checked": checked,
        "unchecked": sorted(r["name"] for r in compared if any(matches(a, unchecked) for a in r["aliases"])
                            and not any(a in conditions for a in r["aliases"])),
        "conditional": sorted(conditions),
        "new_registers": added_registers,
        "added_inputs": added_inputs,
        "unnamed_flop_bits": [base["unnamed_flop_bits"], gated["unnamed_flop_bits"]],
    }
    return summary


def write_sby(unit, settings, folder):
    depth = unit.get("depth", settings["depth"])
    engines = unit.get("engines", settings["engines"])
    multiclock = "on" if unit.get("multiclock", False) else "off"
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(f"""[options]
mode prove
depth {depth}
multiclock {multiclock}
timeout {unit.get('timeout', settings['timeout'])}
aigsmt z3

[engines]
{chr(10).join(engines)}

[script]
read_json base.json
read_json gated.json
read_verilog -sv -formal proof.sv
prep -top proof

[files]
base.json base/model.json
gated.json gated/model.json
proof.sv
""")


def outcome(folder):
    log = os.path.join(folder, "proof", "logfile.txt")
    if not os.path.isfile(log):
        return "ERROR", "", []
    with open(log) as handle:
        text = handle.read()
    status = "ERROR"
    found = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    if found:
        status = found[-1]
    engine = ""
    for match in re.finditer(r"summary: engine_\d+ \(([^)]*)\) returned (\w+)", text):
        if match.group(2).upper() == status:
            engine = match.group(1)
    depth = re.search(r"^depth (\d+)", open(os.path.join(folder, "proof.sby")).read(), re.M).group(1)
    if engine.startswith("smtbmc"):
        engine += f", k-induction depth {depth}" if status == "PASS" else f", base case within {depth} steps"
    elif engine.startswith("abc pdr"):
        engine += ", trace by z3" if status == "FAIL" else ""
    failed = []
    if status == "FAIL":
        failed = sorted(set(re.findall(r"engine_\d+(?:\.basecase)?: ##.*Assert failed in proof: (\S+)", text)))
    return status, engine, failed


def prove(name, unit, settings, args):
    folder = os.path.join(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()
    modules = [spec["module"] for spec in unit["instances"].values()] if "instances" in unit else [unit["top"]]
    record = {"unit": name, "modules": modules, "expect": args.expect}
    try:
        if not args.gated_commit:
            with open(os.path.join(args.gated_root, GATE_WRAPPER)) as handle:
                if handle.read() != git_show(args.baseline, GATE_WRAPPER):
                    raise ProofError(f"{GATE_WRAPPER} differs from {args.baseline}")
        base = prepare(unit, "base", args, os.path.join(folder, "base"))
        gated = prepare(unit, "gated", args, os.path.join(folder, "gated"))
        record["checksums"] = gated["checksums"]
        record["gates"] = gated["gates"]
        record["baseline_gates"] = len(base["gates"])
        record.update(harness(unit, base, gated, folder))
        write_sby(unit, settings, folder)
        limit = unit.get("timeout", settings["timeout"]) + 120
        subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.DEVNULL,
                       stderr=subprocess.DEVNULL, timeout=limit)
        status, engine, failed = outcome(folder)
        record.update(status=status, engine=engine, failed_asserts=failed)
        if status == "FAIL":
            traces = [os.path.join(root, f) for root, _, files in os.walk(os.path.join(folder, "proof"))
                      for f in files if f.endswith(".vcd") and "induct" not in f]
            record["traces"] = sorted(traces)
    except subprocess.TimeoutExpired:
        record.update(status="TIMEOUT")
    except ProofError as error:
        record.update(status="ERROR", error=str(error))
    record["seconds"] = round(time.time() - start, 1)
    wanted = args.expect.upper()
    if wanted == "ERROR":
        record["as_expected"] = record["status"] == "ERROR" and args.error in record.get("error", "")
    else:
        record["as_expected"] = record["status"] == wanted and (wanted == "PASS" or bool(record.get("traces")))
    with open(os.path.join(folder, "result.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    return record


def line(record):
    text = f"{record['unit']} ({', '.join(record['modules'])}): {record['status']} in {record['seconds']} s"
    if record["expect"] == "fail":
        text += ", failure expected" if record["as_expected"] else ", a failure with a counterexample expected"
    elif record["expect"] == "error":
        text += ", refusal expected" if record["as_expected"] else ", a refusal of the model expected"
    if record.get("engine"):
        text += f" ({record['engine']})"
    if "gates" in record:
        text += f", {len(record['gates'])} gates, {record.get('registers', 0)} registers,"
        text += f" {record.get('checked', 0)} outputs and registers compared"
    if record.get("failed_asserts"):
        text += ", failed: " + " ".join(record["failed_asserts"])
    if record.get("error"):
        text += f", {record['error']}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "proofs"))
    parser.add_argument("--baseline", default="2bd9e5c")
    parser.add_argument("--gated-root", default=REPO)
    parser.add_argument("--gated-commit")
    parser.add_argument("--gated-file", action="append", default=[], help="PATH=FILE")
    parser.add_argument("--faults", action="store_true", help="run the faults of units.toml on the baseline")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    for tool in ("yosys", "yosys-abc", "yosys-smtbmc", "sby", "z3", "git", "patch", "sed"):
        if shutil.which(tool) is None:
            print(f"gating proof: {tool} not found")
            return 2

    with open(os.path.join(HERE, "units.toml"), "rb") as handle:
        config = tomllib.load(handle)
    settings = config["settings"]
    units = config["units"]
    table = config["faults"] if args.faults else units
    names = args.units or list(table)
    for name in names:
        if name not in table:
            print(f"gating proof: no {'fault' if args.faults else 'unit'} {name}")
            return 2
    args.gated_root = os.path.abspath(args.gated_root)
    args.gated_files = dict(item.split("=", 1) for item in args.gated_file)
    args.patch = None
    args.sed = []
    args.expect = "pass"
    args.error = ""
    os.makedirs(args.out, exist_ok=True)
    args.out = os.path.abspath(args.out)

    # a fault is a change to the baseline version of one unit
    jobs = []
    for name in names:
        if args.faults:
            fault = table[name]
            variant = argparse.Namespace(**vars(args))
            variant.gated_commit = args.baseline
            variant.patch = os.path.join(HERE, fault["patch"]) if "patch" in fault else None
            variant.sed = list(fault.get("sed", {}).items())
            variant.expect = fault["expect"]
            variant.error = fault.get("error", "")
            jobs.append((name, units[fault["unit"]], variant))
        else:
            jobs.append((name, units[name], args))

    records = []
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(prove, name, unit, settings, variant) for name, unit, variant in jobs]
        for future in concurrent.futures.as_completed(futures):
            record = future.result()
            records.append(record)
            print(line(record), flush=True)

    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(sorted(records, key=lambda r: r["unit"]), handle, indent=1)
    bad = [r["unit"] for r in records if not r["as_expected"]]
    if bad:
        print(f"gating proof: {len(bad)} of {len(records)} not as expected: " + " ".join(sorted(bad)))
        return 1
    print(f"gating proof: all {len(records)} as expected in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
