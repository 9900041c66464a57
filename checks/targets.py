#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

SLVT_MAX_PCT = 32.0
UTILIZATION_PCT = {"sre_slice": 54.0, "sre_front": 52.0}
UTILIZATION_TOLERANCE = 3.0
INSTANCES = {"windlass_sre": 1, "sre_front": 1, "sre_slice": 4}
FILL = re.compile(r"^(FILL|DECAP)")


class TargetError(Exception):
    pass


# LEF AND DEF READING

def read_lef_sizes(paths):
    """{master: (class, width, height)}, sizes in microns."""
    masters = {}
    for path in paths:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = ["", 0.0, 0.0]
                elif master and words[0] == "CLASS" and not masters[master][0]:
                    masters[master][0] = " ".join(words[1:])
                elif master and words[0] == "SIZE" and len(words) >= 4:
                    masters[master][1:] = [float(words[1]), float(words[3])]
                elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return {name: tuple(entry) for name, entry in masters.items()}


def read_def(path):
    if not os.path.isfile(path):
        raise TargetError(f"no DEF {path}")
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not die or not section:
        raise TargetError(f"{path}: no UNITS, rectangular DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) / scale for value in die.groups())
    components = []
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise TargetError(f"{path}: cannot read the component entry '{entry.strip()[:60]}'")
        components.append(words[2])
    if len(components) != int(section.group(1)):
        raise TargetError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return (x2 - x1) * (y2 - y1), components


# FIGURES

def level_figures(path, masters):
    die_area, components = read_def(path)
    cells = slvt = 0
    area = 0.0
    for master in components:
        if master not in masters:
            raise TargetError(f"{path}: no LEF gives the size of {master}")
        kind, width, height = masters[master]
        if FILL.match(master) or "SPACER" in kind:
            continue
        area += width * height
        if kind.startswith("CORE") and "WELLTAP" not in kind:
            cells += 1
            slvt += master.endswith("_SL")
    return {"cells": cells, "slvt": slvt, "utilization": 100.0 * area / die_area}


def main():
    parser = argparse.ArgumentParser(description="Hold the placed or final levels to the SLVT and utilization targets.")
    parser.add_argument("--def", dest="defs", action="append", required=True, help="LEVEL=DEF of each level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or patterns for the masters' sizes")
    arguments = parser.parse_args()

    results = []

    def judge(holds, text):
        results.append(holds)
        print(f"{'PASS' if holds else 'FAIL'} {text}")

    try:
        lefs = sorted({path for pattern in arguments.lef for path in glob.glob(os.path.expandvars(pattern))})
        if not lefs:
            raise TargetError("no LEF file found")
        masters = read_lef_sizes(lefs)
        figures = {}
        for entry in arguments.defs:
            level, path = entry.split("=", 1)
            if level not in INSTANCES:
                raise TargetError(f"unknown level {level}")
            figures[level] = level_figures(path, masters)
        missing = sorted(set(INSTANCES) - set(figures))
        if missing:
            raise TargetError(f"no DEF given for {', '.join(missing)}")
    except (TargetError, OSError, ValueError) as error:
        print(f"FAIL targets cannot be judged: {error}")
        return 1

    # SLVT SHARE
    for level, figure in figures.items():
        share = 100.0 * figure["slvt"] / figure["cells"] if figure["cells"] else float("nan")
        judge(share <= SLVT_MAX_PCT,
              f"slvt {level} {share:.2f}% of {figure['cells']} cells (at most {SLVT_MAX_PCT:g}%)")
    cells = sum(INSTANCES[level] * figure["cells"] for level, figure in figures.items())
    slvt = sum(INSTANCES[level] * figure["slvt"] for level, figure in figures.items())
    share = 100.0 * slvt / cells if cells else float("nan")
    judge(share <= SLVT_MAX_PCT, f"slvt whole design {share:.2f}% of {cells} cells (at most {SLVT_MAX_PCT:g}%)")

    # UTILIZATION
    for level, target in UTILIZATION_PCT.items():
        value = figures[level]["utilization"]
        judge(abs(value - target) <= UTILIZATION_TOLERANCE,
              f"utilization {level} {value:.2f}% (target {target:g} +- {UTILIZATION_TOLERANCE:g})")

    print(f"targets: {results.count(True)} passed, {results.count(False)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
