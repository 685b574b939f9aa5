#!/usr/bin/env python3
# Latch-up rules LU.c and LU.c1 in windows

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

RULES = ("LU.c", "LU.c1")
COMPLETION = "KLayout DRC run for maximum ruleSet completed in"


def fail(message):
    print(f"latchup: FAIL {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Run the kit's LU.c and LU.c1 rules on a GDS in flat windows")
parser.add_argument("gds")
parser.add_argument("topcell")
parser.add_argument("out")
parser.add_argument("--jobs", type=int, default=4, help="KLayout processes side by side")
parser.add_argument("--window", type=float, default=400.0, help="window core size in um")
parser.add_argument("--border", type=float, default=20.0, help="border around each core in um")
parser.add_argument("--timeout", type=int, default=3600, help="time-out of one window in s")
args = parser.parse_args()
start = time.time()

# Find the inputs
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc")
if not os.path.isfile(kit_deck):
    fail(f"missing the kit's deck {kit_deck}")
if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
    fail(f"missing input {args.gds}")
if args.border < 20.0:
    fail(f"a border of {args.border} um is under 20 um")
os.makedirs(args.out, exist_ok=True)
out = os.path.abspath(args.out)

# Split the kit's deck into its parts
lines = open(kit_deck).read().split("\n")
assignment = re.compile(r"^([A-Za-z_]\w*) = (.+)$")
source_line = re.compile(r'^([A-Za-z_]\w*) = source\.(polygons|labels|edges)\("(\d+)/(\d+)"\)$')
first_source = next((i for i, line in enumerate(lines) if source_line.match(line)), None)
first_rule = next((i for i, line in enumerate(lines) if line.startswith("-> ")), None)
trailer = next((i for i, line in enumerate(lines) if line.startswith('puts("Number of DRC errors')), None)
if first_source is None or first_rule is None or trailer is None:
    fail("the kit's deck has no layer sources, rule blocks or closing lines where they are expected")
if not any(COMPLETION in line for line in lines[trailer:]):
    fail("the kit's deck has no completion line")

# Collect the layer sources and derived layers
# Every line between the first source and the first rule must be one whole
# assignment, or the selection below could miss a statement.
definitions = {}
for number in range(first_source, first_rule):
    line = lines[number]
    if not line.strip():
        continue
    match = assignment.match(line)
    if not match or line.count("(") != line.count(")"):
        fail(f"line {number + 1} of the kit's deck is not a one-line assignment: {line[:80]}")
    if match.group(1) in definitions:
        fail(f"the kit's deck defines {match.group(1)} twice")
    definitions[match.group(1)] = number

# Find the two rule blocks
blocks = {}
for rule in RULES:
    ends = [i for i, line in enumerate(lines) if f'.output("{rule}",' in line]
    if len(ends) != 1:
        fail(f"the kit's deck has {len(ends)} blocks for {rule}")
    begin = ends[0]
    while begin > 0 and not lines[begin].lstrip().startswith("-> "):
        begin -= 1
    if not lines[begin].lstrip().startswith("-> "):
        fail(f"no start of the {rule} block")
    blocks[rule] = lines[begin:ends[0] + 1]

# Name the layers that an expression reads
# Method names, keyword arguments, symbols and strings are skipped, as are a
# block's own variables and the engine's acute_limit.
words = {"do", "end", "true", "false", "nil", "if", "else", "acute_limit"}


def names_read(text, local=()):
    text = re.sub(r'"[^"]*"', "", text)
    found = set()
    for match in re.finditer(r"(?<![\w.:$@])([A-Za-z_]\w*)(?![\w(:])", text):
        name = match.group(1)
        if name in words or name in local:
            continue
        if name not in definitions:
            fail(f"the kit's deck does not define {name}, which the latch-up rules read")
        found.add(name)
    return found


# Close the set of layers over their definitions
needed = set()
pending = set()
for rule, block in blocks.items():
    head = re.match(r"\s*-> \(;([^)]*)\)", block[0])
    local = {name.strip() for name in head.group(1).split(",")} if head else set()
    pending |= names_read("\n".join(block[1:]), local)
while pending:
    name = pending.pop()
    if name in needed:
        continue
    needed.add(name)
    if not source_line.match(lines[definitions[name]]):
        pending |= names_read(assignment.match(lines[definitions[name]]).group(2))
ordered = sorted(needed, key=definitions.get)

# Refuse a deck that assigns one of these layers again elsewhere
for number, line in enumerate(lines):
    match = re.match(r"^\s*([A-Za-z_]\w*) = ", line)
    if match and match.group(1) in needed and number != definitions[match.group(1)]:
        fail(f"line {number + 1} of the kit's deck assigns {match.group(1)} again")
