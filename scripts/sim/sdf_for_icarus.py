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


def added(text, extra):
    values = triple(text)
    if values is None:
        return text
    return ":".join("%.4f" % (value + more) for value, more in zip(values, extra))


def main(source, target, sram):
    # collect the wire delays of every driver pin
    wires = {}
    dropped = []
    with open(source) as sdf:
        for line in sdf:
            match = INTERCONNECT.match(line)
            if not match:
                continue
            driver, _, rise, fall = match.groups()
            if not PIN.match(driver):
                dropped.append(max(triple(rise)[1], triple(fall)[1]))
                continue
            wires.setdefault(driver, []).append((triple(rise), triple(fall)))
    print("sdf: %d driver pins with wire delays, %d wire delays from input ports"
          % (len(wires), len(dropped)))

    # mean delay of each driver's wires, and the widest spread between its loads
    means = {}
    spread = 0.0
    for driver, loads in wires.items():
        rise = [sum(load[0][k] for load in loads) / len(loads) for k in range(3)]
        fall = [sum(load[1][k] for load in loads) / len(loads) for k in range(3)]
        means[driver] = (rise, fall)
        typical = [max(load[0][1], load[1][1]) for load in loads]
        spread = max(spread, max(typical) - min(typical))

    # Copy the cells, each wire's delay added to the arcs that drive it
    # Icarus cannot annotate the SRAM's bit-select paths, and a parse error
    # there ends the whole file, so the SRAM cells are left out.
    folded = set()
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
                    if driver not in means:
                        return match.group(0)
                    folded.add(driver)
                    rise, fall = means[driver]
                    return "(IOPATH %s %s (%s) (%s))" % (match.group(1), pin, added(match.group(3), rise),
                                                          added(match.group(4), fall))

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
    print("sdf: widest spread of wire delays between the loads of one driver %.4f ns" % spread)
    if cells == 0 or not folded:
        print("sdf: FAIL nothing was written")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3]))
