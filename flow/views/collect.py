# =============================================================================
# collect.py - hand-off views copied, traced to sign-off, listed
# =============================================================================

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--root", required=True)
parser.add_argument("--build", required=True)
parser.add_argument("--link-views", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--gds-check", required=True)
parser.add_argument("--constraints", required=True)
parser.add_argument("--flow", required=True)
parser.add_argument("--revision")
parser.add_argument("--run", action="append", default=[], help="LEVEL=LAYOUT_RUN,SIGNOFF_RUN")
arguments = parser.parse_args()

root = os.path.realpath(arguments.root)
build = arguments.build
out = arguments.out
revision = None
if arguments.revision:
    revision = subprocess.run(["git", "-C", root, "rev-parse", "--short", arguments.revision],
                              capture_output=True, text=True).stdout.strip()
    if not revision:
        sys.exit(f"views: no commit {arguments.revision}")

runs = {}
for item in arguments.run:
    level, names = item.split("=", 1)
    runs[level] = names.split(",")

LEVELS = ("scu_link", "scu")
CORNERS = (
    ("slow", "7_eco_slow.spef", "slow_1p08V_125C", "maximum RC, capacitance x 1.12"),
    ("typ",  "7_eco.spef",      "typ_1p20V_25C",   "nominal RC"),
    ("fast", "7_eco_fast.spef", "fast_1p32V_m40C", "minimum RC, capacitance x 0.88"),
)

problems = []

# Paths are shown from the repository, with build/ as it is named there.
def relative(path):
    real = os.path.realpath(path)
    build_real = os.path.realpath(build)
    if real.startswith(build_real + os.sep):
        return os.path.join(os.path.relpath(os.path.abspath(build), root), os.path.relpath(real, build_real))
    return os.path.relpath(real, root)

digests = {}

def digest(path):
    path = os.path.realpath(path)
    if path not in digests:
        hasher = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 22), b""):
                hasher.update(block)
        digests[path] = hasher.hexdigest()
    return digests[path]

# -----------------------------------------------------------------------------
# Sign-off reports
# -----------------------------------------------------------------------------

# Each level's sign-off report lists the files it read with their hashes, and
# every view that sign-off read must be that very file.
reports = {}
for level in LEVELS:
    path = os.path.join(arguments.signoff, level, "report.json")
    if not os.path.isfile(path):
        problems.append(f"no sign-off report {path}")
        continue
    with open(path) as file:
        report = json.load(file)
    inputs = {os.path.realpath(os.path.join(root, name)): value for name, value in report["inputs"].items()}
    reports[level] = {"path": path, "verdict": report["verdict"], "version": report["version"], "inputs": inputs}

# A file taken from a commit is looked up under the name that sign-off read.
def read_by_signoff(path, levels, named=None):
    named = named or path
    found = []
    for level in levels:
        if level not in reports:
            continue
        recorded = reports[level]["inputs"].get(os.path.realpath(named))
        if recorded is None:
            problems.append(f"sign-off of {level} did not read {relative(named)}")
        elif recorded != digest(path):
            problems.append(f"{relative(path)} is not the file that sign-off of {level} read")
        else:
            found.append(runs.get(level, ["?", "?"])[1])
    return "read by sign-off " + " and ".join(found) if len(found) == len(levels) else "MISMATCH"

# The flow extracts as sign-off extracts, so the files differ in their date
# line alone.
def same_extraction(path, level, corner):
    extracted = os.path.join(arguments.signoff, level, "parasitics", corner + ".spef")
    if not os.path.isfile(extracted):
        problems.append(f"no sign-off parasitics {extracted}")
        return "MISMATCH"
    with open(path, "rb") as ours, open(extracted, "rb") as theirs:
        while True:
            line = ours.readline()
            other = theirs.readline()
            if not line and not other:
                return f"as sign-off {runs.get(level, ['?', '?'])[1]} extracted it"
            if line != other and not (line.startswith(b"*DATE") and other.startswith(b"*DATE")):
                problems.append(f"{relative(path)} differs from {extracted}")
                return "MISMATCH"

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# level, view, file, source, check
views = []
link = os.path.join(build, "scu_link")
top = os.path.join(build, "scu")

views.append(("scu_link", "GDS", "scu_link.gds", os.path.join(link, "7_eco.gds"),
              lambda path: read_by_signoff(path, ["scu_link", "scu"])))
views.append(("scu_link", "abstract LEF", "scu_link.lef", os.path.join(arguments.link_views, "scu_link.lef"),
              lambda path: read_by_signoff(path, ["scu"])))
for corner, _, _, _ in CORNERS:
    views.append(("scu_link", f"Liberty, {corner}", f"scu_link_{corner}.lib",
                  os.path.join(arguments.link_views, f"scu_link_{corner}.lib"),
                  lambda path: read_by_signoff(path, ["scu"])))

