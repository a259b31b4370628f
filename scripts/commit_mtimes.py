#!/usr/bin/env python3
"""Set each tracked file's modification time to the time of the last commit
that changed it, leaving files with uncommitted changes alone.

A new checkout dates every file now, so make would take every build result
(kept under build/, outside the checkout) as out of date. Run from the
repository's root after a checkout, before make: a stage then runs again only
when a commit has changed one of its inputs since the stage last ran.
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(("git",) + args, check=True, capture_output=True, text=True).stdout


def main():
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    dirty = set(git("diff", "--name-only", "-z", "HEAD").split("\0")) - {""}
    dated = {}
    when = None
    for line in git("log", "--format=@%ct", "--name-only", "HEAD").splitlines():
        if line.startswith("@"):
            when = int(line[1:])
        elif line and line in tracked and line not in dated:
            dated[line] = when
    missing = sorted(tracked - set(dated))
    if missing:
        sys.exit("commit_mtimes: no commit found for " + ", ".join(missing[:5]))
    set_count = 0
    for path, stamp in dated.items():
        if path in dirty or not os.path.exists(path):
            continue
        os.utime(path, (stamp, stamp), follow_symlinks=False)
        set_count += 1
    print(f"commit_mtimes: {set_count} files dated, {len(dirty)} with uncommitted changes left alone")


if __name__ == "__main__":
    main()
