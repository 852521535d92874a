import argparse
import fcntl
import hashlib
import json
import os
import subprocess
import sys


def repository_files(root):
    # Git can refuse a checkout that another user owns; the walk below then serves
    try:
        listing = subprocess.run(
            ["git", "-C", root, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
            capture_output=True)
    except FileNotFoundError:
        listing = None
    if listing and listing.returncode == 0 and os.path.isdir(os.path.join(root, ".git")):
        return sorted(name for name in listing.stdout.decode().split("\0") if name)
    names = []
    for folder, subfolders, files in os.walk(root):
        subfolders[:] = [name for name in subfolders if name not in (".git", "build")]
        names += [os.path.relpath(os.path.join(folder, name), root) for name in files]
    return sorted(names)


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record", help="JSON file of content digests and dates, kept with the build")
    parser.add_argument("--root", default=".")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(arguments.record)), exist_ok=True)
    with open(arguments.record + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        record = {}
        if os.path.exists(arguments.record):
            with open(arguments.record) as stream:
                record = json.load(stream)

        # A checkout or an undone edit gives a file a new date with the same content, which
        # would send make and the ORFS stages back to synthesis. Such a file takes back the
        # date it had when its content was first seen, so only a change of content counts.
        restored = changed = 0
        for name in repository_files(arguments.root):
            path = os.path.join(arguments.root, name)
            if os.path.islink(path) or not os.path.isfile(path):
                continue
            content = digest(path)
            status = os.stat(path)
            seen = record.get(name)
            if seen and seen["sha256"] == content:
                if status.st_mtime_ns != seen["mtime_ns"]:
                    os.utime(path, ns=(status.st_atime_ns, seen["mtime_ns"]))
                    restored += 1
            else:
                record[name] = {"sha256": content, "mtime_ns": status.st_mtime_ns}
                changed += 1

        temporary = arguments.record + ".new"
        with open(temporary, "w") as stream:
            json.dump(record, stream, indent=0, sort_keys=True)
        os.replace(temporary, arguments.record)

    if arguments.verbose:
        print(f"content_dates: {restored} dates restored, {changed} files new or changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
