#!/usr/bin/env python3

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

OLD_PREFIX = "old_"
NEW_TOP = "new_tiller_rlr"
TOP = "tiller_rlr"
REGISTER_CELLS = re.compile(r"^\$\w*(dff|dlatch)\w*$")


# RTL COPIES
# Release 1.1 comes from its commit with every module renamed, so that both
# designs can stand in one simulation. The new design keeps its module names
# but for its top, whose name the wrapper takes.
def module_names(texts):
    return {name for text in texts for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)}


def rename_modules(text, names, rename):
    for name in names:
        text = re.sub(rf"^(\s*module\s+){name}\b", rf"\g<1>{rename(name)}", text, flags=re.M)
        text = re.sub(rf"^(\s*){name}(?=\s*(#|[A-Za-z_]\w*\s*\())", rf"\g<1>{rename(name)}", text, flags=re.M)
    return text


def old_design(commit, out):
    show = lambda path: subprocess.run(["git", "show", f"{commit}:{path}"], check=True, capture_output=True,
                                       text=True).stdout
    files = json.loads(show("design.json"))["files"]
    texts = {path: show(path) for path in files}
    names = module_names(texts.values())
    copies = []
    for path, text in texts.items():
        copy = os.path.join(out, "old", os.path.basename(path))
        write(copy, rename_modules(text, names, lambda name: OLD_PREFIX + name))
        copies.append(copy)
    return copies


# A broken copy of one file stands in for it when --break names a text that
# occurs in it exactly once.
def new_design(design, breaks, out):
    files = json.load(open(design))["files"]
    changes = {}
    for item in breaks:
        path, text, replacement = item.split("::")
        changes.setdefault(path, []).append((text, replacement))
    unknown = set(changes) - set(files)
    if unknown:
        raise SystemExit(f"FAIL: {' '.join(sorted(unknown))} not in the design")

    copies = []
    for path in files:
        text = open(path).read()
        for old, new in changes.get(path, []):
            if text.count(old) != 1:
                raise SystemExit(f"FAIL: '{old}' occurs {text.count(old)} times in {path}")
            text = text.replace(old, new)
            print(f"{path}: '{old}' replaced by '{new}'")
        copy = os.path.join(out, "new", os.path.basename(path))
        write(copy, rename_modules(text, {TOP}, lambda name: NEW_TOP))
        copies.append(copy)
    return copies


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as out:
        out.write(text)


# REGISTERS
# Synthesis's front end elaborates each copy, flattened, with the kit's
# cells and memories as black boxes. Every register bit takes the name of the
# deepest wire that carries it, which is the one its own module declares.
def elaborate(top, files, models, json_path, log):
    cells = re.findall(r"^module\s+(\w+)", open(models).read(), re.M)
    blackboxes = " ".join(f"--blackboxed-module {cell}" for cell in cells)
    script = (f"read_slang -D FUNCTIONAL --top {top} {blackboxes} {models} {' '.join(files)}; "
              f"proc; flatten; write_json {json_path}")
    with open(log, "w") as out:
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=out, stderr=subprocess.STDOUT)
    return json.load(open(json_path))["modules"][top]


def registers(module):
    owners = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                owners.setdefault(bit, []).append(name)

    found = {}
    for cell in module["cells"].values():
        if not REGISTER_CELLS.match(cell["type"]) or "Q" not in cell["connections"]:
            continue
        for bit in cell["connections"]["Q"]:
            if bit in owners:
                name = max(owners[bit], key=lambda owner: (owner.count("."), owner))
                found[name] = len(module["netnames"][name]["bits"])
    for name, memory in module.get("memories", {}).items():
        found[name] = memory["width"] * memory["size"]

    # The contents and read register of every memory macro, in its kit model
    for name, cell in module["cells"].items():
        if cell["type"].startswith("RM_"):
            found[f"{name}.i_SRAM_1P_behavioral_bm_bist.memory"] = 0
            found[f"{name}.i_SRAM_1P_behavioral_bm_bist.dr_r"] = 0
    return found


