#==============================================================================
# setup_excerpt.py : worst paths of a sign-off setup report
#==============================================================================

import re
import sys

report, level, source = sys.argv[1:4]
text = open(report).read()

paths = []
for path in text.split("Startpoint: ")[1:]:
    group = re.search(r"Path Group: (\S+)", path)
    slack = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", path)
    if not group or not slack:
        sys.exit(f"setup_excerpt: a path of {report} has no group or slack")
    if group.group(1) in ("core_clk", "motion_clk"):
        end = re.search(r"Endpoint: (\S+)", path).group(1)
        paths.append((float(slack.group(1)), path.split("\n")[0].strip(), end, path))
if not paths:
    sys.exit(f"setup_excerpt: {report} holds no core_clk or motion_clk path")
paths.sort(key=lambda entry: entry[0])

corner = report.split("/")[-2]
print(f"Excerpt of sign-off's setup report of {level}, mode func, corner")
print(f"{corner}, from {source}. Of the report's paths in the core_clk and")
print("motion_clk groups, the five with the least slack, then the first in full")
print("(scripts/setup_excerpt.py):")
print()
for slack, start, end, _ in paths[:5]:
    print(f"  {slack:+.4f} ns  {start} to {end}")
print()
first = "Startpoint: " + paths[0][3]
cut = first.find("\n", first.find("slack ("))
print(first[:cut].rstrip())
