import csv
import sys
from pathlib import Path

out = Path(sys.argv[1])


def table(name):
    with open(out / name) as stream:
        return {row["port"]: row for row in csv.DictReader(stream, delimiter="\t")}


flat = table("flat.tsv")
view = table("view.tsv")
if not flat or set(flat) != set(view):
    sys.exit("hold gap: the flat and view runs time different inputs")

rows = []
for port in flat:
    flat_slack = float(flat[port]["slack_ps"])
    view_slack = float(view[port]["slack_ps"])
    rows.append((view_slack - flat_slack, port, float(flat[port]["net_fF"]), flat_slack, view_slack,
                 flat[port]["endpoint"]))
rows.sort(key=lambda row: (-row[0], row[1]))

# gap: the view's hold slack above the flat one
lines = ["port\tnet_fF\tflat_ps\tview_ps\tgap_ps\tendpoint"]
for gap, port, capacitance, flat_slack, view_slack, endpoint in rows:
    lines.append(f"{port}\t{capacitance:.2f}\t{flat_slack:.2f}\t{view_slack:.2f}\t{gap:+.2f}\t{endpoint}")
(out / "gap.tsv").write_text("\n".join(lines) + "\n")

print("\n".join(lines[:6]))
for label, index in (("flat", 3), ("view", 4)):
    worst = min(rows, key=lambda row: row[index])
    print(f"worst hold, {label}: {worst[index]:.2f} ps at {worst[1]}")
print(f"largest gap: {rows[0][0]:+.2f} ps at {rows[0][1]}; smallest {rows[-1][0]:+.2f} ps at {rows[-1][1]}")
