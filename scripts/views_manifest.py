#!/usr/bin/env python3
# usage: scripts/views_manifest.py [--views DIR] [--work DIR] [--out FILE] LEVEL...
import argparse
import hashlib
import sys
from pathlib import Path

SUFFIXES = [".gds", ".lef", "_slow.lib", "_typical.lib", "_fast.lib", ".v", "_physical.v", ".spef", "_func.sdc",
            "_shift.sdc"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(prog="views_manifest.py")
    parser.add_argument("--views", default="build/views", type=Path)
    parser.add_argument("--work", default="build/views-work", type=Path)
    parser.add_argument("--out", type=Path)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    out = args.out or args.views / "manifest.tsv"

    rows = []
    problems = []
    for level in args.levels:
        log = args.work / level / "commands.tsv"
        commands = {}
        if log.is_file():
            for line in log.read_text().splitlines():
                file, command, note = line.split("\t")
                commands[Path(file).name] = (command, note)
        else:
            problems.append(f"{log}: no record of the commands")

        for suffix in SUFFIXES:
            path = args.views / level / (level + suffix)
            if not path.is_file():
                problems.append(f"{path}: missing")
                continue
            if path.stat().st_size == 0:
                problems.append(f"{path}: empty")
                continue
            if path.name not in commands:
                problems.append(f"{path}: no command recorded")
                continue
            command, note = commands[path.name]
            rows.append([f"{level}/{path.name}", str(path.stat().st_size), digest(path), command, note])

    if problems:
        for problem in problems:
            print(f"views_manifest: {problem}", file=sys.stderr)
        print(f"views_manifest: FAIL, {out} not written", file=sys.stderr)
        return 1

    lines = ["\t".join(["file", "bytes", "sha256", "command", "note"])]
    lines += ["\t".join(row) for row in rows]
    out.write_text("\n".join(lines) + "\n")
    print(f"views_manifest: {len(rows)} views in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
