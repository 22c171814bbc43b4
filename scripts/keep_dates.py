# Source dates by content

import hashlib
import json
import os
import sys

SOURCES = ("Makefile", "constraints", "designs", "flow", "rtl", "scripts", "signoff", "tb", "tests")


def content_hash(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_files(root):
    for name in SOURCES:
        top = os.path.join(root, name)
        if os.path.isfile(top):
            yield name
            continue
        for folder, _, files in os.walk(top):
            for file in files:
                yield os.path.relpath(os.path.join(folder, file), root)


def main():
    root = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else ".")
    record_path = os.path.join(root, "build", "source_dates.json")
    try:
        with open(record_path) as handle:
            record = json.load(handle)
    except FileNotFoundError:
        record = {}

    # Give back the last date seen to each file whose content is unchanged
    # A checkout or an undone edit gives a file a new date, and the flow, which compares dates, would then redo
    # every stage after it. A file with new content keeps its new date, which is then recorded.
    restored = 0
    changed = 0
    seen = {}
    for path in sorted(source_files(root)):
        full = os.path.join(root, path)
        if os.path.islink(full):
            continue
        digest = content_hash(full)
        mtime = os.stat(full).st_mtime_ns
        last = record.get(path)
        if last and last[0] == digest:
            if last[1] != mtime:
                os.utime(full, ns=(last[1], last[1]))
                restored += 1
            seen[path] = last
        else:
            if last:
                changed += 1
            seen[path] = [digest, mtime]

    os.makedirs(os.path.dirname(record_path), exist_ok=True)
    scratch = f"{record_path}.{os.getpid()}"
    with open(scratch, "w") as handle:
        json.dump(seen, handle, indent=0, sort_keys=True)
    os.replace(scratch, record_path)
    print(f"keep_dates: {len(seen)} sources, {restored} dates restored, {changed} changed since the last call")


if __name__ == "__main__":
    main()
