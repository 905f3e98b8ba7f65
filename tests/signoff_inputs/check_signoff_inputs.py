#!/usr/bin/env python3
# Sign-off input check
"""Checks that `make signoff` from an empty build folder makes every built file
that the sign-off configurations read."""

import argparse
import re
import shutil
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

REMAKE = re.compile(r"Must remake target '([^']+)'")


def built_paths(value, found):
    """Collect every string under build/ in a parsed configuration."""
    if isinstance(value, dict):
        for item in value.values():
            built_paths(item, found)
    elif isinstance(value, list):
        for item in value:
            built_paths(item, found)
    elif isinstance(value, str) and value.startswith("build/"):
        found.add(value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", default=".", help="repository root")
    parser.add_argument("--target", default="signoff")
    parser.add_argument("--edit", nargs=2, metavar=("PATTERN", "REPLACEMENT"),
                        help="regular expression substitution applied to the copied Makefile")
    args = parser.parse_args()
    tree = Path(args.tree).resolve()

    # Gather the built files that the configurations read
    needed = set()
    configs = sorted((tree / "signoff").glob("*.toml"))
    if not configs:
        print(f"signoff-inputs: no configuration in {tree / 'signoff'}")
        return 1
    for config in configs:
        with open(config, "rb") as handle:
            built_paths(tomllib.load(handle), needed)
        print(f"signoff-inputs: read {config.relative_to(tree)}")
    if not needed:
        print("signoff-inputs: the configurations name no built file")
        return 1
    globbed = sorted(path for path in needed if any(c in path for c in "*?["))
    if globbed:
        print(f"signoff-inputs: cannot judge patterns: {' '.join(globbed)}")
        return 1

    # Copy the sources beside an empty build folder
    with tempfile.TemporaryDirectory(prefix="signoff_inputs_") as scratch:
        copy = Path(scratch) / "tree"
        shutil.copytree(tree, copy, symlinks=True,
                        ignore=shutil.ignore_patterns(".git", "build"))
        (copy / "build").mkdir()
        if args.edit:
            makefile = copy / "Makefile"
            text = makefile.read_text()
            edited, count = re.subn(args.edit[0], args.edit[1], text, flags=re.M)
            if count == 0:
                print(f"signoff-inputs: the edit '{args.edit[0]}' matches nothing in the Makefile")
                return 1
            makefile.write_text(edited)
            print(f"signoff-inputs: Makefile edited in {count} place(s)")

        # Ask make what it would remake
        run = subprocess.run(["make", "-n", "--debug=b", "--no-print-directory", args.target],
                             cwd=copy, capture_output=True, text=True,
                             env={"PATH": shutil.os.environ["PATH"], "HOME": scratch})
        if run.returncode != 0:
            print(run.stdout[-2000:])
            print(run.stderr[-2000:])
            print(f"signoff-inputs: make -n {args.target} ended with {run.returncode}")
            return 1
        remade = set()
        for line in run.stdout.splitlines():
            match = REMAKE.search(line)
            if match:
                target = Path(match.group(1))
                if target.is_absolute():
                    try:
                        target = target.relative_to(copy)
                    except ValueError:
                        continue
                remade.add(str(target))
    if not any(path.startswith("build/") for path in remade):
        print(f"signoff-inputs: make -n {args.target} remakes nothing under build/")
        return 1
    print(f"signoff-inputs: make -n {args.target} remakes {len(remade)} targets from an empty build folder")

    # Compare
    missing = sorted(needed - remade)
    for path in sorted(needed):
        print(f"signoff-inputs: {path}: {'NOT MADE' if path in missing else 'made'}")
    if missing:
        print(f"signoff-inputs: FAIL, {len(missing)} of {len(needed)} files that sign-off reads are not made by "
              f"make {args.target}")
        return 1
    print(f"signoff-inputs: PASS, make {args.target} makes all {len(needed)} files that sign-off reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
