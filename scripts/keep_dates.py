#!/usr/bin/env python3
"""Content dates

Make compares dates, but a fresh checkout dates every file anew. This keeps,
in build/, each tracked file's hash and the date it had when that content
was first seen, and gives an unchanged file its old date back, so that make
redoes only the stages whose inputs changed in content.
"""

import hashlib
import json
import os
import subprocess
import sys

RECORD = os.path.join("build", "content_dates.json")


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [name for name in listing.stdout.decode().split("\0") if name]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    if not os.path.isdir("build"):
        return 0
    try:
        files = tracked_files()
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"keep_dates: no file list from git ({error})", file=sys.stderr)
        return 1
    record = {}
    if os.path.exists(RECORD):
        with open(RECORD) as handle:
            record = json.load(handle)

    # Restore the date of each file whose content is unchanged
    restored = 0
    for path in files:
        if not os.path.isfile(path):
            continue
        sha = digest(path)
        seen = record.get(path)
        if seen and seen["sha"] == sha:
            if os.stat(path).st_mtime != seen["mtime"]:
                os.utime(path, (seen["mtime"], seen["mtime"]))
                restored += 1
        else:
            record[path] = {"sha": sha, "mtime": os.stat(path).st_mtime}

    with open(RECORD + ".tmp", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(RECORD + ".tmp", RECORD)
    if restored:
        print(f"keep_dates: {restored} unchanged files keep their earlier dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
