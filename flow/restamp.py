#!/usr/bin/env python3
"""Give unchanged flow inputs back the dates they had when the build last saw them."""
import glob
import hashlib
import json
import os
import sys

PATTERNS = ["rtl/*.sv", "design.json", "constraints/*.sdc", "flow/*", "scripts/reserved_tracks.py", "Makefile"]


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def main():
    stamps_path = sys.argv[1]
    stamps = json.load(open(stamps_path)) if os.path.exists(stamps_path) else {}
    restored = 0
    for pattern in PATTERNS:
        for path in sorted(glob.glob(pattern)):
            if not os.path.isfile(path):
                continue
            sha = digest(path)
            seen = stamps.get(path)
            if seen and seen["sha"] == sha:
                if os.path.getmtime(path) != seen["mtime"]:
                    os.utime(path, (seen["mtime"], seen["mtime"]))
                    restored += 1
            else:
                stamps[path] = {"sha": sha, "mtime": os.path.getmtime(path)}
    os.makedirs(os.path.dirname(stamps_path), exist_ok=True)
    json.dump(stamps, open(stamps_path, "w"), indent=1, sort_keys=True)
    print("restamp: %d unchanged inputs given their earlier dates" % restored)


if __name__ == "__main__":
    main()