def ports(module):
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


# WRAPPER
# The bench's dut drives both designs with the same inputs and sees the new
# design's outputs. Half a period after every rising core clock edge each
# output pair and each register pair that both designs name is compared.
def wrapper(top_ports, compared):
    vector = lambda width: f"[{width - 1}:0] " if width > 1 else ""
    lines = [f"// Release 1.1 and the new RTL side by side, compared in every core clock cycle.",
             f"module {TOP} (", ",\n".join(f"    {direction} logic {vector(width)}{name}"
                                           for name, direction, width in top_ports), ");", ""]

    outputs = [(name, width) for name, direction, width in top_ports if direction == "output"]
    for name, width in outputs:
        lines.append(f"    logic {vector(width)}old_{name};")
    lines.append("")
    for design, instance, prefix in ((NEW_TOP, "u_new", ""), (OLD_PREFIX + TOP, "u_old", "old_")):
        connections = [f"        .{name} ({prefix if direction == 'output' else ''}{name})"
                       for name, direction, width in top_ports]
        lines += [f"    {design} {instance} (", ",\n".join(connections), "    );", ""]

    checks = [(f"output {name}", name, f"old_{name}") for name, width in outputs]
    checks += [(f"register {name}", f"u_new.{name}", f"u_old.{name}") for name in compared]
    lines += ["    // COMPARISON",
              "    longint unsigned cycle = 0;",
              f"    longint unsigned first [{len(checks)}];",
              f"    longint unsigned count [{len(checks)}];", "",
              "    always @(posedge clk) cycle <= cycle + 1;", "",
              "    always @(negedge clk) begin"]
    for index, (label, new, old) in enumerate(checks):
        lines += [f"        if ({new} != {old}) begin",
                  f"            if (count[{index}] == 0) begin",
                  f"                first[{index}] = cycle;",
                  f'                $display("LOCKSTEP FIRST {label} cycle %0d time %0.1f ns old %p new %p",'
                  f" cycle, $realtime, {old}, {new});",
                  "            end",
                  f"            count[{index}]++;",
                  "        end"]
    lines += ["    end", "", "    final begin",
              '        $display("LOCKSTEP CYCLES %0d", cycle);']
    for index, (label, new, old) in enumerate(checks):
        lines.append(f'        if (count[{index}] != 0) $display("LOCKSTEP DIFFERS {label} first %0d cycles %0d",'
                     f" first[{index}], count[{index}]);")
    lines += ['        $display("LOCKSTEP COMPARED %0d", ' + str(len(checks)) + ");", "    end", "", "endmodule", ""]
    return "\n".join(lines)


def prepare(arguments):
    out = arguments.out
    old_files = old_design(arguments.old, out)
    new_files = new_design(arguments.design, arguments.break_text or [], out)

    old = elaborate(OLD_PREFIX + TOP, old_files, arguments.models, os.path.join(out, "old.json"),
                    os.path.join(out, "old_elaborate.log"))
    new = elaborate(NEW_TOP, new_files, arguments.models, os.path.join(out, "new.json"),
                    os.path.join(out, "new_elaborate.log"))
    old_registers = registers(old)
    new_registers = registers(new)
    if ports(old) != ports(new):
        raise SystemExit("FAIL: the two designs' top ports differ")

    compared = sorted(name for name in new_registers.keys() & old_registers.keys()
                      if new_registers[name] == old_registers[name])
    with open(os.path.join(out, "registers.txt"), "w") as listing:
        for name in sorted(new_registers.keys() | old_registers.keys()):
            if name not in old_registers:
                kind = "new only"
            elif name not in new_registers:
                kind = "old only"
            elif new_registers[name] != old_registers[name]:
                kind = f"width {old_registers[name]} to {new_registers[name]}"
            else:
                kind = "compared"
            listing.write(f"{name} {kind}\n")
    print(f"registers: {len(compared)} compared, {len(new_registers.keys() - old_registers.keys())} new only, "
          f"{len(old_registers.keys() - new_registers.keys())} old only, "
          f"{len(new_registers.keys() & old_registers.keys()) - len(compared)} of another width")

    wrapper_path = os.path.join(out, "lockstep_top.sv")
    write(wrapper_path, wrapper(ports(new), compared))
    with open(os.path.join(out, "files.f"), "w") as listing:
        for path in [arguments.models] + old_files + new_files + [wrapper_path]:
            listing.write(os.path.abspath(path) + "\n")
    return 0


