import json
import sys


# Only SIGNOFF PASS is signed off, and the command exits 0 on OPEN and PARTIAL too.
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
