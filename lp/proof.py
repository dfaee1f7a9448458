import argparse
import json
import os
import re
import sys

MACRO_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram_256x64.v", "sim/fakeregfile_64x64.v"]
CLOCK_GATE_MODELS = "checks/scan/seq_cells.v"
COMBINATIONAL_CELLS = "sim/kit_cells.v"
BLACK_BOXES = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "ICGx1_ASAP7_75t_R"]
ASSERTION_LIST = "assertions.txt"


def fail(name, message):
    print(f"{name}: FAIL, {message}")
    sys.exit(1)


# SBY FILE
def write_sby(args):
    """The RTL is design.json's list, with the folder of the revision's sources replaced by the copy."""
    name = args.name
    try:
        design = json.load(open(args.design))
    except (OSError, ValueError) as error:
        fail(name, f"cannot read {args.design}: {error}")
    source_root = os.path.normpath(args.source)
    rtl = []
    for path in design.get("files", []):
        path = os.path.normpath(path)
        if not path.startswith(source_root + os.sep):
            fail(name, f"{path} of {args.design} is not under {source_root}")
        rtl.append(os.path.join(args.copy, os.path.relpath(path, source_root)))
    if not rtl:
        fail(name, f"{args.design} lists no RTL files")
    macros = [os.path.join(args.copy, path) for path in MACRO_MODELS]
    gate = os.path.join(args.copy, CLOCK_GATE_MODELS)
    cells = os.path.join(args.copy, COMBINATIONAL_CELLS)
    missing = [path for path in macros + [gate, cells] + rtl if not os.path.isfile(path)]
    if missing:
        fail(name, "missing file " + ", ".join(missing))
    if "top" not in design:
        fail(name, f"{args.design} names no top")
    top = design["top"]
    absolute = lambda paths: " ".join(os.path.abspath(path) for path in paths)
    listing = os.path.abspath(os.path.join(os.path.dirname(args.out), ASSERTION_LIST))
    boxes = " ".join(f"={cell}" for cell in BLACK_BOXES) + " %u" * (len(BLACK_BOXES) - 1)
    # The black boxes in use must be the three macros and the clock-gate cell. Hierarchy is kept until the
    # flatten so that every assertion is named after its wrapper's instance, and each is kept so that the two
    # halves of a FIFO, whose enables are the same nets, stay two checks.
    script = f"""[options]
mode prove
depth {args.depth}
multiclock on
timeout {args.timeout}

[engines]
smtbmc yices

[script]
read_verilog -lib {absolute(macros)}
read_verilog -lib {absolute([gate])}
read_verilog {absolute([cells])}
read_slang -D FORMAL --top {top} --keep-hierarchy {absolute(rtl)}
hierarchy -top {top} -purge_lib
select -assert-mod-count {len(BLACK_BOXES)} =A:blackbox
select -assert-mod-count {len(BLACK_BOXES)} {boxes} =A:blackbox %i
flatten
setattr -set keep 1 t:$check
tee -o {listing} select -list t:$check
select -assert-count {args.expect} t:$check
cutpoint -blackbox
prep -top {top}
select -assert-count {args.expect} t:$check
"""
    with open(args.out, "w") as out:
        out.write(script)


# RESULT
def read_run(name, work):
    """sby's exit status and log, the assertions of the model that was proved and the wrapper instances."""
    try:
        rc = int(open(os.path.join(work, "sby.rc")).read())
        log = open(os.path.join(work, "sby.log")).read()
    except (OSError, ValueError) as error:
        fail(name, f"the proof did not run: {error}")
    listing = os.path.join(work, ASSERTION_LIST)
    instances = {}
    if os.path.isfile(listing):
        for line in open(listing):
            cell = line.strip().split("/", 1)[-1]
            if cell:
                # $flatten\u_shadow.\u_bank[7].u_sram.$1 -> u_shadow.u_bank[7].u_sram
                path = re.sub(r"\.\$\d+$", "", cell.replace("$flatten", "").replace("\\", ""))
                instances[normal(cell)] = path
    model = os.path.join(work, "run", "model", "design_smt2.smt2")
    asserts = []
    assumes = 0
    if os.path.isfile(model):
        for line in open(model):
            match = re.match(r"; yosys-smt2-assert \d+ (\S+) (\S+)", line)
            if match:
                asserts.append((match.group(1), match.group(2)))
            assumes += line.startswith("; yosys-smt2-assume ")
    # Nothing is assumed, so no proof can hold for want of a trace.
    if assumes:
        fail(name, f"the proved model holds {assumes} assumptions")
    return rc, log, instances, asserts


def status_of(rc, log):
    """sby's final status; a time-out counts as one also when sby then stops without a status."""
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    if "Reached TIMEOUT" in log or rc in (124, 137):
        return "TIMEOUT"
    return done[-1] if done else "no status"


