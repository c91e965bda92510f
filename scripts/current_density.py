#!/usr/bin/env python3
# ============================================================================
# current_density.py : supply grid and clock trunks against current limits
# ============================================================================

import argparse
import csv
import math
import sys
from collections import defaultdict

VDD = 1.2
BUCKET = 10000


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_limits(path):
    """Layers of the technology LEF in order, with their type and DC limit."""
    layers = {}
    order = []
    name = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and name is None:
            name = words[1]
            layers[name] = {"type": None, "limit": None}
            order.append(name)
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] == "TYPE":
            layers[name]["type"] = words[1].rstrip(";")
        elif name and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            layers[name]["limit"] = float(words[2].rstrip(";"))
    if not any(layer["limit"] for layer in layers.values()):
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    return layers, order


def read_table(path):
    """Tab-separated rows after the comment lines, keyed by the header."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    lines = [line for line in lines if not line.startswith("#")]
    settings = {}
    while lines and len(lines[0].split("\t")) == 2 and lines[0].split("\t")[0] == "dbu":
        settings["dbu"] = int(lines.pop(0).split("\t")[1])
    if not lines:
        raise CheckError(f"{path} is empty")
    header = lines[0].split("\t")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"unparsed line of {path}: {line}")
        rows.append(dict(zip(header, fields)))
    return settings, rows


class Shapes:
    """Supply shapes of one net and layer, found by location."""

    def __init__(self):
        self.shapes = []
        self.buckets = defaultdict(list)

    def add(self, box, data):
        index = len(self.shapes)
        self.shapes.append((box, data))
        x0, y0, x1, y1 = box
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.buckets[bx, by].append(index)

    def holding(self, points):
        x, y = points[0]
        found = []
        for index in self.buckets.get((x // BUCKET, y // BUCKET), ()):
            box, data = self.shapes[index]
            if all(box[0] <= px <= box[2] and box[1] <= py <= box[3] for px, py in points):
                found.append((box, data))
        return found


def read_grid(path, layers):
    settings, rows = read_table(path)
    if "dbu" not in settings:
        raise CheckError(f"{path} does not give the database unit")
    wires = defaultdict(Shapes)
    vias = defaultdict(Shapes)
    for row in rows:
        try:
            box = tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
            cuts = int(row["cuts"])
        except ValueError:
            raise CheckError(f"unparsed row of {path}: {row}")
        if row["layer"] not in layers:
            raise CheckError(f"{path} names the unknown layer {row['layer']}")
        if row["kind"] in ("wire", "pin", "cellpin"):
            wires[row["net"], row["layer"]].add(box, row["kind"])
        elif row["kind"] == "via":
            if cuts < 1:
                raise CheckError(f"via without cuts in {path}: {row}")
            vias[row["net"], row["below"], row["above"]].add(box, (row["layer"], cuts))
        else:
            raise CheckError(f"unknown shape kind in {path}: {row}")
    return settings["dbu"], wires, vias


# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------

def judge_grid(folder, dbu, wires, vias, layers, order):
    """Worst density of every layer and cut over both supply nets."""
    worst = {}
    strap_amps = defaultdict(float)
    segments = 0
    for net in ("VDD", "VSS"):
        path = f"{folder}/{net}.current.csv"
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        if len(lines) < 2 or not lines[0].startswith("Node0 Layer"):
            raise CheckError(f"{path} has no segment currents")
        for line in csv.reader(lines[1:]):
            if len(line) != 7:
                raise CheckError(f"unparsed line of {path}: {','.join(line)}")
            first, second = line[0], line[3]
            for layer in (first, second):
                if layers.get(layer, {}).get("type") != "ROUTING":
                    raise CheckError(f"{path} names the unknown layer {layer}")
            try:
                points = [(round(float(line[1]) * dbu), round(float(line[2]) * dbu)),
                          (round(float(line[4]) * dbu), round(float(line[5]) * dbu))]
                amps = abs(float(line[6]))
            except ValueError:
                raise CheckError(f"unparsed line of {path}: {','.join(line)}")
            segments += 1

            group = "grid"
            if first == second:
                (x0, y0), (x1, y1) = points
                found = [shape for shape in wires[net, first].holding(points) if shape[1] != "cellpin"]
                if found and y0 == y1 and x0 != x1:
                    width = min(box[3] - box[1] for box, _ in found)
                elif found and x0 == x1 and y0 != y1:
                    width = min(box[2] - box[0] for box, _ in found)
                else:
                    # A segment that leaves the grid's own wiring runs in a
                    # cell's supply pin, and the solver joins such nodes
                    # slantwise. It takes the narrowest shape at either end.
                    ends = [wires[net, first].holding([point]) for point in points]
                    if not all(ends):
                        raise CheckError(f"no {net} shape holds the segment {','.join(line)}")
                    width = min(min(box[2] - box[0], box[3] - box[1]) for box, _ in ends[0] + ends[1])
                    if not found:
                        group = "cell pins"
                layer = first
                size = width / dbu
                density = amps * 1e3 / size
            else:
                below, above = sorted((first, second), key=order.index)
                found = vias[net, below, above].holding(points)
                if not found:
                    found = vias[net, below, above].holding(points[:1]) + vias[net, below, above].holding(points[1:])
                if not found:
                    raise CheckError(f"no {net} via holds the segment {','.join(line)}")
                layer = found[0][1][0]
                size = min(data[1] for _, data in found)
                density = amps * 1e3 / size
                if above == "TopMetal1":
                    straps = [box for box, kind in wires[net, above].holding(points[1:]) if kind == "wire"]
                    if not straps:
                        raise CheckError(f"no {net} strap holds the via {','.join(line)}")
                    strap_amps[net, straps[0]] += amps

            if layers[layer]["limit"] is None:
                raise CheckError(f"{layer} carries current and has no limit in the LEF")
            key = (layer, group)
            if key not in worst or density > worst[key]["density"]:
                worst[key] = {"density": density, "size": size, "amps": amps, "net": net,
                                "where": (points[0][0] / dbu, points[0][1] / dbu)}

    # The solver feeds the TopMetal1 straps along their whole length, so its
    # strap currents stay near zero. Each strap is taken to carry all that
    # its vias draw out at one end, wherever the chip feeds it.
    if not strap_amps:
        raise CheckError(f"no current reaches a TopMetal1 strap in {folder}")
    for (net, box), amps in strap_amps.items():
        width = min(box[2] - box[0], box[3] - box[1]) / dbu
        density = amps * 1e3 / width
        key = ("TopMetal1", "straps")
        if key not in worst or density > worst[key]["density"]:
            worst[key] = {"density": density, "size": width, "amps": amps, "net": net,
                          "where": ((box[0] + box[2]) / 2 / dbu, None)}
    return worst, segments


# ----------------------------------------------------------------------------
# Clock trunks
# ----------------------------------------------------------------------------

def judge_trunks(path, layers, periods):
    """Each trunk net's driver segment against its narrowest wire and via."""
    _, rows = read_table(path)
    if not rows:
        raise CheckError(f"{path} holds no trunk net")
    results = []
    for row in rows:
        if row["clock"] not in periods:
            raise CheckError(f"{path} names the unknown clock {row['clock']}")
        try:
            farads = float(row["wire_f"]) + float(row["pin_f"])
            sizes = dict((item.split("=")[0], float(item.split("=")[1]))
                         for item in row["narrowest"].split(","))
        except (ValueError, IndexError):
            raise CheckError(f"unparsed row of {path}: {row}")
        amps = farads * VDD / periods[row["clock"]]
        for layer, size in sizes.items():
            if layer not in layers:
                raise CheckError(f"{path} names the unknown layer {layer}")
            if layers[layer]["limit"] is None:
                raise CheckError(f"{layer} carries clock current and has no limit in the LEF")
            limit_amps = layers[layer]["limit"] * size * 1e-3
            results.append({"net": row["net"], "clock": row["clock"], "layer": layer,
                            "size": size, "farads": farads, "amps": amps,
                            "margin": limit_amps / amps})
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--trunks", required=True)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--bound", required=True)
    arguments = parser.parse_args()

    periods = {"core_clk": 7.52e-9, "ring_clk": 40.0e-9}
    failures = []
    try:
        layers, order = read_limits(arguments.lef)
        dbu, wires, vias = read_grid(arguments.grid, layers)
        activities = {}
        for label, folder in (("workload", arguments.workload), ("bound", arguments.bound)):
            activities[label], count = judge_grid(folder, dbu, wires, vias, layers, order)
            print(f"{label}: {count} segments and vias read from {folder}")
        trunks = judge_trunks(arguments.trunks, layers, periods)
    except CheckError as error:
        print(f"EM FAIL: {error}")
        return 1

    print()
    print("Supply grid, worst segment of each layer and cut (margin = limit / density)")
    print(f"{'layer':<19} {'limit':>6} {'unit':<6} {'size':>6} "
          f"{'workload':>10} {'margin':>8} {'bound':>10} {'margin':>8}  worst at the bound")
    for key in sorted(activities["bound"], key=lambda key: (order.index(key[0]), key[1])):
        layer, group = key
        name = layer if group == "grid" else f"{layer} {group}"
        limit = layers[layer]["limit"]
        unit = "mA/um" if layers[layer]["type"] == "ROUTING" else "mA/cut"
        cells = []
        for label in ("workload", "bound"):
            worst = activities[label].get(key)
            if worst is None:
                print(f"EM FAIL: no {name} current at the {label} activity")
                return 1
            margin = limit / worst["density"] if worst["density"] > 0 else math.inf
            cells.append((worst, margin))
            if margin < 1:
                failures.append(f"{name} at the {label} activity, {worst['density']:.3f} {unit}")
        worst = cells[1][0]
        x, y = worst["where"]
        where = f"{worst['net']} ({x:.2f}, {y:.2f})" if y is not None else f"{worst['net']} strap at x = {x:.2f}"
        size = f"{worst['size']:.2f}" if unit == "mA/um" else f"{worst['size']:.0f}"
        margins = [f"{margin:>8.1f}" if margin < 1e4 else f"{'>10000':>8}" for _, margin in cells]
        print(f"{name:<19} {limit:>6.2f} {unit:<6} {size:>6} "
              f"{cells[0][0]['density']:>10.4f} {margins[0]} "
              f"{cells[1][0]['density']:>10.4f} {margins[1]}  {where}")

    print()
    print("Clock trunks, driver segment of the net in its narrowest wire or via")
    print(f"{'net':<28} {'clock':<9} {'load fF':>8} {'uA':>7} {'layer':<8} {'size':>5} {'margin':>7}")
    tightest = {}
    for item in trunks:
        if item["net"] not in tightest or item["margin"] < tightest[item["net"]]["margin"]:
            tightest[item["net"]] = item
        if item["margin"] < 1:
            failures.append(f"trunk {item['net']} on {item['layer']}")
    trunks = sorted(tightest.values(), key=lambda item: item["margin"])
    for item in trunks[:6] + [item for item in trunks if item["clock"] != "core_clk"][:2]:
        print(f"{item['net']:<28} {item['clock']:<9} {item['farads'] * 1e15:>8.1f} "
              f"{item['amps'] * 1e6:>7.2f} {item['layer']:<8} {item['size']:>5g} {item['margin']:>7.1f}")
    nets = len(set(item["net"] for item in trunks))

    print()
    if failures:
        print(f"EM FAIL: {len(failures)} over the limit, first {failures[0]}")
        return 1
    grid_margin = min(layers[key[0]]["limit"] / worst["density"]
                      for label in activities for key, worst in activities[label].items()
                      if worst["density"] > 0)
    print(f"EM PASS: every grid layer and cut at both activities, least margin {grid_margin:.1f}; "
          f"{nets} trunk nets, least margin {trunks[0]['margin']:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
