#!/usr/bin/env python3
"""SDF rewritten for Icarus"""

import re
import sys

INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)\s*$")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(.*)\)\s*$")
PIN = re.compile(r"^(.*[^\\])\.([^.]+)$")


def triple(text):
    return [float(value) for value in text.split(":")] if text else None


CLAMPED = [0, 0.0]


def added(text, extra):
    """Add a triple to an SDF triple; a sum below zero is written as zero and counted"""
    values = triple(text)
    if values is None:
        return text
    sums = []
    for value, more in zip(values, extra):
        total = value + more
        if total < 0.0:
            CLAMPED[0] += 1
            CLAMPED[1] = max(CLAMPED[1], -total)
            total = 0.0
        sums.append("%.4f" % total)
    return ":".join(sums)


def arc_sources(source, sram):
    """The input pins that each cell's arcs start from, by instance

    An SRAM is left out of the rewritten file, so its pins are given a source
    of their own that no pin matches, and their wires stay with the driver.
    """
    sources = {}
    instance = None
    celltype = None
    with open(source) as sdf:
        for line in sdf:
            if "(CELLTYPE" in line:
                celltype = line
                continue
            match = INSTANCE.match(line)
            if match:
                instance = match.group(1)
                sources.setdefault(instance, set())
                if celltype is not None and '"%s"' % sram in celltype:
                    sources[instance].add("(left out)")
                continue
            for match in IOPATH.finditer(line):
                if instance is not None:
                    sources[instance].add(match.group(1))
    return sources


def main(source, target, sram):
    # collect the wire delays of every driver pin
    wires = {}
    dropped = []
    with open(source) as sdf:
        for line in sdf:
            match = INTERCONNECT.match(line)
            if not match:
                continue
            driver, load, rise, fall = match.groups()
            if not PIN.match(driver):
                dropped.append(max(triple(rise)[1], triple(fall)[1]))
                continue
            wires.setdefault(driver, []).append((load, triple(rise), triple(fall)))
    print("sdf: %d driver pins with wire delays, %d wire delays from input ports"
          % (len(wires), len(dropped)))

    # Fold each wire's delay where it is exact
    # A load whose cell has arcs from that pin only (a buffer, inverter or
    # delay cell, as every clock tree buffer is) takes its own wire's delay
    # into its own arcs. The driver's arcs take the mean of its other loads'
    # wires, the error being each such load's distance from the mean. A load
    # with no arc (an antenna diode) delays nothing and is left out. Folding
    # the mean of all loads into the driver had moved whole clock subtrees:
    # in closure_4a one clock tree net's four buffers lay 0.259 ns apart
    # (fast corner), and the shift run raced where a chain crossed them.
    sources = arc_sources(source, sram)
    means = {}
    load_extra = {}
    spread = 0.0
    at_loads = 0
    ignored = 0
    for driver, loads in wires.items():
        others = []
        singles = []
        for load in loads:
            match = PIN.match(load[0])
            cell_sources = sources.get(match.group(1), set()) if match else set()
            if not cell_sources:
                ignored += 1
            elif cell_sources == {match.group(2)}:
                singles.append(load)
            else:
                others.append(load)
        if others:
            rise = [sum(load[1][k] for load in others) / len(others) for k in range(3)]
            fall = [sum(load[2][k] for load in others) / len(others) for k in range(3)]
            typical = [max(load[1][1], load[2][1]) for load in others]
            spread = max(spread, max(typical) - min(typical))
        else:
            rise = [0.0, 0.0, 0.0]
            fall = [0.0, 0.0, 0.0]
        means[driver] = (rise, fall)
        for load in singles:
            load_extra[load[0]] = ([load[1][k] - rise[k] for k in range(3)],
                                   [load[2][k] - fall[k] for k in range(3)])
            at_loads += 1

    # Copy the cells, each wire's delay added to the arcs that drive it
    # Icarus cannot annotate the SRAM's bit-select paths, and a parse error
    # there ends the whole file, so the SRAM cells are left out.
    folded = set()
    folded_loads = set()
    cells = 0
    srams = 0
    block = []
    depth = 0
    with open(source) as sdf, open(target, "w") as out:
        for line in sdf:
            if depth == 0 and line.strip() == "(CELL":
                block = [line]
                depth = 1
                continue
            if depth == 0:
                # the header's empty typical values are refused too
                if not re.match(r"^\s*\((VOLTAGE|PROCESS|TEMPERATURE) ", line):
                    out.write(line)
                continue
            block.append(line)
            depth += line.count("(") - line.count(")")
            if depth > 0:
                continue
            text = "".join(block)
            if '"%s"' % sram in text:
                srams += 1
                continue
            instance = ""
            lines = []
            timing = 0
            for cell_line in block:
                match = INSTANCE.match(cell_line)
                if match:
                    instance = match.group(1)
                if "(INTERCONNECT" in cell_line:
                    continue

                # Icarus ignores timing checks, so they are left out
                if timing or "(TIMINGCHECK" in cell_line:
                    timing += cell_line.count("(") - cell_line.count(")")
                    continue

                def fold(match):
                    pin = match.group(2)
                    driver = "%s.%s" % (instance, pin) if instance else pin
                    load = "%s.%s" % (instance, match.group(1)) if instance else match.group(1)
                    rise_text, fall_text = match.group(3), match.group(4)
                    if load in load_extra:
                        folded_loads.add(load)
                        rise, fall = load_extra[load]
                        rise_text, fall_text = added(rise_text, rise), added(fall_text, fall)
                    if driver in means:
                        folded.add(driver)
                        rise, fall = means[driver]
                        rise_text, fall_text = added(rise_text, rise), added(fall_text, fall)
                    return "(IOPATH %s %s (%s) (%s))" % (match.group(1), pin, rise_text, fall_text)

                lines.append(IOPATH.sub(fold, cell_line))
            kept = "".join(lines)
            if "(IOPATH" not in kept:
                continue
            out.write(kept.replace("\\.", "\\/"))
            cells += 1

    lost = [driver for driver in means if driver not in folded]
    lost_worst = max((max(means[driver][0][1], means[driver][1][1]) for driver in lost), default=0.0)
    print("sdf: %d cells kept, %d SRAM cells left out" % (cells, srams))
    print("sdf: wire delays folded into the arcs of %d driver pins" % len(folded))
    print("sdf: %d driver pins have no arc to fold into, the largest mean wire delay among them %.4f ns"
          % (len(lost), lost_worst))
    print("sdf: wire delays from input ports left out, the largest %.4f ns" % max(dropped, default=0.0))
    print("sdf: %d wire delays folded into their own load's arcs (%d of them found there), %d loads without arcs left out"
          % (at_loads, len(folded_loads), ignored))
    print("sdf: %d arc values below zero written as zero, the largest by %.4f ns" % (CLAMPED[0], CLAMPED[1]))
    print("sdf: widest spread of wire delays between the loads of one driver %.4f ns" % spread)
    if len(folded_loads) != at_loads:
        print("sdf: FAIL %d loads' wire delays found no arc of their own, such as %s"
              % (at_loads - len(folded_loads), " ".join(sorted(set(load_extra) - folded_loads)[:3])))
        return 1
    if cells == 0 or not folded:
        print("sdf: FAIL nothing was written")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3]))
