#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path


def settings_sections(paths, names):
    # A later settings file sets only what differs from an earlier one, so a section is the
    # text of that section in every file that has it.
    sections = {}
    for path in paths:
        text = Path(path).read_text()
        for block in re.split(r"\n(?=# [A-Z][A-Z ]+\n)", "\n" + text):
            match = re.match(r"\n?# ([A-Z][A-Z ]+)\n", block)
            if match:
                sections[match.group(1)] = sections.get(match.group(1), "") + block
    missing = [name for name in names if name not in sections]
    if missing:
        raise ValueError(f"{' '.join(paths)} has no section {', '.join(missing)}")
    return [sections[name] for name in names]


def main():
    parser = argparse.ArgumentParser(description="Write a stage's content stamp, and touch it only when it changes.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--sections", nargs="*", default=[], help="sections of the settings that the stage reads")
    parser.add_argument("--files", nargs="*", default=[], help="scripts and inputs that the stage reads")
    args = parser.parse_args()

    lines = []
    try:
        for name, text in zip(args.sections, settings_sections(args.settings, args.sections)):
            lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  settings: {name}")
        for path in args.files:
            lines.append(f"{hashlib.sha256(Path(path).read_bytes()).hexdigest()}  {path}")
    except (OSError, ValueError) as error:
        print(f"stamp: {error}")
        return 1
    stamp = "\n".join(lines) + "\n"
    out = Path(args.out)
    if out.is_file() and out.read_text() == stamp:
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(stamp)
    print(f"stamp: {out} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