sources = [name for name in ordered if source_line.match(lines[definitions[name]])]
derived = [name for name in ordered if name not in sources]
layers = [tuple(int(number) for number in source_line.match(lines[definitions[name]]).group(3, 4))
          for name in sources]
if "Activ" not in sources:
    fail("the latch-up rules do not read Activ")
activ = layers[sources.index("Activ")]

# Write the derived deck
deck = os.path.join(out, "latchup.drc")
with open(deck, "w") as output:
    output.write("\n".join(lines[:first_source]) + "\n")
    output.write(f"# LU.c and LU.c1 of {kit_deck}\n")
    output.write("\n".join(lines[definitions[name]] for name in ordered) + "\n\n")
    for rule in RULES:
        output.write("\n".join(blocks[rule]) + "\n")
    output.write("\n" + "\n".join(lines[trailer:]))
print(f"latchup: derived deck {deck}: {len(sources)} layers, {len(derived)} derived layers, rules {' '.join(RULES)}")
print(f"latchup: layers {' '.join(f'{name} {layer}/{datatype}' for name, (layer, datatype) in zip(sources, layers))}")

# Read the layout
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.topcell)
if top is None:
    fail(f"no cell {args.topcell} in {args.gds}")
extent = top.bbox()
if extent.empty():
    fail(f"cell {args.topcell} is empty")
dbu = layout.dbu
size = int(round(args.window / dbu))
border = int(round(args.border / dbu))
columns = math.ceil(extent.width() / size)
rows = math.ceil(extent.height() / size)
total = columns * rows
print(f"latchup: {args.gds}, cell {args.topcell} {extent.to_dtype(dbu)} um, {columns} x {rows} windows "
      f"of {args.window:g} um with a {args.border:g} um border, {args.jobs} processes")

# Step of the enlargement in LU.c and LU.c1, from the kit's deck
step_match = re.search(r"ext_enlarge_inside\([^,]+, 6\.um, ([0-9.]+)\.um\)", "\n".join(blocks["LU.c"]))
if not step_match:
    fail("no enlargement step in the LU.c block")
hop = int(math.ceil(float(step_match.group(1)) / 2 / dbu))


