#!/usr/bin/env python3
"""Source commit of the hand-off files"""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Folders that the hand-off itself writes afresh. A release run rewrites them
# before its last stamps, so their changes never count against it.
GENERATED = ("doc/views", "doc/reports")


def source_commit(release, fail):
    """The commit at HEAD, marked when tracked files have local changes. In
    release mode such changes are refused and each changed file is named.
    Untracked files never count: the flow reads only files that tracked files
    name, and the build folder is untracked."""
    status = ["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"]
    if release:
        status += ["--", "."] + [f":(exclude){path}" for path in GENERATED]
    try:
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(status, check=True, capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no commit of the work tree ({error})")
    if not changes:
        return commit
    if not release:
        return commit + " with local changes"
    files = [line[3:] for line in changes]
    counted = f"{len(files)} tracked files differ" if len(files) > 1 else "1 tracked file differs"
    fail(f"release mode refuses local changes, and {counted} from commit {commit[:12]}: {' '.join(files)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", action="store_true", help="refuse a tree with local changes")
    parser.add_argument("--label", default="views", help="name of the step in the messages")
    args = parser.parse_args()

    def fail(message):
        print(f"{args.label}: FAIL, {message}")
        sys.exit(1)

    commit = source_commit(args.release, fail)
    print(f"{args.label}: source commit {commit}{' (release)' if args.release else ''}")


if __name__ == "__main__":
    main()
