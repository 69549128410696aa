#!/usr/bin/env python3
"""Digests of the frozen database's views, for an exact rebuild."""

import argparse
import hashlib
import struct
import sys

# GDS records that carry the time of writing: BGNLIB and BGNSTR
GDS_DATED = (0x01, 0x05)


def gds_digest(path):
    """SHA-256 of a GDS stream with its write times left out."""
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        data = source.read()
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[at:at + 4])
        if length < 4:
            break
        body = data[at + 4:at + length]
        digest.update(struct.pack(">HH", length, kind))
        if kind >> 8 not in GDS_DATED:
            digest.update(body)
        at += length
    if at + 4 > len(data) and at != len(data) and data[at:].strip(b"\0"):
        sys.exit(f"frozen_digest: FAIL: {path} ends inside a record")
    return digest.hexdigest()


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest", help="file of 'digest name' lines")
    parser.add_argument("files", nargs="+", help="views, named in the manifest by their file name")
    parser.add_argument("--write", action="store_true", help="write the manifest instead of checking it")
    parser.add_argument("--target", default="make frozen-manifest", help="the command named in a written manifest")
    args = parser.parse_args()

    digests = {path.rsplit("/", 1)[-1]: file_digest(path) for path in args.files}
    if args.write:
        with open(args.manifest, "w") as target:
            target.write(f"# Written by scripts/frozen_digest.py ({args.target}); GDS without its write times\n")
            for name, digest in digests.items():
                target.write(f"{digest}  {name}\n")
        print(f"frozen_digest: wrote {args.manifest}")
        return

    expected = {}
    with open(args.manifest) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            digest, name = line.split()
            expected[name] = digest
    failures = 0
    for name, digest in digests.items():
        if name not in expected:
            print(f"FAIL {name}: not in {args.manifest}")
            failures += 1
        elif expected[name] != digest:
            print(f"FAIL {name}: {digest[:16]} differs from the frozen {expected[name][:16]}")
            failures += 1
        else:
            print(f"PASS {name}: {digest[:16]} as frozen")
    missing = sorted(set(expected) - set(digests))
    for name in missing:
        print(f"FAIL {name}: in the manifest but not given")
        failures += 1
    if failures:
        sys.exit(f"frozen_digest: FAIL: {failures} of {len(expected)} views differ from the frozen block")
    print(f"frozen_digest: PASS: all {len(expected)} views as frozen")


if __name__ == "__main__":
    main()
