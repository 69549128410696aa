#!/usr/bin/env python3
"""Manifest of a hand-off folder: every file with its size and checksum, and the sources."""

import argparse
import glob
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--level", required=True, help="sign-off level the views belong to")
    parser.add_argument("--sources", required=True,
                        help="file of role, path and the copy the views were made from, one source a line")
    parser.add_argument("--optional", action="append", default=[], metavar="ROLE=PATTERN",
                        help="optional source, listed as absent when no file matches; empty when not for this level")
    args = parser.parse_args()

    # List the sources by the copies that the views were made from, then
    # the optional ones, which may be absent
    rows = []
    with open(args.sources) as listing:
        for line in listing:
            if line.strip():
                role, path, copy = line.rstrip("\n").split("\t")
                if not os.path.isfile(copy):
                    sys.exit(f"handoff_manifest: FAIL: the copy {copy} of source {role} is gone")
                rows.append((role, path, str(os.path.getsize(copy)), sha256(copy)))
    for option in args.optional:
        role, pattern = option.split("=", 1)
        matches = sorted(glob.glob(pattern)) if pattern else []
        if not matches:
            rows.append((role, pattern or "-", "absent" if pattern else "not for this level", "-"))
        for path in matches:
            rows.append((role, path, str(os.path.getsize(path)), sha256(path)))
    with open(os.path.join(args.folder, "sources.tsv"), "w") as out:
        out.write(f"# Sources of the {args.level} hand-off views, written by scripts/handoff_manifest.py\n")
        out.write("role\tpath\tbytes\tsha256\n")
        for row in rows:
            out.write("\t".join(row) + "\n")

    # List every file of the folder but the manifest itself
    names = sorted(name for name in os.listdir(args.folder)
                   if os.path.isfile(os.path.join(args.folder, name)) and name != "manifest.tsv")
    if not names:
        sys.exit(f"handoff_manifest: FAIL: {args.folder} holds no file")
    with open(os.path.join(args.folder, "manifest.tsv"), "w") as out:
        out.write(f"# Files of the {args.level} hand-off views, written by scripts/handoff_manifest.py\n")
        out.write("file\tbytes\tsha256\n")
        for name in names:
            path = os.path.join(args.folder, name)
            out.write(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\n")
            print(f"{name:28s} {os.path.getsize(path):>12d}")
    absent = [row[0] for row in rows if row[3] == "-"]
    print(f"Manifest: {len(names)} files in {args.folder}"
          + (f"; optional sources not handed off: {', '.join(absent)}" if absent else ""))


if __name__ == "__main__":
    main()
