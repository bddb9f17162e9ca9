#!/usr/bin/env python3
# ============================================================================
# handoff_stamp.py  --  commit, run and layout of the hand-off views
# ============================================================================

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], check=True,
                          capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], check=True,
                             capture_output=True, text=True).stdout
    return head + ("-dirty" if changes.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="routed database the views are written from")
    parser.add_argument("--inputs", required=True, help="content hash of the hand-off scripts")
    parser.add_argument("--run", default="", help="run name; a UTC time stamp when empty")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        source = {
            "commit": commit(),
            "layout": f"{args.layout} sha256 {sha256(args.layout)[:16]}",
            "scripts": f"sha256 {Path(args.inputs).read_text().split()[0][:16]}",
        }
    except (OSError, IndexError, subprocess.CalledProcessError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    # The run name is kept while commit, layout and scripts stay the same,
    # so that make leaves the views alone.
    output = Path(args.output)
    old = {}
    if output.exists():
        old = dict(line.split(" ", 1) for line in output.read_text().splitlines() if " " in line)
    unchanged = all(old.get(key) == value for key, value in source.items())
    if unchanged and (not args.run or old.get("run") == args.run):
        print(f"hand-off stamp unchanged: commit {source['commit']}, run {old['run']}")
        return 0

    run = args.run or datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    lines = [f"commit {source['commit']}", f"run {run}", f"layout {source['layout']}",
             f"scripts {source['scripts']}"]
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines) + "\n")
    print(f"hand-off stamp renewed: commit {source['commit']}, run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
