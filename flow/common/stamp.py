#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import sys


def digest_path(path, digest):
    if path.is_dir():
        for child in sorted(path.rglob("*")):
            if child.is_file():
                digest_path(child, digest)
        return
    digest.update(str(path).encode())
    digest.update(b"\0")
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite a stamp file only when the content of a stage's inputs changes.")
    parser.add_argument("stamp", type=pathlib.Path)
    parser.add_argument("inputs", nargs="*", type=pathlib.Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that is not in a file, such as a make variable")
    args = parser.parse_args()

    digest = hashlib.sha256()
    missing = [str(path) for path in args.inputs if not path.exists()]
    if missing:
        sys.exit(f"stamp {args.stamp}: missing input {' '.join(missing)}")
    for path in args.inputs:
        digest_path(path, digest)
    for text in args.text:
        digest.update(text.encode())
        digest.update(b"\0")

    lines = [digest.hexdigest()] + [str(path) for path in args.inputs] + args.text
    content = "\n".join(lines) + "\n"
    if args.stamp.exists() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)
    print(f"stamp {args.stamp}: inputs changed")


if __name__ == "__main__":
    main()
