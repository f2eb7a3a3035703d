#!/usr/bin/env python3
"""Copy of source folders with patches applied exactly."""

import argparse
import os
import re
import shutil
import subprocess
import sys

# Lines of the patch tool's report that mean a hunk did not land exactly where its diff says
INEXACT = re.compile(r"offset|fuzz|FAILED|reject|Reversed|Skipping|malformed|garbage|can't find file", re.IGNORECASE)


def say(text):
    print(f"apply_patches: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--copy", action="append", required=True, help="folder of the project to copy; repeat")
    parser.add_argument("--patch", action="append", required=True, help="unified diff for patch -p1; repeat")
    parser.add_argument("--out", required=True, help="folder that receives the patched copies")
    options = parser.parse_args()

    # Check the inputs
    if shutil.which("patch") is None:
        say("FAIL, the patch command is not installed")
        return 2
    for path in options.copy:
        if not os.path.isdir(path):
            say(f"FAIL, {path} does not exist")
            return 2
    for path in options.patch:
        if not os.path.isfile(path):
            say(f"FAIL, {path} does not exist")
            return 2

    # Copy into a fresh folder beside the result
    staging = options.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    for path in options.copy:
        shutil.copytree(path, os.path.join(staging, os.path.basename(path.rstrip("/"))))
    say(f"copied {', '.join(options.copy)} into {staging}")

    # Apply each patch with no fuzz, and refuse any offset or rejected hunk
    for path in options.patch:
        with open(path) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                     "--reject-file=-", "-d", staging], stdin=handle, capture_output=True, text=True)
        report = (result.stdout + result.stderr).splitlines()
        patched = [line for line in report if line.startswith("patching file ")]
        inexact = [line for line in report if INEXACT.search(line)]
        for line in report:
            print(f"  {line}")
        if result.returncode != 0 or inexact or not patched:
            shutil.rmtree(staging, ignore_errors=True)
            reason = inexact[0] if inexact else (f"exit code {result.returncode}" if result.returncode else "no file patched")
            say(f"FAIL, {path} does not apply cleanly: {reason}")
            return 1
        say(f"{path}: {len(patched)} files patched exactly")

    # Replace the previous copy
    shutil.rmtree(options.out, ignore_errors=True)
    os.rename(staging, options.out)
    say(f"PASS, {len(options.patch)} patches applied in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
