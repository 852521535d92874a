#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path


def fail(message):
    print(f"sources.py: FAIL: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def pairs(entries, option):
    result = []
    for entry in entries:
        name, _, path = entry.partition("=")
        if not path:
            fail(f"{option} {entry} is not NAME=PATH")
        result.append((name, Path(path)))
    return result


def main():
    parser = argparse.ArgumentParser(description="Sources of one level's hand-off, checked against its sign-off run.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off run folder (with report.json)")
    parser.add_argument("--signed", action="append", default=[], metavar="NAME=PATH",
                        help="a database that the sign-off run must have read, byte for byte")
    parser.add_argument("--compare", action="append", default=[], metavar="NAME=PATH",
                        help="a file whose agreement with the run's inputs is recorded, not required")
    parser.add_argument("--file", action="append", default=[], metavar="NAME=PATH", help="any other source")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report_path = Path(args.signoff) / "report.json"
    try:
        report = json.loads(report_path.read_text())
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the inputs of {report_path}: {error}")
    by_hash = {value: key for key, value in inputs.items()}

    lines = [f"level {args.level}",
             f"signoff {Path(args.signoff).resolve()} name {report.get('name')} verdict {report.get('verdict')}"]
    for option, entries in (("--signed", args.signed), ("--compare", args.compare), ("--file", args.file)):
        for name, path in pairs(entries, option):
            if not path.is_file():
                fail(f"{args.level}: no {name} at {path}")
            stat = path.resolve().stat()
            line = f"{name} {path.resolve()} {stat.st_size} bytes, modified {stat.st_mtime:.0f}"
            if option != "--file":
                sha = digest(path)
                read_as = by_hash.get(sha)
                if option == "--signed" and read_as is None:
                    fail(f"{args.level}: {path} is not what {args.signoff} read (sha256 {sha[:12]} is none of its inputs)")
                line += f", sha256 {sha[:16]}, " + (f"read by the run as {read_as}" if read_as else "NOT read by the run")
            lines.append(line)

    text = "\n".join(lines) + "\n"
    out = Path(args.out)
    if out.is_file() and out.read_text() == text:
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"sources.py: {out}: sources changed")


if __name__ == "__main__":
    main()
