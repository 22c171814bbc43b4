#!/usr/bin/env python3
"""Decide whether a level's whole sign-off run must be made again.

    signoff_stamp.py check REPORT_DIR   exit 0 when the run in REPORT_DIR stands: a whole run, SIGNOFF PASS, and
                                        every input has the content that it had when the run was stamped
    signoff_stamp.py write REPORT_DIR   stamp a run that has ended (only a whole run with SIGNOFF PASS is stamped)

The inputs are the files that the sign-off report lists (report.json, "inputs"), whose content it gives as
SHA-256, and the project's files that the report does not list but the checks read: the sign-off
configurations, benches, test cases, designs, constraints, RTL and reference model. The stamp is
REPORT_DIR/stamp.json. The build stages are redone by content in the same way (scripts/keep_dates.py).
"""
import hashlib
import json
import os
import subprocess
import sys

PROJECT_DIRS = ["signoff", "tb", "tests", "designs", "constraints", "rtl", "model"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def project_files(root):
    files = []
    for top in PROJECT_DIRS:
        for folder, dirs, names in os.walk(os.path.join(root, top)):
            dirs[:] = sorted(d for d in dirs if d != "__pycache__")
            for name in sorted(names):
                if name.endswith(".pyc"):
                    continue
                files.append(os.path.relpath(os.path.join(folder, name), root))
    return files


def digest(root, report):
    """Content of every input, or None for a file that is gone."""
    inputs = {}
    for path in sorted(set(report["inputs"]) | set(project_files(root))):
        full = os.path.join(root, path)
        inputs[path] = sha256(full) if os.path.isfile(full) else None
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True).stdout.strip()
    return {"signoff": version, "inputs": inputs}


def whole_pass(report):
    return report.get("verdict") == "PASS" and not report.get("not_run")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("check", "write"):
        sys.exit(__doc__)
    action, folder = sys.argv[1], sys.argv[2]
    root = os.getcwd()
    report_file = os.path.join(folder, "report.json")
    stamp_file = os.path.join(folder, "stamp.json")
    if not os.path.isfile(report_file):
        print(f"signoff_stamp: {report_file} missing: run")
        sys.exit(1)
    with open(report_file) as stream:
        report = json.load(stream)
    if action == "write":
        if not whole_pass(report):
            print(f"signoff_stamp: {folder}: verdict {report.get('verdict')}, not stamped")
            sys.exit(0)
        with open(stamp_file, "w") as stream:
            json.dump(digest(root, report), stream, indent=1, sort_keys=True)
        print(f"signoff_stamp: {folder} stamped")
        return
    if not whole_pass(report):
        print(f"signoff_stamp: {folder}: verdict {report.get('verdict')}: run")
        sys.exit(1)
    if not os.path.isfile(stamp_file):
        print(f"signoff_stamp: {stamp_file} missing: run")
        sys.exit(1)
    with open(stamp_file) as stream:
        stamp = json.load(stream)
    now = digest(root, report)
    changed = [path for path in sorted(set(stamp["inputs"]) | set(now["inputs"]))
               if stamp["inputs"].get(path) != now["inputs"].get(path)]
    if stamp["signoff"] != now["signoff"]:
        changed.append("signoff version")
    if changed:
        print(f"signoff_stamp: {folder}: {len(changed)} inputs changed, first {changed[0]}: run")
        sys.exit(1)
    print(f"signoff_stamp: {folder}: SIGNOFF PASS on the same inputs stands")


if __name__ == "__main__":
    main()