views.append(("scu", "GDS, partitions merged", "scu.gds", os.path.join(top, "7_eco.gds"),
              lambda path: read_by_signoff(path, ["scu"])))
views.append(("scu", "database", "scu.odb", os.path.join(top, "7_eco.odb"),
              lambda path: read_by_signoff(path, ["scu"])))

for level, folder in (("scu_link", link), ("scu", top)):
    views.append((level, "netlist with scan", f"{level}.v", os.path.join(folder, "7_eco.v"),
                  lambda path: "written with the database"))
    for corner, name, signoff_corner, _ in CORNERS:
        views.append((level, f"SPEF, {corner}", f"{level}_{corner}.spef", os.path.join(folder, name),
                      lambda path, level=level, signoff_corner=signoff_corner:
                          same_extraction(path, level, signoff_corner)))
    for mode in ("func", "shift"):
        source = os.path.join(arguments.constraints, level, "constraints", f"{mode}.sdc")
        named = os.path.join(root, arguments.flow, level, "constraints", f"{mode}.sdc")
        views.append((level, f"SDC {mode}, source", f"{level}_{mode}.source.sdc", source,
                      lambda path, level=level, named=named: read_by_signoff(path, [level], named)))
    views.append((level, "sign-off report", f"{level}_signoff.json",
                  os.path.join(arguments.signoff, level, "report.json"),
                  lambda path, level=level: f"sign-off {runs.get(level, ['?', '?'])[1]}"))

rows = []
for level, view, name, source, check in views:
    target = os.path.join(out, level, name)
    if not os.path.isfile(source):
        problems.append(f"no source {relative(source)} for {level} {view}")
        continue
    verified = check(source)
    temporary = target + ".part"
    shutil.copyfile(source, temporary)
    os.replace(temporary, target)
    shown = relative(source)
    if revision and view.startswith("SDC"):
        shown = f"{os.path.join(arguments.flow, level, 'constraints', os.path.basename(source))} at {revision}"
    rows.append((level, view, os.path.join(level, name), shown, verified))

# The resolved constraints are written by resolve_sdc.tcl before this step.
for level in LEVELS:
    for mode in ("func", "shift"):
        name = os.path.join(level, f"{level}_{mode}.sdc")
        if not os.path.isfile(os.path.join(out, name)):
            problems.append(f"no resolved SDC {name}")
            continue
        source = f"{relative(os.path.join(build, level, '7_eco.odb'))}, SPEF and source SDC"
        rows.append((level, f"SDC {mode}, resolved", name, source, "written here"))

rows.sort(key=lambda row: LEVELS.index(row[0]))

# -----------------------------------------------------------------------------
# Manifest
# -----------------------------------------------------------------------------

commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"],
                        capture_output=True, text=True).stdout.strip() or "unknown"
changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True).stdout.strip()

lines = ["SCU hand-off views", ""]
lines.append(f"Built by make views at commit {commit}" + (", with uncommitted changes." if changed else "."))
for level in LEVELS:
    layout_run, signoff_run = runs.get(level, ["?", "?"])
    verdict = reports[level]["verdict"] if level in reports else "no report"
    lines.append(f"{level:<9} database of run {layout_run}, signed off in run {signoff_run} "
                 f"(signoff {reports.get(level, {}).get('version', '?')}, {verdict})")
lines.append("")

header = ("level", "view", "file", "bytes", "source", "provenance")
table = [header]
for level, view, name, source, verified in rows:
    size = os.path.getsize(os.path.join(out, name))
    table.append((level, view, name, f"{size:,}", source, verified))
widths = [max(len(row[column]) for row in table) for column in range(len(header))]
for index, row in enumerate(table):
    lines.append("  ".join(value.rjust(widths[column]) if column == 3 else value.ljust(widths[column])
                           for column, value in enumerate(row)).rstrip())
    if index == 0:
        lines.append("  ".join("-" * width for width in widths))
lines.append("")

lines.append("SPEF corners")
for corner, _, signoff_corner, meaning in CORNERS:
    lines.append(f"  {corner:<5} {signoff_corner:<16} {meaning}")
lines.append("")

lines.append("Top GDS against the partition's GDS")
with open(arguments.gds_check) as file:
    lines.extend("  " + line.rstrip() for line in file if line.strip())
lines.append("")

lines.append("SHA-256")
for level, view, name, source, verified in rows:
    lines.append(f"  {digest(os.path.join(out, name))}  {name}")

for problem in problems:
    print(f"views: {problem}", file=sys.stderr)
if problems:
    lines.append("")
    lines.extend(f"FAILED {problem}" for problem in problems)

with open(os.path.join(out, "manifest.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"views: wrote {os.path.join(out, 'manifest.txt')} with {len(rows)} views")
sys.exit(1 if problems else 0)
