"""Table of the flow's slack against sign-off's, endpoint by endpoint.

Usage: slack_agreement.py FLOW_SLACK.tsv SIGNOFF_RUN_DIR OUT.txt

FLOW_SLACK.tsv comes from flow/route/slack_report.tcl. Sign-off's slack of each endpoint is read
from the per-endpoint table that the sign-off command leaves in its timing folder of the functional
mode (timing/func/CORNER/sta.tsv). An endpoint that sign-off does not list fails the script.
"""
import csv
import os
import sys

flow_file, signoff_dir, out_file = sys.argv[1:4]
corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
checks = {"setup": ("max", "setup"), "hold": ("min", "hold"), "loop": ("max", "setup")}


def signoff_slack(corner):
    path = os.path.join(signoff_dir, "timing", "func", corners[corner], "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"slack_agreement: {path} is missing")
    worst = {}
    with open(path) as handle:
        for fields in csv.reader(handle, delimiter="\t"):
            if len(fields) < 6 or fields[0] != "slack":
                continue
            key = (fields[1], fields[2], fields[5])
            slack = float(fields[4])
            worst[key] = min(slack, worst.get(key, slack))
    return worst


tables = {corner: signoff_slack(corner) for corner in corners}
rows = []
missing = 0
with open(flow_file) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        kind, check = checks[row["check"]]
        flow = float(row["slack_ns"])
        # An output port's checks are named apart from a register's
        signoff = tables[row["corner"]].get((kind, check, row["endpoint"]))
        if signoff is None:
            signoff = tables[row["corner"]].get((kind, f"output {check}", row["endpoint"]))
        if signoff is None:
            missing += 1
            rows.append((row["check"], row["corner"], row["endpoint"], flow, None))
        else:
            rows.append((row["check"], row["corner"], row["endpoint"], flow, signoff))

with open(out_file, "w") as out:
    out.write(f"{'check':6} {'corner':6} {'endpoint':60} {'flow ns':>8} {'sign-off':>8} {'diff ps':>8}\n")
    for check, corner, endpoint, flow, signoff in rows:
        if signoff is None:
            out.write(f"{check:6} {corner:6} {endpoint:60} {flow:8.3f} {'missing':>8}\n")
        else:
            out.write(f"{check:6} {corner:6} {endpoint:60} {flow:8.3f} {signoff:8.3f} {1000 * (flow - signoff):8.1f}\n")
    for group in ("setup", "hold", "loop"):
        diffs = [1000 * (flow - signoff) for check, _, _, flow, signoff in rows if check == group and signoff is not None]
        if diffs:
            out.write(f"{group}: {len(diffs)} endpoints, flow minus sign-off from {min(diffs):.1f} to {max(diffs):.1f} ps, "
                      f"mean {sum(diffs) / len(diffs):.1f} ps\n")
print(open(out_file).read(), end="")
if missing:
    sys.exit(f"slack_agreement: {missing} endpoints are missing from sign-off's tables")
