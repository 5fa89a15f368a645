#!/usr/bin/env python3
# Content stamp of a flow stage

import hashlib
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Calling convention:
#   python3 flow/stamp.py OUT/stamps/STAGE "SETTINGS" INPUT ...
#   python3 flow/stamp.py --adopt OUT [MAKE_ARGUMENT ...]
# The stamp holds a hash of the stage's settings and of its input files' contents. It is rewritten
# only when that hash changes, so make reruns a stage on a change of content and never on dates.
# Neither the path of an input nor the build folder named in a setting enters the hash, so a build
# folder keeps its stamps wherever it lies. --adopt rewrites the stamps of a current build folder made
# before this rule, taking each stage from `make -n -B OUT=OUT` (targets gds and handoff by default).


def build_folder(stamp):
    return Path(stamp).parent.parent


def normalize(settings, folder):
    spellings = {os.path.normpath(folder), os.path.abspath(folder), os.path.realpath(folder)}
    for spelling in sorted(spellings, key=len, reverse=True):
        settings = re.sub(r"(?<![\w./-])" + re.escape(spelling) + r"(?![\w.-])", "<build>", settings)
    return settings


def file_digest(name):
    digest = hashlib.sha256()
    with open(name, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def missing(files):
    return [name for name in files if not Path(name).is_file()]


def content_hash(settings, files, folder):
    # Sort the contents rather than the names, so that no path decides the order
    unique = {os.path.realpath(name): name for name in files}
    digest = hashlib.sha256(normalize(settings, folder).encode() + b"\n")
    for record in sorted(file_digest(name) for name in unique.values()):
        digest.update(record.encode() + b"\n")
    return digest.hexdigest()


def path_hash(settings, files):
    """Hash of the earlier stamps, over the settings, the input names and their contents."""
    digest = hashlib.sha256(settings.encode())
    for name in sorted(set(files)):
        digest.update(name.encode())
        with open(name, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
    return digest.hexdigest()


def stage(stamp, settings, files):
    absent = missing(files)
    if absent:
        sys.exit(f"stamp: {stamp.name}: missing input {absent[0]}")
    text = content_hash(settings, files, build_folder(stamp)) + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)
        print(f"stamp: {stamp.name} changed")


def adopt(out, make_arguments):
    command = ["make", "-n", "-B", f"OUT={out}"] + (make_arguments or ["gds", "handoff"])
    print(f"stamp: adopting the stamps of {out} from {' '.join(command)}")
    listing = subprocess.run(command, capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit(f"stamp: {' '.join(command)} failed:\n{listing.stderr}")

    # Collect the stamp commands of the listing
    stages = []
    for line in listing.stdout.replace("\\\n", " ").splitlines():
        if "stamp.py" not in line:
            continue
        words = shlex.split(line)
        if len(words) >= 3 and Path(words[0]).name.startswith("python") and Path(words[1]).name == "stamp.py" \
                and words[2] != "--adopt":
            stages.append((Path(words[2]), words[3] if len(words) > 3 else "", words[4:]))
    if not stages:
        sys.exit("stamp: the listing holds no stamp command")

    # Rewrite each stamp that matches its inputs under the earlier rule, keeping its date
    adopted = kept = absent_stamps = stale = 0
    for stamp, settings, files in stages:
        if not stamp.is_file():
            print(f"stamp: {stamp.name}: no stamp, so the stage has not run")
            absent_stamps += 1
            continue
        stored = stamp.read_text().strip()
        absent = missing(files)
        if absent:
            print(f"stamp: {stamp.name}: missing input {absent[0]}, so the stage is not current")
            stale += 1
            continue
        new = content_hash(settings, files, build_folder(stamp))
        if stored == new:
            print(f"stamp: {stamp.name}: already current")
            kept += 1
        elif stored == path_hash(settings, files):
            times = stamp.stat()
            stamp.write_text(new + "\n")
            os.utime(stamp, ns=(times.st_atime_ns, times.st_mtime_ns))
            print(f"stamp: {stamp.name}: adopted")
            adopted += 1
        else:
            print(f"stamp: {stamp.name}: not current, so make will rerun the stage")
            stale += 1
    print(f"stamp: {adopted} adopted, {kept} already current, {absent_stamps} not run, {stale} not current")
    if stale:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "--adopt":
        adopt(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) >= 3 and not sys.argv[1].startswith("-"):
        stage(Path(sys.argv[1]), sys.argv[2], sys.argv[3:])
    else:
        sys.exit("usage: stamp.py OUT/stamps/STAGE SETTINGS INPUT ... | stamp.py --adopt OUT [MAKE_ARGUMENT ...]")
