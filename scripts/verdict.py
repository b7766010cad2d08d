"""Exits 0 only when a sign-off report's verdict is PASS.

Usage: python3 scripts/verdict.py build/signoff/full/report.json

The sign-off command exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL as well as on
SIGNOFF PASS, and only PASS is signed off, so `make signoff` reads the verdict
from the report. A missing or unreadable report, or one without a verdict,
exits 1 too.
"""
import json
import sys


def main(argv):
    if len(argv) != 2:
        print("usage: verdict.py REPORT_JSON", file=sys.stderr)
        return 2
    try:
        with open(argv[1], encoding="utf-8") as handle:
            verdict = json.load(handle)["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"verdict: no verdict read from {argv[1]} ({error})")
        return 1
    print(f"verdict: SIGNOFF {verdict} in {argv[1]}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
