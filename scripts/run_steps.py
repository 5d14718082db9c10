#!/usr/bin/env python3
"""Run make steps in groups, side by side within a memory bound.

Groups run one after the other. In a group, steps joined by a comma form a
lane and run one after the other; lanes joined by a plus run side by side.
Each step declares its peak memory in the step memory table. A step starts
only when the declared memory of the steps running beside it and its own fit
in the bound; a step declared at the bound or above runs with nothing beside
it. Steps start in the order in which they become ready, and a later step
never passes one that waits for memory.

Each step's output goes to its own log in the steps folder and is printed
when the step ends, with the step's measured peak: the resident memory of its
process tree, sampled every two seconds. Each group ends with the peak of
the memory that its steps held together and of the memory in use on the
machine. The last line counts the steps; the exit status is 1 when a step
failed or none ran. Every step runs, whatever the steps before it gave.
"""

import argparse
import fnmatch
import os
import subprocess
import sys
import time

SAMPLE_S = 2.0
PAGE = os.sysconf("SC_PAGE_SIZE")


def read_table(path):
    """Return [(pattern, MiB)] from the step memory table."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: expected a step pattern and MiB, got: {line}")
            rows.append((fields[0], int(fields[1])))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def declared(table, step):
    for pattern, mebibytes in table:
        if fnmatch.fnmatchcase(step, pattern):
            return mebibytes
    sys.exit(f"step memory table: no row matches step {step}")


def processes():
    """Return {pid: (ppid, resident bytes)} for every readable process."""
    found = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                ppid = int(handle.read().rsplit(")", 1)[1].split()[1])
            with open(f"/proc/{name}/statm") as handle:
                resident = int(handle.read().split()[1]) * PAGE
        except (OSError, IndexError, ValueError):
            continue
        found[int(name)] = (ppid, resident)
    return found


def tree_bytes(table, root):
    children = {}
    for pid, (ppid, _) in table.items():
        children.setdefault(ppid, []).append(pid)
    total, todo = 0, [root]
    while todo:
        pid = todo.pop()
        if pid in table:
            total += table[pid][1]
        todo.extend(children.get(pid, []))
    return total


def memory_in_use():
    info = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":", 1)
            info[key] = int(value.split()[0]) * 1024
    return info["MemTotal"] - info["MemAvailable"], info["MemTotal"]


def mb(count):
    return count // (1 << 20)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--bound", type=int, required=True, help="MiB")
    parser.add_argument("--make", required=True)
    parser.add_argument("groups", nargs="+")
    args = parser.parse_args()
    if args.bound <= 0:
        sys.exit("run_steps: the memory bound must be above zero")
    table = read_table(args.table)
    os.makedirs(args.dir, exist_ok=True)
    for name in os.listdir(args.dir):
        os.remove(os.path.join(args.dir, name))

    groups = []
    for group in args.groups:
        lanes = [lane.split(",") for lane in group.split("+")]
        if any(not step for lane in lanes for step in lane):
            sys.exit(f"run_steps: empty step in group {group}")
        for lane in lanes:
            for step in lane:
                declared(table, step)
        groups.append(lanes)
    names = [step for lanes in groups for lane in lanes for step in lane]
    if len(names) != len(set(names)):
        sys.exit("run_steps: a step is named twice")

    verdicts = {}
    for index, lanes in enumerate(groups, 1):
        group_start = time.time()
        ready = [(lane, 0) for lane in range(len(lanes))]
        running = {}
        steps_peak = machine_peak = 0
        total = memory_in_use()[1]
        while ready or running:
            while ready:
                lane, position = ready[0]
                step = lanes[lane][position]
                need = min(declared(table, step), args.bound)
                held = sum(entry["need"] for entry in running.values())
                if running and held + need > args.bound:
                    break
                ready.pop(0)
                print(f"== {args.name} step {step} started", flush=True)
                log = open(os.path.join(args.dir, f"{step}.log"), "w")
                child = subprocess.Popen([args.make, "--no-print-directory", step],
                                         stdout=log, stderr=subprocess.STDOUT)
                running[child.pid] = {"child": child, "step": step, "lane": lane,
                                      "position": position, "need": need,
                                      "log": log, "start": time.time(), "peak": 0}
            time.sleep(SAMPLE_S)
            snapshot = processes()
            together = 0
            for entry in running.values():
                held = tree_bytes(snapshot, entry["child"].pid)
                entry["peak"] = max(entry["peak"], held)
                together += held
            steps_peak = max(steps_peak, together)
            machine_peak = max(machine_peak, memory_in_use()[0])
            for pid in [pid for pid, entry in running.items() if entry["child"].poll() is not None]:
                entry = running.pop(pid)
                entry["log"].close()
                step = entry["step"]
                verdict = "passed" if entry["child"].returncode == 0 else "FAILED"
                verdicts[step] = verdict
                with open(os.path.join(args.dir, f"{step}.verdict"), "w") as handle:
                    handle.write(verdict + "\n")
                with open(os.path.join(args.dir, f"{step}.log")) as handle:
                    for line in handle:
                        sys.stdout.write(f"[{step}] {line}" if line.endswith("\n") else f"[{step}] {line}\n")
                over = "" if mb(entry["peak"]) <= entry["need"] else ", above its declared"
                print(f"== {args.name} step {step} {verdict} in {int(time.time() - entry['start'])} s, "
                      f"peak {mb(entry['peak'])} MiB (declared {entry['need']} MiB{over})", flush=True)
                if entry["position"] + 1 < len(lanes[entry["lane"]]):
                    ready.append((entry["lane"], entry["position"] + 1))
        print(f"== {args.name} group {index} of {len(groups)} ended in {int(time.time() - group_start)} s: "
              f"steps held at most {mb(steps_peak)} MiB together, memory in use at most "
              f"{mb(machine_peak)} of {mb(total)} MiB, bound {args.bound} MiB", flush=True)

    passed = sum(1 for verdict in verdicts.values() if verdict == "passed")
    failed = len(verdicts) - passed
    print(f"{args.name}: {passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
