#!/usr/bin/env python3
"""rst_n swept across the clk edge of an SRAM access on a routed netlist with extracted delays."""

import argparse
import concurrent.futures
import csv
import os
import re
import shlex
import subprocess
import sys
import time

SCENARIOS = ["fe_word", "host_context", "pass_history", "pass_accumulator"]
SRAM_WORDS = {"sb0": 1024, "sb1": 1024, "ctx": 256, "acc": 512, "hist": 512, "pred": 1024}

# First stages of the synchronizer wrapper (stage1, or stage1[N] in a wide one)
FIRST_STAGE = re.compile(r"_sync\.stage1(\[\d+\])?(\$|$)")
CHECK_LINE = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE)\b")
SCAN_DATA_CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD)\s+(\((posedge|negedge)\s+)?SCD\b")


def netlist_instances(path):
    instances = set()
    pattern = re.compile(r"^\s*[A-Za-z_][\w$]*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                instances.add(match.group(1).lstrip("\\"))
    return instances


def filter_sdf(source, target, netlist):
    """Copy an SDF without the checks that a flop's function never sees in these runs.

    A synchronizer's first stage samples an asynchronous input by design: without checks it takes
    the old or the new value, as a flop that resolves does, where a check would make it X and carry
    X into the reset tree. The kit's scan flop model checks SCD whether or not SCE selects it, and
    scan_en is held low here, so a placement neighbour in another clock domain would turn it X.
    """
    first_stages = 0
    scan_checks = 0
    instance = ""
    known = netlist_instances(netlist)
    missing = []
    block = None
    with open(source) as sdf_in, open(target, "w") as sdf_out:
        for line in sdf_in:
            stripped = line.strip()
            if block is not None:
                if stripped == ")":
                    checks = [text for text in block[1:] if CHECK_LINE.match(text)]
                    if FIRST_STAGE.search(instance):
                        first_stages += 1
                    elif checks:
                        kept = [text for text in block[1:] if not SCAN_DATA_CHECK.match(text)]
                        scan_checks += len(block) - 1 - len(kept)
                        sdf_out.write(block[0])
                        sdf_out.writelines(kept)
                        sdf_out.write(line)
                    block = None
                else:
                    block.append(line)
                continue
            if stripped.startswith("(INSTANCE"):
                instance = stripped[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
                if instance and instance not in known:
                    missing.append(instance)
            elif stripped == "(TIMINGCHECK":
                block = [line]
                continue
            sdf_out.write(line)
    if block is not None:
        sys.exit(f"reset_sweep: {source} ends inside a TIMINGCHECK block")
    print(f"reset_sweep: {target}: checks of {first_stages} synchronizer first stages and "
          f"{scan_checks} scan data checks left out")
    if missing:
        sys.exit(f"reset_sweep: {len(missing)} instances of the SDF are not in {netlist}, such as {missing[0]}")
    if first_stages == 0 or scan_checks == 0:
        sys.exit("reset_sweep: no synchronizer first stage or no scan data check found in the SDF")


class Run:
    """One simulation: its log, dump and verdict."""

    def __init__(self, corner, scenario, edge=None, d_ps=None):
        self.corner = corner
        self.scenario = scenario
        self.edge = edge
        self.d_ps = d_ps
        self.errors = []
        self.accesses = []
        self.targets = []
        self.words = {}
        self.seconds = 0.0
        self.sram_faults = None
        self.insertion = {}

    @property
    def name(self):
        point = "reference" if self.d_ps is None else f"d{self.d_ps:+06d}"
        return f"{self.corner}_{self.scenario}_{point}"


def simulate(run, command, work, timeout):
    log_path = os.path.join(work, run.name + ".log")
    dump_path = os.path.join(work, run.name + ".mem")
    for path in (log_path, dump_path):
        if os.path.exists(path):
            os.remove(path)
    plusargs = [f"+scenario={run.scenario}", f"+dump={dump_path}"]
    if run.d_ps is not None:
        plusargs += [f"+edge={run.edge}", f"+d_ps={run.d_ps}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(shlex.split(command) + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
            if result.returncode != 0:
                run.errors.append(f"simulator exit {result.returncode}")
        except subprocess.TimeoutExpired:
            run.errors.append(f"no end within {timeout} s")
    run.seconds = time.monotonic() - start
    read_log(run, log_path)
    read_dump(run, dump_path)
    return run


def read_log(run, path):
    ended = False
    with open(path, errors="replace") as log:
        for line in log:
            try:
                if line.startswith("ACCESS "):
                    fields = dict(item.split("=", 1) for item in line.split()[1:])
                    fields["edge"] = int(fields["edge"])
                    run.accesses.append(fields)
                elif line.startswith("TARGET "):
                    fields = dict(item.split("=", 1) for item in line.split()[1:])
                    run.targets.append((fields["sram"], int(fields["edge"]), fields["address"], fields["data"]))
                elif line.startswith("SWEEP insertion "):
                    fields = line.split()
                    run.insertion[fields[2]] = float(fields[3])
                elif line.startswith("SWEEP SRAM timing faults"):
                    run.sram_faults = int(line.split()[-1])
                elif line.startswith("SWEEP ERROR"):
                    run.errors.append(line.strip())
                elif line.startswith("SWEEP END"):
                    ended = True
            except (ValueError, KeyError, IndexError):
                run.errors.append(f"unreadable log line: {line.strip()}")
    if not ended:
        run.errors.append("no SWEEP END in the log")
    if len(run.insertion) != len(SRAM_WORDS):
        run.errors.append("no clock insertion figures of all six SRAMs in the log")
    if run.sram_faults is None:
        run.errors.append("no SRAM timing fault count in the log")
    elif run.sram_faults:
        run.errors.append(f"{run.sram_faults} timing faults at SRAM pins")


def read_dump(run, path):
    if not os.path.exists(path):
        run.errors.append("no memory dump")
        return
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in SRAM_WORDS:
                run.errors.append(f"unreadable dump line: {line.strip()}")
                return
            run.words[(fields[0], int(fields[1]))] = (fields[2].lower(), fields[3].lower())
    if len(run.words) != sum(SRAM_WORDS.values()):
        run.errors.append(f"dump holds {len(run.words)} words, not {sum(SRAM_WORDS.values())}")


def unknown(text):
    return re.search(r"[xz]", text, re.IGNORECASE) is not None


def check_reference(reference):
    """Checks the reference and gives each word the values that it holds in turn."""
    if reference.errors:
        return
    if not reference.targets:
        reference.errors.append("no target access found")
        return
    for access in reference.accesses:
        if access["kind"] == "x":
            reference.errors.append(f"unknown inputs at {access['sram']} at edge {access['edge']}")
            return
    reference.history = {key: [old] for key, (old, new) in reference.words.items()}
    for access in reference.accesses:
        if access["kind"] != "write":
            continue
        key = (access["sram"], int(access["address"], 16) % SRAM_WORDS[access["sram"]])
        mask = int(access["mask"], 16)
        value = (int(reference.history[key][-1], 16) & ~mask) | (int(access["data"], 16) & mask)
        reference.history[key].append(f"{value:016x}")
    for key, (old, new) in reference.words.items():
        if unknown(new) or reference.history[key][-1] != new:
            reference.errors.append(f"{key[0]}[{key[1]}] ends as {new}, its writes give {reference.history[key][-1]}")
            return
    for sram, _, address, data in reference.targets:
        old, new = reference.words[(sram, int(address, 16))]
        if new == old:
            reference.errors.append(f"target word {sram}[{int(address, 16)}] keeps its old value")


def target_outcome(run, target):
    sram, edge, address, data = target
    at_target = [a for a in run.accesses if a["sram"] == sram and a["edge"] == edge + 1]
    if not at_target:
        return "no access"
    access = at_target[0]
    if access["kind"] == "read":
        return "read"
    if access["kind"] != "write":
        return "unknown inputs"
    if access["address"] != address:
        return "write to another address"
    new = int(access["data"], 16) & int(access["mask"], 16)
    wanted = int(data, 16) & int(access["mask"], 16)
    if new == wanted:
        return "whole write"
    cleared = bin(wanted & ~new).count("1")
    other = bin(new & ~wanted).count("1")
    if other == 0:
        return f"write with {cleared} bits cleared"
    return f"write with {cleared + other} bits changed"


def judge(run, reference):
    """Fills run.errors and returns the outcome at the target SRAMs.

    Every word must hold its old value or one that it takes in the reference run: a whole write
    happened or it did not.
    """
    bad = [key for key, (old, new) in run.words.items() if unknown(new) or new not in reference.history[key]]
    for name, index in bad[:4]:
        old, new = run.words[(name, index)]
        run.errors.append(f"{name}[{index}] = {new}, old {old}, reference {reference.words[(name, index)][1]}")
    if len(bad) > 4:
        run.errors.append(f"{len(bad) - 4} more such words")
    unknown_access = [a for a in run.accesses if a["kind"] == "x"]
    if unknown_access:
        first = unknown_access[0]
        run.errors.append(f"unknown inputs at {first['sram']} at edge {first['edge']}")
        return "unknown SRAM inputs"
    outcomes = [target_outcome(run, target) for target in reference.targets]
    if len(outcomes) == 1:
        return outcomes[0]
    return ", ".join(f"{target[0]} {outcome}" for target, outcome in zip(reference.targets, outcomes))


def outcome_class(outcome):
    return re.sub(r"\d+ bits", "bits", outcome)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="mode", required=True)
    sdf = sub.add_parser("sdf", help="copy an SDF without the checks that these runs leave out")
    sdf.add_argument("--input", required=True)
    sdf.add_argument("--output", required=True)
    sdf.add_argument("--netlist", required=True, help="netlist whose instances the SDF must name")
    sweep = sub.add_parser("run", help="reference and sweep runs, with the table of outcomes")
    sweep.add_argument("--simulator", action="append", required=True, metavar="CORNER=COMMAND",
                       help="simulator command of one corner, plusargs are added")
    sweep.add_argument("--scenarios", nargs="+", default=SCENARIOS[:2], choices=SCENARIOS)
    sweep.add_argument("--from-ps", type=int, required=True)
    sweep.add_argument("--to-ps", type=int, required=True)
    sweep.add_argument("--step-ps", type=int, default=50)
    sweep.add_argument("--jobs", type=int, default=8)
    sweep.add_argument("--timeout", type=int, default=600, help="seconds a run")
    sweep.add_argument("--work", required=True)
    sweep.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.mode == "sdf":
        filter_sdf(args.input, args.output, args.netlist)
        return 0

    commands = dict(item.split("=", 1) for item in args.simulator)
    os.makedirs(args.work, exist_ok=True)
    start = time.monotonic()

    # References first: each gives its scenario's edge
    references = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(simulate, Run(corner, scenario), commands[corner], args.work, args.timeout): (corner, scenario)
                for corner in commands for scenario in args.scenarios}
        for job in concurrent.futures.as_completed(jobs):
            reference = job.result()
            check_reference(reference)
            references[jobs[job]] = reference

    points = []
    for (corner, scenario), reference in sorted(references.items()):
        if reference.errors:
            continue
        edge = reference.targets[0][1]
        for d_ps in range(args.from_ps, args.to_ps + 1, args.step_ps):
            points.append(Run(corner, scenario, edge, d_ps))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        finished = list(pool.map(lambda run: simulate(run, commands[run.corner], args.work, args.timeout), points))

    lines = []
    failed = 0
    table_file = open(os.path.join(args.work, "points.csv"), "w", newline="")
    table = csv.writer(table_file)
    table.writerow(["corner", "scenario", "d_ps", "verdict", "outcome", "faults"])
    for (corner, scenario), reference in sorted(references.items()):
        lines.append(f"{corner} corner, {scenario}: reference {reference.seconds:.1f} s")
        if reference.errors:
            failed += 1
            lines.append(f"  FAIL reference: {'; '.join(reference.errors)}")
            continue
        lines.append(f"  clk pin to SRAM clock pins {min(reference.insertion.values()):.3f} to "
                     f"{max(reference.insertion.values()):.3f} ns")
        for sram, edge, address, data in reference.targets:
            lines.append(f"  target {sram}[{int(address, 16)}] <= {data}, registered at clk edge {edge}")
        runs = [run for run in finished if run.corner == corner and run.scenario == scenario]
        # Consecutive points in one row: passing ones by outcome, failing ones together
        rows = []
        for run in runs:
            outcome = judge(run, reference) if not run.errors else "run failed"
            verdict = "FAIL" if run.errors else "pass"
            failed += bool(run.errors)
            table.writerow([corner, scenario, run.d_ps, verdict, outcome, "; ".join(run.errors)])
            key = verdict if run.errors else (verdict, outcome_class(outcome))
            if rows and rows[-1]["key"] == key:
                rows[-1]["last"] = run.d_ps
            else:
                rows.append({"key": key, "verdict": verdict, "first": run.d_ps, "last": run.d_ps, "outcomes": {},
                             "fault": run.errors[0] if run.errors else ""})
            counts = rows[-1]["outcomes"].setdefault(outcome_class(outcome), [])
            counts.extend(int(n) for n in re.findall(r"(\d+) bits", outcome))
        lines.append(f"  {'d (ns)':>14}  {'verdict':7}  outcome")
        for row in rows:
            details = []
            for outcome, counts in row["outcomes"].items():
                if counts and min(counts) != max(counts):
                    outcome = outcome.replace("bits", f"{min(counts)} to {max(counts)} bits")
                elif counts:
                    outcome = outcome.replace("bits", f"{counts[0]} bits")
                details.append(outcome)
            lines.append(f"  {row['first'] / 1000:5.2f} to {row['last'] / 1000:5.2f}  {row['verdict']:7}  "
                         f"{'; '.join(details)}")
            if row["fault"]:
                lines.append(f"  {'':14}  {'':7}  first fault: {row['fault']}")
        seconds = sorted(run.seconds for run in runs)
        if seconds:
            lines.append(f"  {len(runs)} points, {seconds[len(seconds) // 2]:.1f} s a run (median), "
                         f"{seconds[-1]:.1f} s at most")
    table_file.close()
    lines.append(f"reset sweep: {failed} failing runs, {time.monotonic() - start:.0f} s in all")
    lines.append("RESET SWEEP " + ("FAIL" if failed else "PASS"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
