#!/usr/bin/env python3
"""Print the constraint files that a sign-off configuration reads in one mode.

The hand-off resolves each mode's constraints from the same files as sign-off, so the list
is taken from the configuration's [[mode]] table rather than repeated in the makefile.
Paths are printed absolute, one a line, in the configuration's order."""
import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration (TOML)")
    parser.add_argument("--mode", required=True, help="mode name")
    parser.add_argument("--root", required=True, help="folder the configuration's paths count from")
    args = parser.parse_args()
    with open(args.config, "rb") as source:
        config = tomllib.load(source)
    modes = [mode for mode in config.get("mode", []) if mode.get("name") == args.mode]
    if len(modes) != 1:
        sys.exit(f"mode_sdc_files: {len(modes)} modes named {args.mode!r} in {args.config}")
    files = modes[0].get("sdc")
    if not isinstance(files, list) or not files or not all(isinstance(f, str) for f in files):
        sys.exit(f"mode_sdc_files: mode {args.mode!r} of {args.config} lists no constraint files")
    for name in files:
        path = Path(args.root, name).resolve()
        if not path.is_file():
            sys.exit(f"mode_sdc_files: {path} (mode {args.mode!r}) does not exist")
        print(path)


if __name__ == "__main__":
    main()