# BUILD AND RUNS
# The simulator's settings are those of the sign-off command's bench step, so
# both designs run as the bench runs the chip.
def build(arguments):
    design = json.load(open(arguments.design))
    bench = design["bench"]
    out = os.path.abspath(arguments.out)
    objects = os.path.join(out, "obj")
    files = open(os.path.join(out, "files.f")).read().split()
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "-DUNIT_DELAY=", "--Mdir", objects, "--cc", "--main", "--exe", "--prefix", "Vlockstep",
               "--top-module", bench["top"], "-o", "lockstep", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(arguments.jobs), "--output-split-cfuncs", "1000"]
    command += [f"-I{folder}" for folder in bench["inc"]] + files + bench["files"]
    with open(os.path.join(out, "build.log"), "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)

        # The bench's test sequence becomes one coroutine of some 20 MB, which the compiler took
        # a quarter of an hour to optimize. Such files are compiled as slow code, without
        # optimization, as the sign-off bench step does. The design's own code stays optimized.
        classes = os.path.join(objects, "Vlockstep_classes.mk")
        text = open(classes).read()
        for name in re.findall(r"^  (\S+) \\$", text.split("VM_CLASSES_SLOW")[0], re.M):
            if os.path.getsize(os.path.join(objects, name + ".cpp")) > 4_000_000:
                text = text.replace(f"  {name} \\\n", "", 1) + f"VM_CLASSES_SLOW += {name}\n"
                log.write(f"{name} compiled as slow code\n")
                log.flush()
        with open(classes, "w") as rewritten:
            rewritten.write(text)

        subprocess.run(["make", "-s", "-C", objects, "-f", "Vlockstep.mk", f"-j{arguments.jobs}", "OPT_FAST=-O1",
                        "OPT_GLOBAL=-O1", "OBJCACHE="], check=True, stdout=log, stderr=subprocess.STDOUT)
    return 0


def run_test(binary, plusargs, period, log_path, timeout):
    command = ["prlimit", "--core=0", "--stack=1000000000", binary, "+verilator+seed+1"] + plusargs.split()
    command.append(f"+period_ns={period}")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            log.write(f"\nLOCKSTEP TIMEOUT after {timeout} s\n")
            status = -1
        log.write(f"\nLOCKSTEP EXIT {status}\n")
    return status


def run(arguments):
    design = json.load(open(arguments.design))
    period = design["clocks"][0]["period_ns"]
    binary = os.path.join(os.path.abspath(arguments.out), "obj", "lockstep")
    tests = arguments.test or design["bench"]["plusargs"]
    logs = run_logs(tests, arguments.out)
    if arguments.command == "run":
        os.makedirs(os.path.join(arguments.out, "runs"), exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            futures = {test: pool.submit(run_test, binary, test, period, logs[test], arguments.timeout)
                       for test in tests}
            for test in tests:
                print(f"{test}: exit {futures[test].result()}")
    return report(tests, logs, arguments)


def run_logs(tests, out):
    return {test: os.path.join(out, "runs", re.sub(r"[^\w]+", "_", test.lstrip("+")) + ".log") for test in tests}


# REPORT
# A run passes when the bench passes on the new design, no output differs
# and every register that differs matches a pattern of the don't-care list.
# A pattern that no run matched is only listed.
def dont_care_list(path):
    patterns = []
    for line in open(path) if path else []:
        line = line.split("#", 1)[0].strip()
        if line:
            pattern, reason = (line.split(None, 1) + [""])[:2]
            regex = re.compile("^" + ".*".join(map(re.escape, pattern.split("*"))) + "$")
            patterns.append((pattern, regex, reason))
    return patterns


def report(tests, logs, arguments):
    patterns = dont_care_list(arguments.dont_care)
    failed = []
    rows = []
    for test in tests:
        name = test.lstrip("+").replace("test=", "")
        if not os.path.exists(logs[test]):
            failed.append(f"{name}: no log {logs[test]}")
            continue
        text = open(logs[test]).read()
        if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
            failed.append(f"{name}: the bench did not pass on the new design")
        if not re.search(r"^LOCKSTEP EXIT 0$", text, re.M):
            failed.append(f"{name}: the simulation did not end with exit status 0")
        if not re.search(r"^LOCKSTEP COMPARED \d+$", text, re.M):
            failed.append(f"{name}: no comparison summary")
            continue
        values = dict(re.findall(r"^LOCKSTEP FIRST (\S+ \S+) cycle \d+ time \S+ ns (old .*)$", text, re.M))
        for kind, signal, first, count in re.findall(r"^LOCKSTEP DIFFERS (\S+) (\S+) first (\d+) cycles (\d+)$",
                                                      text, re.M):
            rows.append((name, kind, signal, int(first), int(count), values.get(f"{kind} {signal}", "")))

    with open(os.path.join(arguments.out, "differences.txt"), "w") as listing:
        listing.write("test kind name first_cycle cycles first_values\n")
        for row in rows:
            listing.write(" ".join(str(field) for field in row) + "\n")

    # One line for each signal, at its first run in the bench's order
    seen = {}
    for name, kind, signal, first, count, value in rows:
        seen.setdefault((kind, signal), []).append((name, first, count))
    used = set()
    lines = [f"{'signal':<58} {'first run':<13} {'cycle':>8} {'runs':>5}  verdict"]
    for (kind, signal), runs in seen.items():
        pattern = next((item for item in patterns if item[1].match(signal)), None) if kind == "register" else None
        if pattern:
            used.add(pattern[0])
            verdict = "don't care"
        else:
            verdict = "FAIL"
            failed.append(f"{kind} {signal} differs, first in {runs[0][0]} at cycle {runs[0][1]}")
        name, first, count = runs[0]
        lines.append(f"{signal:<58} {name:<13} {first:>8} {len(runs):>5}  {verdict}")

    lines.append("")
    for pattern, regex, reason in patterns:
        lines.append(f"{'used' if pattern in used else 'unused':<7}{pattern}: {reason}")
    lines += [f"FAIL: {line}" for line in failed]
    lines.append("LOCKSTEP FAIL" if failed else "LOCKSTEP PASS")
    write(os.path.join(arguments.out, "report.txt"), "\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("prepare")
    command.add_argument("--old", required=True, help="commit of release 1.1")
    command.add_argument("--design", default="design.json")
    command.add_argument("--models", required=True, help="kit models as the bench step compiles them")
    command.add_argument("--break", dest="break_text", action="append", help="FILE::TEXT::REPLACEMENT")
    command.add_argument("--out", required=True)

    command = commands.add_parser("build")
    command.add_argument("--design", default="design.json")
    command.add_argument("--jobs", type=int, default=3)
    command.add_argument("--out", required=True)

    for name in ("run", "report"):
        command = commands.add_parser(name)
        command.add_argument("--design", default="design.json")
        command.add_argument("--jobs", type=int, default=3)
        command.add_argument("--test", action="append", help="one run's plusargs, as the design description gives them")
        command.add_argument("--timeout", type=int, default=1200)
        command.add_argument("--dont-care", help="registers whose differences are never read")
        command.add_argument("--out", required=True)

    arguments = parser.parse_args()
    return {"prepare": prepare, "build": build, "run": run, "report": run}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
