#!/usr/bin/env python3
"""Test of scripts/signoff_stamp.py on a small project that this script writes in a temporary folder.

Each case plays one sign-off run: begin, the run (which empties the report folder and writes report.json),
then write and check. A run whose input changed while it went on must not be stamped, and one whose inputs
stayed as they were must be. Needs 'signoff --version', as the stamp does. Prints one line a case and exits 1
when any case gives another result than the one expected.
"""
import json
import os
import shutil
import subprocess
import sys
import tempfile

# STAMP_SCRIPT names another version of the script to test, such as an older one that must fail
STAMP = os.environ.get("STAMP_SCRIPT") or os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff_stamp.py")
REPORT = "build/signoff/level"


def stamp(root, action):
    result = subprocess.run([sys.executable, STAMP, action, REPORT], cwd=root, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip()


def write_file(root, path, text):
    full = os.path.join(root, path)
    os.makedirs(os.path.dirname(full), exist_ok=True)
    with open(full, "w") as stream:
        stream.write(text)


def sign_off(root, inputs, verdict="PASS"):
    """What a sign-off run leaves: an emptied folder with its report"""
    folder = os.path.join(root, REPORT)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    report = {"verdict": verdict, "not_run": [], "inputs": inputs}
    with open(os.path.join(folder, "report.json"), "w") as stream:
        json.dump(report, stream)


def project(root):
    write_file(root, "rtl/unit.sv", "module unit; endmodule\n")
    write_file(root, "constraints/unit.sdc", "create_clock -period 1000 [get_ports clk]\n")
    write_file(root, "build/unit/6_final.odb", "database\n")


def case_unchanged(root):
    stamp(root, "begin")
    sign_off(root, ["build/unit/6_final.odb", "rtl/unit.sv"])
    return stamp(root, "write"), stamp(root, "check")


def case_source_edited(root):
    stamp(root, "begin")
    write_file(root, "rtl/unit.sv", "module unit(input a); endmodule\n")
    sign_off(root, ["build/unit/6_final.odb", "rtl/unit.sv"])
    return stamp(root, "write"), stamp(root, "check")


def case_new_input_written(root):
    stamp(root, "begin")
    write_file(root, "build/unit/6_final.gds", "layout\n")
    sign_off(root, ["build/unit/6_final.odb", "build/unit/6_final.gds", "rtl/unit.sv"])
    return stamp(root, "write"), stamp(root, "check")


def case_no_begin(root):
    sign_off(root, ["build/unit/6_final.odb", "rtl/unit.sv"])
    return stamp(root, "write"), stamp(root, "check")


def case_failed_run(root):
    stamp(root, "begin")
    sign_off(root, ["build/unit/6_final.odb", "rtl/unit.sv"], verdict="FAIL")
    return stamp(root, "write"), stamp(root, "check")


def case_edit_after_stamp(root):
    stamp(root, "begin")
    sign_off(root, ["build/unit/6_final.odb", "rtl/unit.sv"])
    stamp(root, "write")
    write_file(root, "constraints/unit.sdc", "create_clock -period 900 [get_ports clk]\n")
    return stamp(root, "write"), stamp(root, "check")


# Each case: its function, whether write must stamp, and the exit status that check must give
CASES = [
    ("inputs unchanged", case_unchanged, True, 0),
    ("RTL edited while the run went on", case_source_edited, False, 1),
    ("a listed input written while the run went on", case_new_input_written, False, 1),
    ("no begin record", case_no_begin, False, 1),
    ("run failed", case_failed_run, False, 1),
    ("constraint edited after the stamp, then write again without begin", case_edit_after_stamp, False, 1),
]


def main():
    failures = 0
    for name, function, stamped_expected, check_expected in CASES:
        root = tempfile.mkdtemp(prefix="stamp_test_")
        try:
            project(root)
            (_, write_text), (check_status, check_text) = function(root)
            stamped = write_text == f"signoff_stamp: {REPORT} stamped"
            good = stamped == stamped_expected and check_status == check_expected
            print(f"{'pass' if good else 'FAIL'} {name}: write said '{write_text}'; check exited {check_status}")
            failures += 0 if good else 1
        finally:
            shutil.rmtree(root)
    print(f"test_signoff_stamp: {len(CASES) - failures} of {len(CASES)} cases as expected")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
