#!/usr/bin/env python3
"""RTL file list of one level"""

import glob
import json
import os
import sys

FOLDERS = {"tpg_slice": ["rtl/common", "rtl/slice"], "tpg_top": ["rtl/common", "rtl/top"]}

# The top reads the hardened slice from its timing view, not from its RTL
HARDENED = {"tpg_slice": [], "tpg_top": ["rtl/slice/"]}


def main():
    level = sys.argv[1]
    if level not in FOLDERS:
        sys.exit(f"rtl_files: unknown level {level}")

    # Take the level's own design file, then the project's
    for path in (f"designs/{level}.json", "design.json"):
        if os.path.exists(path):
            with open(path) as handle:
                files = json.load(handle)["files"]
            print(f"rtl_files: {len(files)} files from {path}", file=sys.stderr)
            break
    else:
        files = sorted(f for folder in FOLDERS[level] for f in glob.glob(f"{folder}/*.v"))
        print(f"rtl_files: {len(files)} files from {', '.join(FOLDERS[level])}", file=sys.stderr)

    files = [f for f in files if not any(f.startswith(folder) for folder in HARDENED[level])]

    # Fail on an empty or broken list
    missing = [f for f in files if not os.path.exists(f)]
    if not files or missing:
        sys.exit(f"rtl_files: no RTL for {level}, or missing files {missing}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
