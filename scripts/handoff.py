#!/usr/bin/env python3
# Hand-off folder and manifest

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys

FIELDS = ["file", "level", "view", "corner_or_mode", "bytes", "sha256", "stage", "source", "commit"]


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_of_tree():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        return None
    commit = head.stdout.strip()
    return f"{commit}-dirty" if status.stdout.strip() else commit


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views into one folder and list them")
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("views", nargs="+", help="LEVEL:VIEW:CORNER_OR_MODE:STAGE:FILE, with :NAME for another name")
    arguments = parser.parse_args()

    # Read the list
    entries = []
    problems = []
    for item in arguments.views:
        fields = item.split(":")
        if len(fields) not in (5, 6) or not all(fields):
            problems.append(f"entry '{item}' is not LEVEL:VIEW:CORNER_OR_MODE:STAGE:FILE[:NAME]")
            continue
        entry = dict(zip(["level", "view", "corner_or_mode", "stage", "source"], fields))
        entry["name"] = fields[5] if len(fields) == 6 else os.path.basename(fields[4])
        entries.append(entry)

    # Check every view before anything is copied
    names = {}
    for entry in entries:
        source = entry["source"]
        name = entry["name"]
        if name in names:
            problems.append(f"{source} and {names[name]} share the name {name}")
        names[name] = source
        if not os.path.isfile(source):
            problems.append(f"{entry['level']} {entry['view']} {entry['corner_or_mode']}: {source} is missing")
        elif os.path.getsize(source) == 0:
            problems.append(f"{entry['level']} {entry['view']} {entry['corner_or_mode']}: {source} is empty")
    commit = commit_of_tree()
    if commit is None:
        problems.append("no git commit could be read")
    if problems:
        for problem in problems:
            print(f"handoff: FAIL, {problem}")
        print(f"handoff: FAIL, {len(problems)} problems, {arguments.out} left as it was")
        return 1

    # Copy into an emptied folder
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    rows = []
    for entry in entries:
        target = os.path.join(arguments.out, entry.pop("name"))
        print(f"handoff: {entry['level']} {entry['view']} {entry['corner_or_mode']} from {entry['source']}")
        shutil.copyfile(entry["source"], target)
        digest = sha256_of(target)
        if digest != sha256_of(entry["source"]):
            print(f"handoff: FAIL, {target} differs from {entry['source']} after the copy")
            return 1
        rows.append(dict(entry, file=os.path.basename(target), bytes=os.path.getsize(target), sha256=digest,
                         commit=commit))

    # Write the manifest
    manifest = os.path.join(arguments.out, "MANIFEST")
    with open(manifest, "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    total = sum(row["bytes"] for row in rows)
    print(f"handoff: {len(rows)} views, {total / 1e6:.1f} MB, commit {commit}, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
