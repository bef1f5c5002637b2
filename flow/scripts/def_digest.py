#!/usr/bin/env python3
# ============================================================================
# def_digest.py    SHA-256 of a DEF without the pins of named nets
# ============================================================================

import argparse
import hashlib
import re
import sys


def digest(path, nets):
    """Hash every line but the PINS entries of the nets named; fail on a DEF
    without a PINS section or without an entry for a named net."""
    hasher = hashlib.sha256()
    in_pins = False
    skipping = False
    seen_pins = False
    dropped = {net: 0 for net in nets}
    with open(path, "rb") as stream:
        for line in stream:
            text = line.decode("ascii", "replace")
            if re.match(r"PINS\s+\d+\s*;", text):
                in_pins = seen_pins = True
            elif text.startswith("END PINS"):
                in_pins = skipping = False
            elif in_pins and re.match(r"\s*-\s", text):
                found = re.search(r"\+\s*NET\s+(\S+)", text)
                skipping = bool(found) and found.group(1) in dropped
                if skipping:
                    dropped[found.group(1)] += 1
            if not (in_pins and skipping):
                hasher.update(line)
    if not seen_pins:
        raise ValueError("no PINS section")
    missing = [net for net, count in dropped.items() if count == 0]
    if missing:
        raise ValueError(f"no pin entry of {', '.join(missing)}")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="SHA-256 of a DEF without the PINS entries of the nets named")
    parser.add_argument("def_file")
    parser.add_argument("--without-pins-of", nargs="+", default=[], metavar="NET")
    arguments = parser.parse_args()
    try:
        print(f"{digest(arguments.def_file, arguments.without_pins_of)}  {arguments.def_file}")
    except (OSError, ValueError) as error:
        print(f"def_digest: {arguments.def_file}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
