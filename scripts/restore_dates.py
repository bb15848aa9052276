#!/usr/bin/env python3
"""Keeps the date of each tracked file whose content the build has seen before.

The flow's make goes by file dates, and a checkout laid anew dates every file now. The
build folder keeps each file's content hash and the date it had when that content was
first seen, so a stage is redone only when one of its inputs' content has changed.
"""

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MANIFEST = ROOT / "build" / "file_dates.json"


def main():
    try:
        listed = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True)
    except (OSError, subprocess.CalledProcessError):
        print("restore_dates: not a git checkout, dates left as they are", file=sys.stderr)
        return 0
    seen = json.loads(MANIFEST.read_text()) if MANIFEST.is_file() else {}
    for name in listed.stdout.decode().split("\0"):
        path = ROOT / name
        if not name or not path.is_file() or path.is_symlink():
            continue
        digest = hashlib.sha1(path.read_bytes()).hexdigest()
        known = seen.get(name)
        if known and known[0] == digest:
            os.utime(path, (known[1], known[1]))
        else:
            seen[name] = [digest, path.stat().st_mtime]
    MANIFEST.parent.mkdir(parents=True, exist_ok=True)
    MANIFEST.write_text(json.dumps(seen, indent=0, sort_keys=True))
    return 0


if __name__ == "__main__":
    sys.exit(main())
