#!/usr/bin/env python3
import argparse
import filecmp
import hashlib
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare each hand-off copy byte for byte with the file that it was taken from.")
    parser.add_argument("pairs", nargs="+", metavar="COPY=SOURCE")
    args = parser.parse_args()

    differ = []
    for pair in args.pairs:
        copy, _, source = pair.partition("=")
        if not source:
            print(f"FAIL copies: {pair} is not COPY=SOURCE")
            return 1
        for path in (copy, source):
            if not Path(path).is_file() or Path(path).stat().st_size == 0:
                print(f"FAIL copies: cannot read {path}, or it is empty")
                return 1
        if filecmp.cmp(copy, source, shallow=False):
            print(f"copies: {copy} equals {source}, sha256 {sha256(copy)[:16]}")
        else:
            differ.append(f"{copy} against {source}")

    if differ:
        print(f"FAIL copies: {len(differ)} differ, first {differ[0]}")
        return 1
    print(f"PASS copies: {len(args.pairs)} files equal their sources byte for byte")
    return 0


if __name__ == "__main__":
    sys.exit(main())
