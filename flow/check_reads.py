"""Fails unless every file that a timing session's log reads lies in the given folders."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--within", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--expect", action="append", default=[], help="a file name that the session must have read")
    arguments = parser.parse_args()

    folders = [folder.resolve() for folder in arguments.within]
    read = re.findall(r"^read (\S+) generated-by: ", arguments.log.read_text(), re.M)
    faults = []
    if not read:
        faults.append("the log names no file read")
    for name in read:
        path = pathlib.Path(name)
        if not path.is_absolute():
            faults.append(f"{name}: a relative path")
        elif not any(path.resolve().is_relative_to(folder) for folder in folders):
            faults.append(f"{name}: outside {', '.join(map(str, folders))}")
    names = {pathlib.Path(name).name for name in read}
    for expected in arguments.expect:
        if expected not in names:
            faults.append(f"{expected} was not read")
    for fault in faults:
        print(f"{arguments.log}: {fault}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict} session reads: {arguments.log.name}, {len(read)} files, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
