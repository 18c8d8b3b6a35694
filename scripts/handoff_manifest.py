#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import checklib
from checklib import CannotRun


def commit():
    # the commit that built the views, marked when tracked files differ from it
    result = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"git names no commit: {result.stderr.strip()}")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if changed.returncode != 0:
        raise CannotRun("git status failed")
    return result.stdout.strip() + ("-modified" if changed.stdout.strip() else "")


def main():
    parser = argparse.ArgumentParser(prog="handoff_manifest")
    parser.add_argument("--root", required=True, help="folder of the views")
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a folder under the root to leave out")
    arguments = parser.parse_args()

    built = commit()
    rows = []
    for folder, folders, names in os.walk(arguments.root):
        if os.path.samefile(folder, arguments.root):
            folders[:] = [name for name in folders if name not in arguments.skip]
        for name in names:
            path = os.path.join(folder, name)
            if os.path.abspath(path) == os.path.abspath(arguments.output):
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            rows.append((os.path.relpath(path, arguments.root), os.path.getsize(path), digest.hexdigest()))
    if not rows:
        raise CannotRun(f"{arguments.root} holds no file")
    with open(arguments.output, "w") as handle:
        handle.write("file\tbytes\tsha256\tcommit\n")
        for path, size, digest in sorted(rows):
            handle.write(f"{path}\t{size}\t{digest}\t{built}\n")
    print(f"info  {len(rows)} files listed in {arguments.output}, built at {built}")
    return 0


checklib.run(main)