def owner(box):
    column = min(max((box.left - extent.left) // size, 0), columns - 1)
    row = min(max((box.bottom - extent.bottom) // size, 0), rows - 1)
    return column, row


# Cut one window with the deck's layers
# The rules select whole merged polygons, so a window gives the whole run's
# result only for the Activ that it holds entirely. Activ grown by half the
# rules' step gives the groups that an enlargement can cross. The cells' tie
# strips join each row into one group as long as the row, which every
# vertical window edge cuts, so only the top and bottom edges are held to
# this: a group cut by them must not reach the core. The library's cells,
# fill cells included, carry contacts along both tie strips, so a row cut by
# a vertical edge keeps them within the border.
def cut(column, row):
    core = db.Box(extent.left + column * size, extent.bottom + row * size,
                  min(extent.left + (column + 1) * size, extent.right),
                  min(extent.bottom + (row + 1) * size, extent.top))
    clip = core.enlarged(border, border)
    name = f"{args.topcell}_{column}_{row}"
    window = db.Layout()
    window.dbu = dbu
    cell = window.create_cell(name)
    for (layer, datatype) in layers:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec_touching(index, clip)) & db.Region(clip)
        cell.shapes(window.layer(layer, datatype)).insert(region)
        if (layer, datatype) == activ:
            for group in region.sized(hop).each():
                reach = group.bbox()
                cut_off = reach.top >= clip.top or reach.bottom <= clip.bottom
                if cut_off and reach.touches(core):
                    return core, clip, None, f"Activ at {reach.to_dtype(dbu)} is cut by the window's edge and reaches its core"
    path = os.path.join(out, "windows", f"{name}.oas")
    window.write(path)
    return core, clip, path, None


# Run the deck on one window
def run(column, row, path):
    name = f"{args.topcell}_{column}_{row}"
    report = os.path.join(out, "windows", f"{name}.lyrdb")
    log = os.path.join(out, "windows", f"{name}.log")
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={path}", "-rd", f"topcell={name}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", "run_mode=flat", "-rd", "threads=1"]
    begin = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return time.time() - begin, None, f"timed out after {args.timeout} s"
    seconds = time.time() - begin
    with open(os.path.join(out, "windows", f"{name}.out"), "w") as output:
        output.write(result.stdout)
    if result.returncode != 0:
        error = next((line for line in result.stdout.splitlines() if line.startswith("ERROR")), "")
        return seconds, None, f"KLayout ended with status {result.returncode} {error[:200]}"
    if COMPLETION not in result.stdout:
        return seconds, None, "the deck printed no completion line"
    if not os.path.isfile(report):
        return seconds, None, "the deck wrote no report"
    try:
        database = rdb.ReportDatabase("")
        database.load(report)
    except Exception as error:
        return seconds, None, f"the report can't be read: {error}"
    categories = {category.name(): category for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        return seconds, None, f"the report has no category for {' '.join(missing)}"
    found = []
    for rule in RULES:
        for item in database.each_item_per_category(categories[rule].rdb_id()):
            for value in item.each_value():
                shape = value.polygon() if value.is_polygon() else value.box() if value.is_box() else \
                    value.edge_pair() if value.is_edge_pair() else value.edge() if value.is_edge() else None
                if shape is None:
                    return seconds, None, f"a {rule} marker has no geometry: {value}"
                found.append((rule, shape))
    return seconds, found, None


# Cut the windows and run them side by side
os.makedirs(os.path.join(out, "windows"), exist_ok=True)
failed = {}
markers = []
times = []
done = 0
ran = 0
with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    jobs = {}
    for row in range(rows):
        for column in range(columns):
            core, clip, path, problem = cut(column, row)
            if problem:
                failed[(column, row)] = problem
                print(f"latchup: window {column},{row}: {problem}", flush=True)
                continue
            jobs[pool.submit(run, column, row, path)] = (column, row, clip)
    print(f"latchup: {len(jobs)} windows cut after {time.time() - start:.0f} s", flush=True)
    for job in concurrent.futures.as_completed(jobs):
        column, row, clip = jobs[job]
        done += 1
        seconds, found, problem = job.result()
        times.append(seconds)
        if problem:
            failed[(column, row)] = problem
            print(f"latchup: window {column},{row} ({done}/{len(jobs)}): {problem} after {seconds:.0f} s", flush=True)
            continue
        ran += 1

        # Keep the markers whose lower left corner is in the core
        # A kept marker that runs to the window's edge can be a cut piece that
        # lost its contact outside the window, so it fails the window.
        counts = dict.fromkeys(RULES, 0)
        inner = clip.enlarged(-1, -1).to_dtype(dbu)
        for rule, shape in found:
            box = shape.bbox()
            if owner(db.Box(int(round(box.left / dbu)), int(round(box.bottom / dbu)), 0, 0)) != (column, row):
                continue
            if not inner.contains(box.p1) or not inner.contains(box.p2):
                failed[(column, row)] = f"the {rule} marker at {box} runs to the window's edge"
            markers.append((rule, column, row, shape))
            counts[rule] += 1
        print(f"latchup: window {column},{row} ({done}/{len(jobs)}) {seconds:.0f} s, "
              + ", ".join(f"{rule} {counts[rule]}" for rule in RULES), flush=True)

# Write the markers
with open(os.path.join(out, "markers.txt"), "w") as output:
    for rule, column, row, shape in markers:
        output.write(f"{rule}\t{column},{row}\t{shape.bbox()}\t{shape}\n")
merged = rdb.ReportDatabase("LU.c and LU.c1 in windows")
merged.top_cell_name = args.topcell
merged_cell = merged.create_cell(args.topcell)
categories = {rule: merged.create_category(rule) for rule in RULES}
for rule, column, row, shape in markers:
    merged.create_item(merged_cell.rdb_id(), categories[rule].rdb_id()).add_value(shape)
merged.save(os.path.join(out, "markers.lyrdb"))

# Summarize
counts = {rule: sum(1 for marker in markers if marker[0] == rule) for rule in RULES}
elapsed = time.time() - start
print(f"latchup: {total} windows, {ran} ran to the end, longest {max(times, default=0):.0f} s, "
      f"mean {sum(times) / max(len(times), 1):.0f} s, wall time {elapsed:.0f} s")
for rule in RULES:
    print(f"latchup: {rule}: {counts[rule]} markers")
for marker in markers[:20]:
    print(f"  {marker[0]}\t{marker[3].bbox()}")
print(f"latchup: markers in {os.path.join(out, 'markers.txt')}")
if failed:
    fail(f"{len(failed)} of {total} windows failed: "
         + "; ".join(f"{column},{row} {problem}" for (column, row), problem in sorted(failed.items())[:5]))
if markers:
    fail(f"{len(markers)} markers, " + ", ".join(f"{rule} {counts[rule]}" for rule in RULES))
print(f"latchup: PASS no marker in {total} windows")
