#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

COMMENTS = {".lef": ("# ", ""), ".lib": ("/* ", " */")}


def fail(message):
    print(f"views: {message}")
    sys.exit(1)


def commit_of(args):
    commit = args.commit.strip()
    if not commit:
        fail("the layout's commit is unknown: give LAYOUT_COMMIT, or build the final stage again")
    return commit


# HEADER
# The tool's own first line names the tool and its build, so it gives way to one naming the
# project's target and the layout's commit. Only a one-line comment at the top is replaced.
def run_header(args):
    suffix = os.path.splitext(args.out)[1]
    if suffix not in COMMENTS:
        fail(f"no comment syntax for {args.out}")
    start, end = COMMENTS[suffix]
    with open(args.view) as source:
        lines = source.readlines()
    if not lines:
        fail(f"{args.view} is empty")
    first = lines[0].strip()
    if first.startswith(start.strip()) and first.endswith(end.strip()):
        lines = lines[1:]
    header = f"{start}{args.text} from the layout of commit {commit_of(args)}{end}\n"
    with open(args.out, "w") as view:
        view.write(header)
        view.writelines(lines)
    print(f"views: {args.out} written with header: {header.strip()}")


# MANIFEST
def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as view:
        for block in iter(lambda: view.read(1 << 22), b""):
            sha.update(block)
    return sha.hexdigest()


def run_manifest(args):
    commit = commit_of(args)
    rows = []
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no view {path}")
        rows.append((os.path.basename(path), os.path.getsize(path), digest(path)))
    with open(args.out, "w") as manifest:
        manifest.write(f"# {args.text} from the layout of commit {commit}\n")
        manifest.write("file\tbytes\tsha256\tlayout_commit\n")
        for name, size, sha in sorted(rows):
            manifest.write(f"{name}\t{size}\t{sha}\t{commit}\n")
    print(f"views: {args.out} lists {len(rows)} files of the layout of commit {commit}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("header")
    command.add_argument("--view", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--commit", required=True)
    command.add_argument("--text", required=True)

    command = commands.add_parser("manifest")
    command.add_argument("--out", required=True)
    command.add_argument("--commit", required=True)
    command.add_argument("--text", required=True)
    command.add_argument("files", nargs="+")

    args = parser.parse_args()
    {"header": run_header, "manifest": run_manifest}[args.command](args)


if __name__ == "__main__":
    main()
