#!/usr/bin/env python3
"""Give each tracked file whose content is unchanged the date it had at the last build.

A fresh checkout dates every file now, which would make every stage look out
of date against a kept build folder. With the dates restored, make redoes a
stage only when the content of one of its inputs has changed.

The layout pictures under runs/ are tracked outputs that make draws again
when their database changes. They keep their own dates: an old date given
back to an unchanged picture would make it look older than its database
and have it drawn again at every make.
"""
import fnmatch
import hashlib
import json
import os
import subprocess
import sys

record_path = os.path.join("build", "source_dates.json")

try:
    files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode().split("\0")
except (OSError, subprocess.CalledProcessError):
    sys.exit(0)

try:
    with open(record_path) as handle:
        record = json.load(handle)
except (OSError, ValueError):
    record = {}

current = {}
for name in files:
    if not name or not os.path.isfile(name) or os.path.islink(name):
        continue
    if fnmatch.fnmatch(name, "runs/*.png"):
        continue
    with open(name, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    known = record.get(name)
    if known and known[0] == digest:
        os.utime(name, ns=(known[1], known[1]))
    current[name] = [digest, os.stat(name).st_mtime_ns]

if os.path.isdir("build"):
    with open(record_path + ".new", "w") as handle:
        json.dump(current, handle)
    os.replace(record_path + ".new", record_path)
