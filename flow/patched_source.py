#!/usr/bin/env python3
"""A copy of the RTL, bench, model and cases with one or more patches applied in order, and its design file.

The copy is made under build/, so that rtl/, tb/ and model/ keep the frozen release. The
cases are written again by the patched model. The design file names the copy's files from
the project's root, where the sign-off command runs, and points the bench at the copy's
cases through the CASE_DIR define.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys

FOLDERS = ["rtl", "tb", "model", "tests"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patches", nargs="+")
    parser.add_argument("out")
    args = parser.parse_args()

    root = os.getcwd()
    source = os.path.join(args.out, "src")
    if os.path.exists(source):
        shutil.rmtree(source)
    os.makedirs(source)
    for folder in FOLDERS:
        shutil.copytree(folder, os.path.join(source, folder),
                        ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
    shutil.copy("design.json", source)

    # PATCHES
    for path in args.patches:
        with open(path) as patch:
            result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", source],
                                    stdin=patch, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"patched_source: {path} does not apply\n{result.stdout}{result.stderr}")
        rejects = [f for folder, _, files in os.walk(source) for f in files if f.endswith((".rej", ".orig"))]
        if rejects:
            sys.exit(f"patched_source: rejected or fuzzy hunks of {path}: {rejects}")

    # CASES
    result = subprocess.run([sys.executable, "model/make_cases.py"], cwd=source, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"patched_source: the patched model did not write the cases\n{result.stdout}{result.stderr}")

    # DESIGN FILE
    design = json.load(open(os.path.join(source, "design.json")))
    prefix = os.path.relpath(source, root)

    def moved(path):
        return os.path.join(prefix, path) if os.path.exists(os.path.join(source, path)) else path

    design["files"] = [moved(f) for f in design["files"]]
    design["inc"] = [moved(f) for f in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(f) for f in bench["files"]]
    bench["inc"] = [moved(f) for f in bench["inc"]]
    bench["data"] = [moved(f) for f in bench["data"]]
    bench["defines"] = {"CASE_DIR": f'"{prefix}/tests/cases/"'}
    design["model"] = moved(design["model"])
    with open(os.path.join(args.out, "design.json"), "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"patched_source: {' '.join(args.patches)} applied in {source}, cases written, {args.out}/design.json")


if __name__ == "__main__":
    main()
