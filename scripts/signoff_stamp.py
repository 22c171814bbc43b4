#!/usr/bin/env python3
"""Decide whether a level's whole sign-off run must be made again.

    signoff_stamp.py begin REPORT_DIR   record the inputs' content just before a sign-off run starts
    signoff_stamp.py check REPORT_DIR   exit 0 when the run in REPORT_DIR stands: a whole run, SIGNOFF PASS, and
                                        every input has the content that it had when the run was stamped
    signoff_stamp.py write REPORT_DIR   stamp a run that has ended (only a whole run with SIGNOFF PASS is stamped)

The inputs are the files that the sign-off report lists (report.json, "inputs"), whose content it gives as
SHA-256, and the project's files that the report does not list but the checks read: the sign-off
configurations, benches, test cases, designs, constraints, RTL and reference model. The stamp is
REPORT_DIR/stamp.json. The build stages are redone by content in the same way (scripts/keep_dates.py).

A run empties its folder, so begin writes REPORT_DIR.begin.json beside it: the time, the sign-off version, and
the content of the project's files and of every input that the folder's last report listed. write stamps the
run only when each of those inputs still has that content and every other input of the new report is older
than the begin time, so that a source changed while the run went on is not stamped as read.
"""
import hashlib
import json
import os
import subprocess
import sys
import time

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


def digest(root, listed):
    """Content of every listed input and project file, or None for a file that is gone."""
    inputs = {}
    for path in sorted(set(listed) | set(project_files(root))):
        full = os.path.join(root, path)
        inputs[path] = sha256(full) if os.path.isfile(full) else None
    version = subprocess.run(["signoff", "--version"], capture_output=True, text=True).stdout.strip()
    if not version:
        sys.exit("signoff_stamp: 'signoff --version' printed nothing")
    return {"signoff": version, "inputs": inputs}


def changed_since_begin(root, begin, end):
    """Inputs whose content or date shows a change after the begin record, and a changed sign-off version."""
    changed = [path for path in sorted(begin["inputs"])
               if path in end["inputs"] and begin["inputs"][path] != end["inputs"][path]]
    for path in sorted(set(end["inputs"]) - set(begin["inputs"])):
        full = os.path.join(root, path)
        if not os.path.isfile(full) or os.path.getmtime(full) > begin["time"]:
            changed.append(path)
    if begin["signoff"] != end["signoff"]:
        changed.append("signoff version")
    return changed


def load(path):
    with open(path) as stream:
        return json.load(stream)


def whole_pass(report):
    return report.get("verdict") == "PASS" and not report.get("not_run")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("begin", "check", "write"):
        sys.exit(__doc__)
    action, folder = sys.argv[1], sys.argv[2].rstrip("/")
    root = os.getcwd()
    report_file = os.path.join(folder, "report.json")
    stamp_file = os.path.join(folder, "stamp.json")
    begin_file = folder + ".begin.json"
    if action == "begin":
        if os.path.exists(begin_file):
            os.remove(begin_file)
        os.makedirs(os.path.dirname(os.path.abspath(begin_file)), exist_ok=True)
        listed = []
        if os.path.isfile(report_file):
            listed = load(report_file).get("inputs", [])
        # The time is taken first, so that a file written while the digest is taken counts as changed
        started = time.time()
        record = digest(root, listed)
        record["time"] = started
        with open(begin_file, "w") as stream:
            json.dump(record, stream, indent=1, sort_keys=True)
        print(f"signoff_stamp: {begin_file} written ({len(record['inputs'])} inputs)")
        return
    if not os.path.isfile(report_file):
        print(f"signoff_stamp: {report_file} missing: run")
        sys.exit(1)
    report = load(report_file)
    if action == "write":
        if not whole_pass(report):
            print(f"signoff_stamp: {folder}: verdict {report.get('verdict')}, not stamped")
            sys.exit(0)
        if not os.path.isfile(begin_file):
            print(f"signoff_stamp: {begin_file} missing, so the inputs at the run's start are not known: not stamped")
            sys.exit(0)
        begin = load(begin_file)
        end = digest(root, report["inputs"])
        changed = changed_since_begin(root, begin, end)
        if changed:
            print(f"signoff_stamp: {folder}: {len(changed)} inputs changed while the run went on, first "
                  f"{changed[0]}: not stamped")
            sys.exit(0)
        with open(stamp_file, "w") as stream:
            json.dump(end, stream, indent=1, sort_keys=True)
        os.remove(begin_file)
        print(f"signoff_stamp: {folder} stamped")
        return
    if not whole_pass(report):
        print(f"signoff_stamp: {folder}: verdict {report.get('verdict')}: run")
        sys.exit(1)
    if not os.path.isfile(stamp_file):
        print(f"signoff_stamp: {stamp_file} missing: run")
        sys.exit(1)
    stamp = load(stamp_file)
    now = digest(root, report["inputs"])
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
