#!/usr/bin/env python3
# ============================================================================
# views_manifest.py : sizes, checksums and commit of the views
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    arguments = parser.parse_args()

    # A build from a changed checkout says so
    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"views manifest: FAIL, no commit to name ({error})")
        sys.exit(1)
    state = "with local changes to tracked files" if changed else "clean"

    files = []
    for folder, _, names in os.walk(arguments.views):
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, arguments.views)
            if relative != "MANIFEST.txt":
                files.append(relative)
    if not files:
        print(f"views manifest: FAIL, {arguments.views} holds no files")
        sys.exit(1)

    lines = [f"commit {commit} ({state})", "", f"{'bytes':>12s}  {'sha256':64s}  file"]
    for relative in sorted(files):
        path = os.path.join(arguments.views, relative)
        lines.append(f"{os.path.getsize(path):12d}  {sha256(path)}  {relative}")
    with open(os.path.join(arguments.views, "MANIFEST.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    print(f"views manifest: DONE, {len(files)} files at {commit[:7]} ({state})")


if __name__ == "__main__":
    main()
