"""Collects the hand-off views and documents into one folder, with a manifest."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--release", required=True, help="release name, such as 1.1")
    parser.add_argument("--file", nargs=3, action="append", required=True,
                        metavar=("PATH", "CONTENT", "SCOPE"), help="a file, what it holds, its corner or mode")
    return parser.parse_args()


def source_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"handoff: FAIL, no source commit ({error})")
    return commit, changes


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    args = parse_args()
    commit, changes = source_commit()
    missing = [path for path, _, _ in args.file if not os.path.isfile(path)]
    if missing:
        print(f"handoff: FAIL, missing {' '.join(missing)}")
        return 1
    names = [os.path.basename(path) for path, _, _ in args.file]
    if len(set(names)) != len(names):
        print("handoff: FAIL, two files share a name")
        return 1

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    rows = []
    for path, content, scope in args.file:
        target = os.path.join(args.out, os.path.basename(path))
        shutil.copyfile(path, target)
        rows.append((os.path.basename(path), content, scope, os.path.getsize(target), digest(target)))

    # MANIFEST
    state = "clean" if not changes else "with uncommitted changes to tracked files"
    widths = [max(len(str(row[index])) for row in rows + [("file", "content", "scope", "bytes", "sha256")])
              for index in range(4)]
    lines = [f"release {args.release}, source commit {commit} ({state})", ""]
    header = ("file", "content", "scope", "bytes", "sha256")
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row[:4], widths)) + "  " + row[4])
    with open(os.path.join(args.out, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: release {args.release}, {len(rows)} files in {args.out}, source commit {commit[:12]} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
