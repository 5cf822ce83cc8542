#!/usr/bin/env python3
"""Manifest of the hand-off views: size, SHA-256, run and commit of each file"""

import argparse
import csv
import hashlib
import os
import subprocess
import sys


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("views", nargs="+")
    options = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = git("status", "--porcelain").strip()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"manifest: FAIL (no commit: {error})")
        return 1
    # A work tree that differs from the commit is marked, so that the views
    # are not taken for that commit's.
    if changed:
        commit += "+modified"

    rows = []
    missing = []
    for view in options.views:
        path = os.path.join(options.dir, view)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(view)
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        rows.append([view, os.path.getsize(path), digest.hexdigest(), os.path.realpath(options.layout),
                     options.target, commit])
    if missing:
        print(f"manifest: FAIL (missing or empty: {' '.join(missing)})")
        return 1

    temporary = options.output + ".new"
    with open(temporary, "w", newline="") as manifest:
        writer = csv.writer(manifest)
        writer.writerow(["file", "bytes", "sha256", "layout", "target", "commit"])
        writer.writerows(rows)
    os.replace(temporary, options.output)
    print(f"manifest: {len(rows)} views, commit {commit}, {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
