#!/usr/bin/env python3
"""Sign-off figures side by side"""

import json
import re
import sys

# Read each sign-off report named on the command line as label=path
reports = []
for argument in sys.argv[1:]:
    label, path = argument.split("=", 1)
    with open(path) as handle:
        reports.append((label, json.load(handle)))
print("reports: " + ", ".join(f"{label} ({report['name']}, signoff {report['version']}, {report['verdict']})"
                             for label, report in reports))

# Collect every figure of every class in the order of the first report
keys = []
for _, report in reports:
    for check, result in report["checks"].items():
        for figure in result.get("figures", {}):
            if (check, figure) not in keys:
                keys.append((check, figure))

# Print one row a figure, marking rows whose values differ
width = max(len(f"{check}.{figure}") for check, figure in keys)
print(f"{'figure':<{width}}  " + "  ".join(f"{label:>14}" for label, _ in reports))
differing = 0
for check, figure in keys:
    values = []
    for _, report in reports:
        entry = report["checks"].get(check, {}).get("figures", {}).get(figure)
        values.append("-" if entry is None else f"{entry['value']:.6g}")
    mark = "" if len(set(values)) == 1 else "  differs"
    differing += bool(mark)
    print(f"{check + '.' + figure:<{width}}  " + "  ".join(f"{value:>14}" for value in values) + mark)
print(f"figures: {len(keys)}, differing: {differing}")

# Print each class's status
print()
for check in reports[0][1]["checks"]:
    print(f"{check:<12} " + "  ".join(f"{report['checks'].get(check, {}).get('status', '-'):>14}" for _, report in reports))

# Print every item whose text differs between the reports, build folders aside
print()
differing = 0
for check in reports[0][1]["checks"]:
    names = []
    for _, report in reports:
        for item in report["checks"].get(check, {}).get("items", []):
            if item["name"] not in names:
                names.append(item["name"])
    for name in names:
        texts = []
        for _, report in reports:
            found = [item for item in report["checks"].get(check, {}).get("items", []) if item["name"] == name]
            text = re.sub(r"\S*/build/", "build/", found[0]["text"]) if found else ""
            texts.append(f"{found[0]['status']}: {text}" if found else "-")
        if len(set(texts)) > 1:
            differing += 1
            print(f"{check} {name}")
            for (label, _), text in zip(reports, texts):
                print(f"  {label:>10}  {text[:200]}")
print(f"items differing: {differing}")