def normal(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def instance_of(witness, instances):
    """The wrapper instance of a model assertion: its flattened cell name ends its witness name."""
    key = normal(witness)
    found = [path for cell, path in instances.items() if key.endswith(cell)]
    return found[0] if len(found) == 1 else None


def statement(source, work):
    """The assertion's source text, from its location in the copy (file:line.col-line.col)."""
    match = re.match(r"(.*):(\d+)\.\d+-\d+\.\d+$", source)
    if not match:
        return "?"
    path = match.group(1)
    if not os.path.isabs(path):
        path = os.path.normpath(os.path.join(os.path.realpath(os.path.join(work, "run", "model")), path))
    try:
        lines = open(path).read().splitlines()
        return lines[int(match.group(2)) - 1].strip().rstrip(";")
    except (OSError, IndexError):
        return "?"


def short(source):
    """rtl/FILE:LINE of a source location."""
    match = re.match(r"(?:.*/)?(rtl/[^/:]+):(\d+)\.", source)
    return f"{match.group(1)}:{match.group(2)}" if match else source


def check_count(name, instances, asserts, expect):
    if len(instances) != expect:
        fail(name, f"the design holds {len(instances)} enable assertions, not {expect}")
    if len(asserts) != expect:
        fail(name, f"the proved model holds {len(asserts)} assertions, not {expect}")
    unknown = [witness for witness, _ in asserts if instance_of(witness, instances) is None]
    if unknown:
        fail(name, "model assertions without a wrapper: " + ", ".join(unknown))


def result(args):
    name = args.name
    rc, log, instances, asserts = read_run(name, args.work)
    if rc != 0 or status_of(rc, log) != "PASS" or "successful proof by k-induction" not in log:
        fail(name, f"the proof did not pass (sby exit {rc}, {status_of(rc, log)}), "
                   f"log in {args.work}/sby.log")
    check_count(name, instances, asserts, args.expect)
    units = {}
    for witness, source in asserts:
        unit = re.sub(r"\[\d+\]", "[*]", instance_of(witness, instances)) + " " + statement(source, args.work)
        units[unit] = units.get(unit, 0) + 1
    seconds = re.findall(r"summary: Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
    depth = re.findall(r"^depth (\d+)$", open(os.path.join(args.work, "enables.sby")).read(), re.M)
    for unit, count in sorted(units.items()):
        print(f"{name}:   {count:2d} x {unit}")
    print(f"{name}: PASS, {len(asserts)} of {args.expect} enable assertions proven by k-induction "
          f"(depth {depth[0] if depth else '?'}) in {seconds[-1] if seconds else '?'} s")


def case(args):
    """A patched copy must fail with a base-case counterexample, and only on the patched wrapper's check."""
    name = args.name
    rc, log, instances, asserts = read_run(name, args.work)
    if rc == 0 or status_of(rc, log) != "FAIL":
        fail(name, f"the proof did not fail with a counterexample (sby exit {rc}, {status_of(rc, log)}), "
                   f"log in {args.work}/sby.log")
    check_count(name, instances, asserts, args.expect)
    summary = log.split("counterexample trace [basecase]", 1)
    if len(summary) != 2:
        fail(name, "no base-case counterexample, only an induction failure")
    basecase = summary[1].split("counterexample trace [", 1)[0]
    failed = re.findall(r"summary:\s+failed assertion \S+\.(_witness_\.\S+) at (\S+)", basecase)
    if not failed:
        fail(name, "the log names no failed assertion")
    for witness, source in failed:
        path = instance_of(witness, instances)
        text = statement(source, args.work)
        where = f"{path} {text} ({short(source)})"
        unit = re.escape(args.unit).replace(r"\*", ".*")
        if path is None or not re.fullmatch(unit, path) or args.statement not in text:
            fail(name, f"the counterexample failed {where}, not {args.unit} {args.statement}")
        print(f"{name}: counterexample on {where}")
    print(f"{name}: PASS, the proof failed on the patched wrapper, log in {args.work}/sby.log")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    sby = commands.add_parser("sby")
    sby.add_argument("--design", required=True, help="design.json of the revision")
    sby.add_argument("--source", required=True, help="folder of the sources that design.json names")
    sby.add_argument("--copy", required=True, help="folder of the sources to prove")
    sby.add_argument("--timeout", type=int, required=True, help="seconds")
    sby.add_argument("--out", required=True, help="the .sby file; the list of assertions goes beside it")
    sby.add_argument("--depth", type=int, default=2, help="induction depth")
    judges = [commands.add_parser("result"), commands.add_parser("case")]
    for command in [sby] + judges:
        command.add_argument("--name", required=True, help="target name for the messages")
        command.add_argument("--expect", type=int, required=True, help="number of assertions")
    for command in judges:
        command.add_argument("--work", required=True, help="folder of the .sby file, sby.log, sby.rc and run/")
    judges[1].add_argument("--unit", required=True, help="the patched wrapper's instance, * for any text")
    judges[1].add_argument("--statement", required=True, help="text of the assertion that must fail")
    args = parser.parse_args()
    {"sby": write_sby, "result": result, "case": case}[args.command](args)


if __name__ == "__main__":
    main()
