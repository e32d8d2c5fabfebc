#!/usr/bin/env python3
"""Run-time copies of the macros' Liberty without power groups, for sign-off's power check."""
import argparse
import pathlib
import re
import sys


def strip_groups(text, group):
    out = []
    pos = 0
    removed = 0
    pattern = re.compile(r"\b" + group + r"\s*\([^)]*\)\s*\{")
    while True:
        match = pattern.search(text, pos)
        if not match:
            out.append(text[pos:])
            break
        out.append(text[pos:match.start()])
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            sys.exit(f"macro views: unbalanced {group} group")
        pos = index
        removed += 1
    return "".join(out), removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for macro in args.macros:
        source = pathlib.Path(args.lib_dir) / f"{macro}.lib"
        if not source.is_file():
            sys.exit(f"macro views: {source} not found")
        text = source.read_text()
        arcs = text.count("timing_type")
        pins = len(re.findall(r"\b(pin|bus)\s*\(", text))

        # Clock energy and leakage would be counted on top of the specification's macro power.
        text, removed = strip_groups(text, "internal_power")
        if removed == 0:
            sys.exit(f"macro views: {macro} has no internal_power group")
        text, leakage = re.subn(r"(?<!default_)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0 ;", text)
        if leakage != 1:
            sys.exit(f"macro views: {macro} has {leakage} cell_leakage_power lines, expected 1")

        if "internal_power" in text or text.count("timing_type") != arcs \
                or len(re.findall(r"\b(pin|bus)\s*\(", text)) != pins:
            sys.exit(f"macro views: {macro} lost arcs or pins")
        (out_dir / f"{macro}.lib").write_text(text)
        print(f"macro views: {macro}: {removed} power groups removed, {arcs} arcs and {pins} pins kept")


if __name__ == "__main__":
    main()
