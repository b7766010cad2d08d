#!/usr/bin/env python3
"""Usage: scripts/own_summary.py FOLDER CHECK..."""
import sys
from pathlib import Path

folder = Path(sys.argv[1])
checks = sys.argv[2:]
if not checks:
    sys.exit("own checks: none named")

failed = []
for check in checks:
    verdict_file = folder / f"{check}.verdict"
    verdict = verdict_file.read_text().strip() if verdict_file.is_file() else ""
    if not verdict:
        verdict = "FAIL: no verdict, the check did not run to its end"
    passed = "PASS" in verdict and "FAIL" not in verdict
    print(f"{'pass' if passed else 'FAIL'}  {check:18} {verdict}")
    if not passed:
        failed.append(check)

print("OWN CHECKS " + (f"FAIL: {', '.join(failed)}" if failed else "PASS"))
sys.exit(1 if failed else 0)
