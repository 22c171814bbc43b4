#!/usr/bin/env python3
"""Run a command whose own process the kernel must not stop when memory runs out

    oom_guard.py COMMAND...

Every process that the command starts gets an OOM score adjustment 500 above the command's own (a process
may raise its adjustment but not lower it), so that, when the machine runs out of memory, the kernel stops
the largest of the command's helpers (on the top's sign-off run, a proof session of the mutant check, which
the check notes) before the command itself. The command's exit status is passed on.
"""
import os
import subprocess
import sys
import time

RAISE = 500


def children_of(parent):
    found = []
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stream:
                fields = stream.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        if int(fields[1]) == parent:
            found.append(int(entry))
    return found


def descendants(root):
    found, todo = [], [root]
    while todo:
        for child in children_of(todo.pop()):
            found.append(child)
            todo.append(child)
    return found


def set_adjustment(pid, value):
    try:
        with open(f"/proc/{pid}/oom_score_adj", "w") as stream:
            stream.write(str(value))
    except OSError:
        pass


def adjustment(pid):
    try:
        with open(f"/proc/{pid}/oom_score_adj") as stream:
            return int(stream.read())
    except (OSError, ValueError):
        return None


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    base = adjustment(os.getpid())
    helpers = min(1000, base + RAISE)
    process = subprocess.Popen(sys.argv[1:])
    print(f"oom_guard: process {process.pid} at {base}, its helpers at {helpers}", flush=True)
    while process.poll() is None:
        for pid in descendants(process.pid):
            if adjustment(pid) == base:
                set_adjustment(pid, helpers)
        time.sleep(0.5)
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
