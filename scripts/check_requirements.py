#!/usr/bin/env python3
"""Check that the Python packages of requirements.txt are installed at their pinned versions.

Prints the command that installs them and exits 1 where one is missing or at another version.
"""

import argparse
import importlib.metadata
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--requirements", default="requirements.txt")
    arguments = parser.parse_args()
    wanted = []
    try:
        with open(arguments.requirements) as handle:
            for number, line in enumerate(handle, 1):
                text = line.split("#", 1)[0].strip()
                if not text:
                    continue
                match = re.fullmatch(r"([A-Za-z0-9_.\-]+)==(\S+)", text)
                if not match:
                    print(f"check_requirements: {arguments.requirements} line {number} is no pinned package: '{text}'")
                    return 2
                wanted.append(match.groups())
    except OSError as error:
        print(f"check_requirements: cannot read {arguments.requirements}: {error.strerror}")
        return 2
    missing = []
    for name, version in wanted:
        try:
            found = importlib.metadata.version(name)
        except importlib.metadata.PackageNotFoundError:
            found = None
        state = "installed" if found == version else f"found {found}" if found else "not installed"
        print(f"check_requirements: {name}=={version} {state}")
        if found != version:
            missing.append(name)
    if missing:
        print(f"check_requirements: install them first with: {sys.executable} -m pip install -r {arguments.requirements}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
