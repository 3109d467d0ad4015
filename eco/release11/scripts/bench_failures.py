import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a sign-off run with the bench")
parser.add_argument("--expect", nargs="+", required=True, help="bench items that must fail, and alone")
args = parser.parse_args()

try:
    bench = json.load(open(args.report))["checks"]["bench"]
except (OSError, ValueError, KeyError) as error:
    sys.exit("bench failures: no bench check in %s (%s)" % (args.report, error))
failed = sorted(item["name"] for item in bench["items"] if item["status"] != "pass")
runs = [item["name"] for item in bench["items"] if item["name"].startswith("run/")]
missing = [name for name in args.expect if name not in runs]
if missing:
    sys.exit("bench failures: %s did not run" % ", ".join(missing))
if failed != sorted(args.expect):
    sys.exit("bench failures: expected %s to fail, and alone; failed: %s" % (", ".join(args.expect), ", ".join(failed) or "none"))
print("bench failures: %s failed, and the other %d runs passed" % (", ".join(failed), len(runs) - len(failed)))
