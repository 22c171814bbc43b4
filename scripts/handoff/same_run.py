#!/usr/bin/env python3
"""Check that a level's sign-off run judged the layout and constraints that are there now.

Usage: same_run.py REPORT_DIR   (from the project's root)

The hand-off takes its SPEF and SDC from the sign-off run in REPORT_DIR, so every built result and constraint
file that the run's report.json lists must have the SHA-256 that the run recorded. RTL and bench changes after
the run do not stop the hand-off, because they change no view.
"""
import hashlib
import json
import os
import sys

CHECKED = ("build/", "constraints/")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    with open(os.path.join(folder, "report.json")) as stream:
        report = json.load(stream)
    inputs = {path: digest for path, digest in report["inputs"].items() if path.startswith(CHECKED)}
    if not any(path.endswith(".odb") for path in inputs):
        sys.exit(f"same_run: FAIL, {folder}/report.json lists no database")
    changed = []
    for path, digest in sorted(inputs.items()):
        now = sha256(path) if os.path.isfile(path) else "missing"
        print(f"same_run: {path} {'as judged' if now == digest else 'CHANGED'}")
        if now != digest:
            changed.append(path)
    if changed:
        sys.exit(f"same_run: FAIL, {len(changed)} of {len(inputs)} inputs differ from the sign-off run in {folder}, "
                 f"first {changed[0]}")
    print(f"same_run: PASS, the sign-off run in {folder} (verdict {report.get('verdict')}) judged these "
          f"{len(inputs)} files")


if __name__ == "__main__":
    main()
