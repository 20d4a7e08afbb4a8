#!/usr/bin/env python3
"""Revision B sources: rtl/, tb/ and designs/ copied under a build folder, with the ECO patches applied."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

COPIED = ("rtl", "tb", "designs")
PATH_KEYS = ("files", "inc", "verilog")


def build(tree, patches):
    if tree.exists():
        shutil.rmtree(tree)
    tree.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, tree / folder)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-r", "-", "--fuzz=0",
                                 "-d", str(tree), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True, env={**os.environ, "LC_ALL": "C"})
        print(result.stdout, end="")

        # patch names a hunk only when it fails or lands at an offset. The partial tree is removed,
        # so that no check reads it.
        if result.returncode or "Hunk #" in result.stdout:
            shutil.rmtree(tree)
            sys.exit(f"{patch} does not apply exactly to the base sources; make it again from the patched files\n"
                     f"{result.stderr}")

    # The designs name the patched copies, from the repository's root as the signoff command reads them.
    for design_file in sorted((tree / "designs").glob("*.json")):
        design = json.loads(design_file.read_text())
        for table in (design, design.get("bench") or {}):
            for key in PATH_KEYS:
                if isinstance(table.get(key), list):
                    table[key] = [str(tree / path) if (tree / path).exists() else path for path in table[key]]
        design_file.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", type=Path, help="folder to make, relative to the repository's root")
    parser.add_argument("patches", nargs="*", help="applied in this order with patch -p1")
    parser.add_argument("--files", metavar="DESIGN", help="print the RTL files of a design of the tree and stop")
    args = parser.parse_args()
    if args.files:
        print(" ".join(json.loads((args.tree / "designs" / f"{args.files}.json").read_text())["files"]))
        return
    build(args.tree, args.patches)


if __name__ == "__main__":
    main()
