#!/usr/bin/env python3
# ============================================================================
# eco_source.py : patched copy of the design and bench for an ECO
# ============================================================================
"""Copy rtl/, tb/ and design.json into a folder under the build folder,
apply an ECO's patches to the copy with patch -p1, and point the copy's
design.json and bench includes at the copied files.

The frozen files are only read. Paths in the written design.json are
relative to the project's root, as in the original, so that sign-off and
make read the copy from the root.
"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

COPIED = ("rtl", "tb")


def relocate(path, prefix):
    """Gives a design.json path inside the copy, if the copy holds it."""
    first = pathlib.PurePosixPath(path).parts[0] if path else ""
    if first in COPIED:
        return f"{prefix}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the root")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply, in order")
    parser.add_argument("--root", default=".", help="project root")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    out = pathlib.Path(args.out)
    if out.is_absolute():
        sys.exit(f"eco_source: --out must be relative to the root: {out}")
    target = root / out
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in COPIED:
        shutil.copytree(root / name, target / name)
    shutil.copy(root / "design.json", target / "design.json")

    for patch in args.patch:
        result = subprocess.run(
            ["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch", "-d", str(target),
             "-i", str((root / patch).resolve())],
            capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco_source: {patch} does not apply")
        if re.search(r"(?m)^Hunk .* (succeeded at .*offset|with fuzz)", result.stdout):
            sys.exit(f"eco_source: {patch} applies only with an offset or fuzz")

    design = json.loads((target / "design.json").read_text())
    prefix = out.as_posix()
    design["files"] = [relocate(f, prefix) for f in design["files"]]
    design["inc"] = [relocate(f, prefix) for f in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [relocate(f, prefix) for f in bench["files"]]
    bench["inc"] = [relocate(f, prefix) for f in bench.get("inc", [])]
    (target / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    # The bench includes its run file by its path from the root.
    count = 0
    for source in sorted((target / "tb").glob("*.sv")):
        text = source.read_text()
        new, n = re.subn(r'`include "tb/', f'`include "{prefix}/tb/', text)
        if n:
            source.write_text(new)
            count += n
    if count == 0:
        sys.exit("eco_source: no bench include was relocated")

    missing = [f for f in design["files"] + bench["files"] if not (root / f).exists()]
    if missing:
        sys.exit(f"eco_source: files missing from the copy: {missing}")
    print(f"ECO source {prefix}: {len(args.patch)} patches, {len(design['files'])} design files, "
          f"{len(bench['files'])} bench files")


if __name__ == "__main__":
    main()
