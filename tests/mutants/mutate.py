#!/usr/bin/env python3
"""Mutated copy of the RTL"""

import argparse
import json
import os
import shutil
import sys


def fail(text):
    sys.exit("mutate: FAIL: " + text)


def load(path, name):
    mutants = json.load(open(path))["mutants"]
    for mutant in mutants:
        if mutant["name"] == name:
            return mutant
    fail("no mutant %s in %s" % (name, path))


def locate(text, edit, source):
    find = "\n".join(edit["find"]) + "\n"

    # Find the original text exactly once, wherever it has moved to
    count = text.count(find)
    if count != 1:
        fail("%s: the original text of line %d is found %d times, expected once:\n%s"
             % (source, edit["line"], count, find))
    if edit["replace"] == edit["find"]:
        fail("%s: the edit of line %d changes nothing" % (source, edit["line"]))
    return text[:text.index(find)].count("\n") + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutants", help="JSON file of mutants")
    parser.add_argument("--name")
    parser.add_argument("--copy", action="store_true", help="copy the sources unchanged")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="folder of the RTL copy")
    args = parser.parse_args()

    if args.copy == bool(args.mutants and args.name):
        fail("give either --copy or --mutants with --name")
    files = json.load(open(args.design))["files"]

    # Copy every source of the design
    os.makedirs(args.out, exist_ok=True)
    for source in files:
        target = os.path.join(args.out, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    if args.copy:
        print("mutate: %d sources copied unchanged" % len(files))
        return

    mutant = load(args.mutants, args.name)

    # Find every edit in the original text, then apply them to the copy
    for source in sorted({edit["file"] for edit in mutant["edits"]}):
        if source not in files:
            fail("%s is not a source of %s" % (source, args.design))
        edits = [edit for edit in mutant["edits"] if edit["file"] == source]
        text = open(source).read()
        lines = [locate(text, edit, source) for edit in edits]
        for edit, line in zip(edits, lines):
            text = text.replace("\n".join(edit["find"]) + "\n", "\n".join(edit["replace"]) + "\n")
            moved = "" if line == edit["line"] else " (listed at line %d)" % edit["line"]
            print("mutate: %s: %s:%d%s edited" % (mutant["name"], source, line, moved))
        with open(os.path.join(args.out, source), "w") as out:
            out.write(text)
    print("mutate: %s: %s" % (mutant["name"], mutant["change"]))


if __name__ == "__main__":
    main()
