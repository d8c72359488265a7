#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stamp.py  Content hash of a flow stage's inputs
# ---------------------------------------------------------------------------
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--var", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("files", nargs="*")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for setting in sorted(args.var):
        name, _, value = setting.partition("=")
        digest.update(f"var {name}={' '.join(value.split())}\n".encode())

    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.update(f"file {name}\n".encode())
        digest.update(hashlib.sha256(path.read_bytes()).digest())

    # Leave an unchanged stamp untouched, so its time does not move.
    stamp = pathlib.Path(args.stamp)
    line = digest.hexdigest() + "\n"
    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main()
