import argparse
import glob
import os
import sys

from .case import CaseError, generate, summary
from .check import check, lose_last_record


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m refmodel")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("gen", help="generate one case")
    one.add_argument("case")
    one.add_argument("folder")
    every = commands.add_parser("gen-all", help="generate every case of a folder")
    every.add_argument("cases")
    every.add_argument("folder")
    host = commands.add_parser("check-host", help="check a simulated case's host responses, counters and trace")
    host.add_argument("folder")
    lose = commands.add_parser("lose-record", help="change a passing run's logs so that its last trace record "
                                                   "is lost uncounted, and print the mismatch to expect")
    lose.add_argument("folder")
    arguments = parser.parse_args(argv)

    if arguments.command == "lose-record":
        message = lose_last_record(arguments.folder)
        print(message or "no record to lose")
        return 0 if message else 1

    if arguments.command == "check-host":
        good, verdict = check(arguments.folder)
        print(verdict)
        return 0 if good else 1

    if arguments.command == "gen":
        jobs = [(arguments.case, arguments.folder)]
    else:
        paths = sorted(glob.glob(os.path.join(arguments.cases, "*.toml")))
        if not paths:
            print("no cases in %s" % arguments.cases, file=sys.stderr)
            return 1
        jobs = [(path, os.path.join(arguments.folder, os.path.splitext(os.path.basename(path))[0]))
                for path in paths]

    failed = 0
    for path, folder in jobs:
        try:
            case = generate(path, folder)
        except Exception as error:
            print("error: %s: %s: %s" % (path, type(error).__name__, error), file=sys.stderr)
            failed += 1
            continue
        print(summary(case))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
