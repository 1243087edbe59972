#!/usr/bin/env python3
"""Chooses the centres of the spare-cell clusters from a dump of the globally placed layout."""

import argparse
import math
import sys

import numpy as np

ROW_HEIGHT = 0.27


class PlanError(Exception):
    pass


def read_dump(path):
    layout = {"macros": [], "pins": [], "cells": [], "core": None}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "core":
                    layout["core"] = tuple(float(word) for word in words[1:5])
                elif kind == "macro":
                    layout["macros"].append({
                        "name": words[1], "box": tuple(float(word) for word in words[2:6]),
                        "pin_side": words[6], "band": float(words[7]), "row": words[8]})
                elif kind == "pin":
                    layout["pins"].append((words[1], float(words[2]), float(words[3])))
                elif kind == "cell":
                    layout["cells"].append((words[1], words[2], float(words[3]), float(words[4])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise PlanError(f"{path}:{number}: cannot read '{line.strip()}'")
    if layout["core"] is None or not layout["cells"]:
        raise PlanError(f"{path}: no core or no cells")
    return layout


def boxes_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Keepouts:
    """Macros with their halo, each macro's pin-access band, and the strip in front of each I/O pin."""

    def __init__(self, layout, halo, pin_front_depth, pin_front_span, edge_margin):
        self.core = layout["core"]
        self.edge_margin = edge_margin
        self.boxes = []
        for macro in layout["macros"]:
            lx, ly, ux, uy = macro["box"]
            self.boxes.append(("macro", (lx - halo, ly - halo, ux + halo, uy + halo)))
            band = macro["band"]
            side = macro["pin_side"]
            if side == "E":
                self.boxes.append(("pin band", (ux, ly, ux + band, uy)))
            elif side == "W":
                self.boxes.append(("pin band", (lx - band, ly, lx, uy)))
            elif side == "N":
                self.boxes.append(("pin band", (lx, uy, ux, uy + band)))
            elif side == "S":
                self.boxes.append(("pin band", (lx, ly - band, ux, ly)))
        core_lx, core_ly, core_ux, core_uy = self.core
        for name, x, y in layout["pins"]:
            distances = {"W": x - core_lx, "E": core_ux - x, "S": y - core_ly, "N": core_uy - y}
            side = min(distances, key=distances.get)
            if side == "W":
                box = (core_lx - 5, y - pin_front_span, core_lx + pin_front_depth, y + pin_front_span)
            elif side == "E":
                box = (core_ux - pin_front_depth, y - pin_front_span, core_ux + 5, y + pin_front_span)
            elif side == "S":
                box = (x - pin_front_span, core_ly - 5, x + pin_front_span, core_ly + pin_front_depth)
            else:
                box = (x - pin_front_span, core_uy - pin_front_depth, x + pin_front_span, core_uy + 5)
            self.boxes.append(("pin front", box))

    def clear(self, box):
        core_lx, core_ly, core_ux, core_uy = self.core
        margin = self.edge_margin
        if box[0] < core_lx + margin or box[1] < core_ly + margin or box[2] > core_ux - margin or box[3] > core_uy - margin:
            return False
        return not any(boxes_overlap(box, other) for _, other in self.boxes)

    def inside_macro(self, x, y):
        return any(kind == "macro" and other[0] <= x <= other[2] and other[1] <= y <= other[3]
                   for kind, other in self.boxes)


def cluster_box(x, y, width, height):
    return (x - width / 2, y - height / 2, x + width / 2, y + height / 2)


def nearest_clear(keepouts, x, y, width, height, reach, step=0.27):
    """The nearest centre to (x, y), within reach, whose cluster box is clear of every keep-out."""
    if keepouts.clear(cluster_box(x, y, width, height)):
        return x, y
    rings = int(reach / step)
    for ring in range(1, rings + 1):
        best = None
        for dx in range(-ring, ring + 1):
            for dy in (-ring, ring) if abs(dx) != ring else range(-ring, ring + 1):
                cx, cy = x + dx * step, y + dy * step
                if keepouts.clear(cluster_box(cx, cy, width, height)):
                    distance = math.hypot(cx - x, cy - y)
                    if best is None or distance < best[0]:
                        best = (distance, cx, cy)
        if best:
            return best[1], best[2]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--out", required=True)
    parser.add_argument("--grid", type=int, nargs=2, default=(7, 5), help="grid points across and up")
    parser.add_argument("--units", nargs="*", default=[], help="UNIT:COUNT[:pclk] for the density clusters")
    parser.add_argument("--width", type=float, default=2.2, help="cluster width, um")
    parser.add_argument("--height", type=float, default=6 * ROW_HEIGHT, help="cluster height, um")
    parser.add_argument("--near", type=float, default=23.0, help="aim for the nearest cluster, um")
    parser.add_argument("--second", type=float, default=37.0, help="aim for the second cluster, um")
    parser.add_argument("--separation", type=float, default=12.0, help="least distance of a density cluster from others, um")
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--pin-front-depth", type=float, default=10.0)
    parser.add_argument("--pin-front-span", type=float, default=3.0)
    parser.add_argument("--edge-margin", type=float, default=1.0)
    parser.add_argument("--bin", type=float, default=8.0, help="density bin, um")
    parser.add_argument("--most", type=int, default=90, help="most clusters in all")
    arguments = parser.parse_args()

    layout = read_dump(arguments.dump)
    keepouts = Keepouts(layout, arguments.halo, arguments.pin_front_depth, arguments.pin_front_span,
                        arguments.edge_margin)
    width, height = arguments.width, arguments.height
    core_lx, core_ly, core_ux, core_uy = layout["core"]
    clusters = []

    def add(x, y, kind, unit="-", clock="clk", reach=8.0):
        place = nearest_clear(keepouts, x, y, width, height, reach)
        if place is None:
            return False
        clusters.append({"x": place[0], "y": place[1], "kind": kind, "unit": unit, "clock": clock})
        return True

    # Grid
    # A point that falls on a macro is dropped; one in a pin band or in front of a pin is moved.
    across, up = arguments.grid
    pitch_x = (core_ux - core_lx) / across
    pitch_y = (core_uy - core_ly) / up
    dropped = 0
    for column in range(across):
        for row in range(up):
            x = core_lx + (column + 0.5) * pitch_x
            y = core_ly + (row + 0.5) * pitch_y
            if keepouts.inside_macro(x, y) or not add(x, y, "grid"):
                dropped += 1
    print(f"spare plan: grid {across} by {up}, pitch {pitch_x:.2f} by {pitch_y:.2f} um, "
          f"{across * up - dropped} points kept, {dropped} on macros")

    # South macro row channels
    # Each channel between two south-row macros gets two clusters, at a quarter and three quarters
    # of its height, in the part of the channel that the pin bands leave free.
    south = sorted((macro for macro in layout["macros"] if macro["row"] == "south"), key=lambda m: m["box"][0])
    for left, right in zip(south, south[1:]):
        lx = left["box"][2] + (left["band"] if left["pin_side"] == "E" else arguments.halo)
        ux = right["box"][0] - (right["band"] if right["pin_side"] == "W" else arguments.halo)
        if ux - lx < width:
            raise PlanError(f"channel between {left['name']} and {right['name']} leaves {ux - lx:.2f} um "
                            f"beside its pin bands, less than a cluster's {width:.2f} um")
        channel_height = min(left["box"][3], right["box"][3]) - core_ly
        for share in (0.25, 0.75):
            if not add((lx + ux) / 2, core_ly + share * channel_height, "channel", reach=2.0):
                raise PlanError(f"no room for a cluster in the channel between {left['name']} and {right['name']}")

    # Density
    # Logic cells are binned, and a unit's bins score by its own named cells times all logic there.
    names = [cell[0] for cell in layout["cells"]]
    kinds = np.array([cell[1] for cell in layout["cells"]])
    points = np.array([(cell[2], cell[3]) for cell in layout["cells"]])
    logic = kinds == "logic"
    bins_x = np.arange(core_lx, core_ux + arguments.bin, arguments.bin)
    bins_y = np.arange(core_ly, core_uy + arguments.bin, arguments.bin)
    logic_map, _, _ = np.histogram2d(points[logic, 0], points[logic, 1], bins=(bins_x, bins_y))
    for entry in arguments.units:
        fields = entry.split(":")
        unit, count = fields[0], int(fields[1])
        clock = fields[2] if len(fields) > 2 else "clk"
        mine = np.array([name.split(".")[0] == unit for name in names])
        if not mine.any():
            raise PlanError(f"unit {unit} has no placed cells")
        unit_map, _, _ = np.histogram2d(points[mine, 0], points[mine, 1], bins=(bins_x, bins_y))
        score = unit_map * logic_map
        placed = 0
        for index in np.argsort(score, axis=None)[::-1]:
            if placed == count or score.flat[index] == 0:
                break
            column, row = np.unravel_index(index, score.shape)
            inside = mine & (points[:, 0] >= bins_x[column]) & (points[:, 0] < bins_x[column + 1]) \
                & (points[:, 1] >= bins_y[row]) & (points[:, 1] < bins_y[row + 1])
            x, y = points[inside].mean(axis=0)
            if any(math.hypot(x - other["x"], y - other["y"]) < arguments.separation for other in clusters):
                continue
            if add(x, y, "density", unit, clock):
                placed += 1
        if placed < count:
            print(f"spare plan: unit {unit}, {placed} of {count} density clusters placed; every other "
                  f"dense bin of it is within {arguments.separation:.0f} um of a cluster or has no room")

    # Fill
    # Standard cells still short of the rule get a cluster at the worst of them, until none is short.
    # Cells that global placement left over a macro are judged where legalisation will put them,
    # which is not known yet, so they are left out here. The spare report judges every cell later.
    standard = kinds != "phys"
    for macro in layout["macros"]:
        lx, ly, ux, uy = macro["box"]
        standard &= ~((points[:, 0] > lx) & (points[:, 0] < ux) & (points[:, 1] > ly) & (points[:, 1] < uy))
    targets = points[standard]
    filled = 0
    while True:
        centres = np.array([(cluster["x"], cluster["y"]) for cluster in clusters])
        distances = np.sqrt(((targets[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2))
        distances.sort(axis=1)
        excess = np.maximum(distances[:, 0] - arguments.near, distances[:, 1] - arguments.second)
        worst = int(np.argmax(excess))
        if excess[worst] <= 0:
            break
        if len(clusters) >= arguments.most:
            raise PlanError(f"{len(clusters)} clusters and a cell at {targets[worst]} still "
                            f"{distances[worst, 0]:.1f} and {distances[worst, 1]:.1f} um from the nearest two")
        # A cell in a pin band may be far from any clear place, so the search reaches as far as
        # the rule's own distance.
        x, y = targets[worst]
        if not add(x, y, "fill", reach=arguments.near + 2):
            raise PlanError(f"no clear place for a cluster within {arguments.near + 2:.0f} um of {x:.2f} {y:.2f}")
        filled += 1

    with open(arguments.out, "w") as stream:
        for number, cluster in enumerate(clusters):
            stream.write(f"{number:02d} {cluster['x']:.3f} {cluster['y']:.3f} {cluster['clock']} "
                         f"{cluster['kind']} {cluster['unit']}\n")
    kinds_count = {}
    for cluster in clusters:
        kinds_count[cluster["kind"]] = kinds_count.get(cluster["kind"], 0) + 1
    print("spare plan: " + ", ".join(f"{count} {kind}" for kind, count in kinds_count.items())
          + f", {len(clusters)} clusters; worst planned distances {distances[:, 0].max():.1f} and "
          f"{distances[:, 1].max():.1f} um")


if __name__ == "__main__":
    try:
        main()
    except PlanError as error:
        print(f"spare plan: {error}", file=sys.stderr)
        sys.exit(1)
