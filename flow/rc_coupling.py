#!/usr/bin/env python3
# ==============================================================================
# rc_coupling.py : global-route wire capacitance weighted by track usage
# ==============================================================================

import argparse
import bisect
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from spef import read_totals, scale_nets  # noqa: E402


def plain_name(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Gcells and global routes
# ------------------------------------------------------------------------------
# The tracks file holds the gcell grid lines and, for each routing layer and
# gcell column, the router's capacity of every gcell in tracks.
def read_tracks(path):
    grid = {}
    capacity = {}
    with open(path) as tracks:
        for line in tracks:
            fields = line.split()
            if fields[0] in ("x", "y"):
                grid[fields[0]] = [int(value) for value in fields[1:]]
            else:
                capacity.setdefault(fields[0], []).append([float(value) for value in fields[2:]])
    return grid["x"], grid["y"], {layer: np.array(rows) for layer, rows in capacity.items()}


# Each net's gcells on each layer, from its global-route segments: those that
# its wires cross, and those that only its vias touch.
def read_segments(path, grid_x, grid_y):
    def column(x):
        return bisect.bisect_right(grid_x, x) - 1

    def row(y):
        return bisect.bisect_right(grid_y, y) - 1

    nets = {}
    wires = vias = None
    with open(path) as segments:
        for line in segments:
            fields = line.split()
            if not fields or fields[0] in ("(", ")"):
                continue
            if len(fields) == 1:
                wires = {}
                vias = {}
                nets[plain_name(fields[0])] = (wires, vias)
                continue
            x1, y1, layer1, x2, y2, layer2 = fields
            if layer1 != layer2:
                cell = (column(int(x1)), row(int(y1)))
                vias.setdefault(layer1, set()).add(cell)
                vias.setdefault(layer2, set()).add(cell)
                continue
            i1, i2 = sorted((column(int(x1)), column(int(x2))))
            j1, j2 = sorted((row(int(y1)), row(int(y2))))
            cells = wires.setdefault(layer1, set())
            for i in range(i1, i2 + 1):
                for j in range(j1, j2 + 1):
                    cells.add((i, j))
    return nets


# Usage of a gcell on a layer is the number of nets whose global-route wires
# cross it there, over the layer's tracks in the gcell. A net's usage on a
# layer is the mean over the gcells that its wires cross, without the net
# itself. A net with only vias on the layer takes the mean over those gcells,
# and one with neither the mean of the layer over all gcells that carry wires.
def net_usage(nets, capacity, layers):
    names = list(nets)
    usage = np.zeros((len(names), len(layers)))
    means = []
    for column, layer in enumerate(layers):
        tracks = capacity[layer]
        rows = {"wires": ([], [], []), "vias": ([], [], [])}
        for index, name in enumerate(names):
            wires, vias = nets[name]
            for kind, cells in (("wires", wires.get(layer, ())), ("vias", vias.get(layer, ()))):
                for i, j in cells:
                    rows[kind][0].append(index)
                    rows[kind][1].append(i)
                    rows[kind][2].append(j)
        wire_net, wire_i, wire_j = (np.array(values, dtype=int) for values in rows["wires"])
        via_net, via_i, via_j = (np.array(values, dtype=int) for values in rows["vias"])
        count = np.zeros(tracks.shape)
        np.add.at(count, (wire_i, wire_j), 1.0)
        room = np.maximum(tracks, 1.0)
        share = np.where(tracks > 0, count / room, 0.0)
        mean = float(share[count > 0].mean()) if (count > 0).any() else 0.0
        means.append(mean)

        others = np.maximum(share[wire_i, wire_j] - np.where(tracks[wire_i, wire_j] > 0, 1.0 / room[wire_i, wire_j], 0.0), 0.0)
        wire_cells = np.bincount(wire_net, minlength=len(names))
        wire_sum = np.bincount(wire_net, weights=others, minlength=len(names))
        via_cells = np.bincount(via_net, minlength=len(names))
        via_sum = np.bincount(via_net, weights=share[via_i, via_j], minlength=len(names))
        usage[:, column] = np.where(wire_cells > 0, wire_sum / np.maximum(wire_cells, 1),
                                    np.where(via_cells > 0, via_sum / np.maximum(via_cells, 1), mean))
    return {name: usage[index] for index, name in enumerate(names)}, means


# Length of each net on each layer as the estimator counts it, from the
# estimates at 1 fF a micron on that layer alone.
def read_lengths(unit_files, layers):
    totals = [read_totals(unit_files[layer]) for layer in layers]
    lengths = {}
    for name in totals[0]:
        lengths[plain_name(name)] = [total.get(name, 0.0) * 1e3 for total in totals]
    return lengths


# ------------------------------------------------------------------------------
# Coupled estimate
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--values", nargs="+", required=True,
                        help="layer, ground and coupling capacitance in pF/um, in threes")
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--lengths", nargs="+", required=True, help="LAYER=SPEF of each unit estimate")
    parser.add_argument("--clock-nets", required=True, help="file of the clock nets, which keep their values")
    parser.add_argument("--spef", nargs=3, action="append", required=True, metavar=("IN", "OUT", "SCALE"))
    args = parser.parse_args()

    if len(args.values) % 3:
        raise SystemExit("rc coupling: --values needs a layer, ground and coupling value in threes")
    layers = args.values[0::3]
    ground = np.array([float(value) for value in args.values[1::3]])
    coupling = np.array([float(value) for value in args.values[2::3]])
    unit_files = dict(item.split("=", 1) for item in args.lengths)
    missing = [layer for layer in layers if layer not in unit_files]
    if missing:
        raise SystemExit(f"rc coupling: no unit estimate of {', '.join(missing)}")

    grid_x, grid_y, capacity = read_tracks(args.tracks)
    nets = read_segments(args.segments, grid_x, grid_y)
    usage, means = net_usage(nets, capacity, layers)
    lengths = read_lengths(unit_files, layers)
    default = np.array(means)
    clock_nets = {plain_name(line.strip()) for line in open(args.clock_nets) if line.strip()}

    # The wire capacitance of a net becomes its lengths priced at ground plus
    # coupling times usage, at the corner's scale, spread over the net's
    # nodes as the estimate spread it.
    for source, target, scale in args.spef:
        plain = read_totals(source)
        factors = {}
        ratios = []
        for name, total in plain.items():
            key = plain_name(name)
            if key not in lengths or key in clock_nets or total <= 0.0:
                continue
            net_lengths = np.array(lengths[key])
            share = np.array(usage[key]) if key in usage else default
            coupled = float(scale) * float(net_lengths @ (ground + coupling * share))
            if coupled > 0.0:
                factors[name] = coupled / total
                ratios.append(factors[name])
        if not factors:
            raise SystemExit(f"rc coupling: {source}: no net matched the global routes")
        scale_nets(source, target, factors)
        low, middle, high = np.percentile(ratios, [5, 50, 95])
        print(f"rc coupling: {Path(target).name}: {len(factors)} of {len(plain)} nets, "
              f"factor 5/50/95% {low:.3f} {middle:.3f} {high:.3f}")


if __name__ == "__main__":
    main()
