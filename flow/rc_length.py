#!/usr/bin/env python3
# ==============================================================================
# rc_length.py : routed against global-route length of long nets
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from spef import read_spef  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
UNIT_VIA_OHMS = 1.0
MIN_LENGTH_UM = 100.0
TOLERANCE = 0.10
CROWDED_SHARE = 0.90
SHORT_BRANCH_GCELLS = 2


def fail(message):
    raise SystemExit(f"rc length: {message}")


def plain_name(name):
    return name.replace("\\", "")


def need(path):
    if not path.exists():
        fail(f"{path} is missing")
    return path


# ------------------------------------------------------------------------------
# Gcell grid
# ------------------------------------------------------------------------------
class Grid:
    def __init__(self, dump):
        self.directions = {}
        self.adjustments = {}
        for line in need(dump / "layers.txt").read_text().splitlines():
            fields = line.split()
            if fields[0] == "dbu":
                self.dbu = float(fields[1])
            elif fields[0] == "die":
                self.die = [int(value) for value in fields[1:]]
            elif fields[0] in LAYERS:
                self.directions[fields[0]] = fields[1]
                self.adjustments[fields[0]] = float(fields[4])
        capacity = defaultdict(list)
        usage = defaultdict(list)
        for line in need(dump / "gcells.txt").read_text().splitlines():
            fields = line.split()
            if fields[0] == "x":
                self.x = np.array([int(value) for value in fields[1:]])
            elif fields[0] == "y":
                self.y = np.array([int(value) for value in fields[1:]])
            elif fields[0] == "capacity":
                capacity[fields[1]].append([int(value) for value in fields[3:]])
            elif fields[0] == "usage":
                usage[fields[1]].append([int(value) for value in fields[3:]])
        missing = [layer for layer in LAYERS if layer not in self.directions or layer not in capacity]
        if missing:
            fail(f"{dump}: no layer or gcell data for {', '.join(missing)}")
        self.capacity = {layer: np.array(rows) for layer, rows in capacity.items()}
        self.usage = {layer: np.array(rows) for layer, rows in usage.items()}
        self.columns = len(self.x)
        self.rows = len(self.y)
        self.x_high = np.append(self.x[1:], self.die[2])
        self.y_high = np.append(self.y[1:], self.die[3])
        self.size = float(np.median(np.diff(self.x))) / self.dbu

    def column(self, x):
        return np.clip(np.searchsorted(self.x, x, side="right") - 1, 0, self.columns - 1)

    def row(self, y):
        return np.clip(np.searchsorted(self.y, y, side="right") - 1, 0, self.rows - 1)

    def cells(self, points):
        points = np.array(points)
        return set(zip(self.column(points[:, 0]).tolist(), self.row(points[:, 1]).tolist()))


# ------------------------------------------------------------------------------
# Routed wires and global routes
# ------------------------------------------------------------------------------
# Segments are rows of net index, layer index, x1, y1, x2, y2 in database
# units, lower coordinates first. Nets outside the selection get index -1.
def segment_array(rows):
    if not rows:
        return np.zeros((0, 6), dtype=np.int64)
    array = np.array(rows, dtype=np.int64)
    low_x = np.minimum(array[:, 2], array[:, 4])
    high_x = np.maximum(array[:, 2], array[:, 4])
    low_y = np.minimum(array[:, 3], array[:, 5])
    high_y = np.maximum(array[:, 3], array[:, 5])
    array[:, 2], array[:, 3], array[:, 4], array[:, 5] = low_x, low_y, high_x, high_y
    return array


def read_routed(dump, index):
    """Routed segments of every net, and the vias, pins and guide boxes of
    the selected nets."""
    path = need(dump / "wires.txt")
    rows = []
    vias = np.zeros(len(index))
    pins = defaultdict(list)
    guides = defaultdict(list)
    nets = 0
    number = -1
    with open(path) as wires:
        for line in wires:
            fields = line.split()
            kind = fields[0]
            if kind == "net":
                number = index.get(plain_name(fields[1]), -1)
                nets += 1
            elif kind == "w" and len(fields) == 6:
                rows.append((number, LAYERS.index(fields[1]), *map(int, fields[2:])))
            elif kind == "v" and len(fields) == 4:
                if number >= 0:
                    vias[number] += 1
            elif kind == "p" and len(fields) == 3:
                if number >= 0:
                    pins[number].append((int(fields[1]), int(fields[2])))
            elif kind == "g" and len(fields) == 6:
                if number >= 0:
                    guides[number].append(tuple(map(int, fields[2:])))
            else:
                fail(f"{path}: unreadable line {line.strip()}")
    if nets == 0:
        fail(f"{path}: no net read")
    return segment_array(rows), vias, pins, guides


def read_global_routes(path, index):
    """Global-route wire segments of every net, from gcell centre to gcell
    centre. Vias carry no length and are skipped."""
    rows = []
    number = -1
    nets = 0
    with open(need(path)) as routes:
        for line in routes:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in ("(", ")"):
                number = index.get(plain_name(fields[0]), -1)
                nets += 1
            elif len(fields) == 6 and fields[2] == fields[5]:
                rows.append((number, LAYERS.index(fields[2]), int(fields[0]), int(fields[1]),
                             int(fields[3]), int(fields[4])))
            elif len(fields) not in (1, 6):
                fail(f"{path}: unreadable line {line.strip()}")
    if nets == 0:
        fail(f"{path}: no net read")
    return segment_array(rows)


# ------------------------------------------------------------------------------
# Nets of 100 um and more
# ------------------------------------------------------------------------------
# A net counts as the capacitance report counts it: its pins did not change
# after global routing, and its capacitance over Metal1 to Metal5 in the
# unit estimates comes to 100 um or more. The resistance of the same
# estimates gives the length of the taut routes, since only the estimate's
# capacitance is weighted by the usage of the gcells crossed.
def select_nets(rc_dir):
    try:
        extracted = read_spef(need(rc_dir / "extracted.spef"))
        vias = read_spef(need(rc_dir / "grt_vias.spef"))
        units = {layer: read_spef(need(rc_dir / f"grt_{layer}.spef")) for layer in LAYERS}
    except ValueError as error:
        fail(str(error))
    names = []
    estimate = []
    taut = []
    via_counts = []
    for name, net in extracted.items():
        if name not in vias or vias[name]["pins"] != net["pins"]:
            continue
        row = [units[layer][name]["c"] * 1e3 if name in units[layer] else 0.0 for layer in LAYERS]
        if sum(row) >= MIN_LENGTH_UM:
            names.append(plain_name(name))
            estimate.append(row)
            taut.append([units[layer][name]["r"] if name in units[layer] else 0.0 for layer in LAYERS])
            via_counts.append(vias[name]["r"] / UNIT_VIA_OHMS)
    if not names:
        fail(f"{rc_dir}: no net of {MIN_LENGTH_UM:.0f} um or more")
    return names, np.array(estimate), np.array(taut), np.array(via_counts)


# ------------------------------------------------------------------------------
# Gcell edges
# ------------------------------------------------------------------------------
# An edge joins two gcells along the layer's direction and is held at the
# lower one, as the router's congestion map holds it. A wire uses the edge
# when it runs over the boundary between the two.
def edge_crossings(grid, segments, layer):
    counts = np.zeros((grid.columns + 1, grid.rows + 1))
    mine = segments[segments[:, 1] == LAYERS.index(layer)]
    if grid.directions[layer] == "HORIZONTAL":
        mine = mine[mine[:, 3] == mine[:, 5]]
        first = grid.column(mine[:, 2])
        last = np.searchsorted(grid.x, mine[:, 4], side="left") - 1
        line = grid.row(mine[:, 3])
        keep = last > first
        np.add.at(counts, (first[keep], line[keep]), 1)
        np.add.at(counts, (last[keep], line[keep]), -1)
        return np.cumsum(counts, axis=0)[:grid.columns, :grid.rows]
    mine = mine[mine[:, 2] == mine[:, 4]]
    first = grid.row(mine[:, 3])
    last = np.searchsorted(grid.y, mine[:, 5], side="left") - 1
    line = grid.column(mine[:, 2])
    keep = last > first
    np.add.at(counts, (line[keep], first[keep]), 1)
    np.add.at(counts, (line[keep], last[keep]), -1)
    return np.cumsum(counts, axis=1)[:grid.columns, :grid.rows]


def layer_edges(grid, routes, routed):
    """Tracks, capacity, global-route demand and routed wires of every edge.
    The congestion map counts what the adjustments and blockages take as
    used, so the capacity left to the global router is the tracks less the
    usage that its routes do not explain."""
    edges = {}
    for layer in LAYERS[1:]:
        demand = edge_crossings(grid, routes, layer)
        taken = grid.usage[layer] - demand
        if (taken < 0).any():
            fail(f"{layer}: the global routes use more than the congestion map holds")
        capacity = grid.capacity[layer] - taken
        edges[layer] = {"tracks": grid.capacity[layer], "capacity": capacity, "demand": demand,
                        "routed": edge_crossings(grid, routed, layer),
                        "crowded": (capacity > 0) & (demand >= CROWDED_SHARE * capacity)}
    return edges


def crowded_gcells(grid, edges):
    """Gcells beside a crowded edge of any layer."""
    crowded = np.zeros((grid.columns, grid.rows), dtype=bool)
    for layer, edge in edges.items():
        crowded |= edge["crowded"]
        if grid.directions[layer] == "HORIZONTAL":
            crowded[1:, :] |= edge["crowded"][:-1, :]
        else:
            crowded[:, 1:] |= edge["crowded"][:, :-1]
    return crowded


# ------------------------------------------------------------------------------
# Length of each net in each gcell
# ------------------------------------------------------------------------------
def gcell_pieces(grid, segments):
    """Splits the segments of selected nets at gcell boundaries. Returns the
    net, layer, column, row and length in microns of every piece."""
    mine = segments[segments[:, 0] >= 0]
    horizontal = mine[:, 3] == mine[:, 5]
    low = np.where(horizontal, mine[:, 2], mine[:, 3])
    high = np.where(horizontal, mine[:, 4], mine[:, 5])
    across = np.where(horizontal, grid.row(mine[:, 3]), grid.column(mine[:, 2]))
    first = np.where(horizontal, grid.column(low), grid.row(low))
    last = np.where(horizontal, grid.column(high), grid.row(high))
    count = last - first + 1
    owner = np.repeat(np.arange(len(mine)), count)
    along = first[owner] + np.arange(len(owner)) - np.repeat(np.cumsum(count) - count, count)
    flat = horizontal[owner]
    cell_low = np.where(flat, grid.x[np.minimum(along, grid.columns - 1)], grid.y[np.minimum(along, grid.rows - 1)])
    cell_high = np.where(flat, grid.x_high[np.minimum(along, grid.columns - 1)],
                         grid.y_high[np.minimum(along, grid.rows - 1)])
    length = (np.minimum(high[owner], cell_high) - np.maximum(low[owner], cell_low)) / grid.dbu
    column = np.where(flat, along, across[owner])
    row = np.where(flat, across[owner], along)
    keep = length > 0
    return mine[owner, 0][keep], mine[owner, 1][keep], column[keep], row[keep], length[keep]


def net_layer_lengths(pieces, count):
    net, layer, _, _, length = pieces
    lengths = np.zeros((count, len(LAYERS)))
    np.add.at(lengths, (net, layer), length)
    return lengths


# ------------------------------------------------------------------------------
# Short branches of the global routes
# ------------------------------------------------------------------------------
# The routes of a net are walked gcell by gcell with the layers merged. A
# branch runs between gcells that hold a pin or where the route does not
# simply pass through.
def short_branch_gcells(grid, routes, count, pin_cells):
    links = defaultdict(lambda: defaultdict(set))
    for net, _, x1, y1, x2, y2 in routes[routes[:, 0] >= 0].tolist():
        i1, i2 = grid.column(x1), grid.column(x2)
        j1, j2 = grid.row(y1), grid.row(y2)
        cells = [(i, j1) for i in range(i1, i2 + 1)] if j1 == j2 else [(i1, j) for j in range(j1, j2 + 1)]
        graph = links[net]
        for a, b in zip(cells, cells[1:]):
            graph[a].add(b)
            graph[b].add(a)
    short = [set() for _ in range(count)]
    for net, graph in links.items():
        ends = {cell for cell, near in graph.items() if len(near) != 2} | (pin_cells[net] & set(graph))
        for start in ends:
            for cell in graph[start]:
                path = [start, cell]
                while path[-1] not in ends:
                    path.append(next(near for near in graph[path[-1]] if near != path[-2]))
                if len(path) - 1 < SHORT_BRANCH_GCELLS:
                    short[net].update(path)
    return short


# ------------------------------------------------------------------------------
# Causes of the length change
# ------------------------------------------------------------------------------
# The change of a net is its routed length less its estimate, and it is split
# into the estimate's own weighting (taut length less estimate), the pins
# (gcell centres less taut length, and the change in pin gcells and on short
# branches), detours (the change in crowded gcells, and routed wire outside
# the guides) and the rest. In a gcell the change is the routed length there
# less the global route's from centre to centre, over all layers.
#
# The detailed router often runs a wire in the gcell beside its guide. Such
# a piece is counted in the nearest gcell of the global route, across the
# wire first, so that a trunk one gcell over is no change. Only wire further
# out counts as outside the guides.
def split_change(grid, count, routed_pieces, route_pieces, pin_cells, guides, short, crowded):
    route_cells = [set() for _ in range(count)]
    net, _, column, row, _ = route_pieces
    for key in zip(net.tolist(), column.tolist(), row.tolist()):
        route_cells[key[0]].add(key[1:])
    for net, boxes in guides.items():
        for x1, y1, x2, y2 in boxes:
            for i in range(grid.column(x1), grid.column(x2 - 1) + 1):
                for j in range(grid.row(y1), grid.row(y2 - 1) + 1):
                    route_cells[net].add((i, j))

    across = {"HORIZONTAL": [(0, -1), (0, 1)], "VERTICAL": [(-1, 0), (1, 0)]}
    around = [(a, b) for a in (-1, 0, 1) for b in (-1, 0, 1) if a or b]
    directions = [grid.directions[layer] for layer in LAYERS]
    change = defaultdict(float)
    beside = np.zeros(count)
    outside = set()
    net, layer, column, row, length = routed_pieces
    for net, layer, i, j, value in zip(net.tolist(), layer.tolist(), column.tolist(), row.tolist(),
                                       length.tolist()):
        cells = route_cells[net]
        if (i, j) not in cells:
            near = next(((i + a, j + b) for a, b in across[directions[layer]] + around if (i + a, j + b) in cells), None)
            if near is None:
                outside.add((net, i, j))
            else:
                beside[net] += value
                i, j = near
        change[(net, i, j)] += value
    net, _, column, row, length = route_pieces
    for key, value in zip(zip(net.tolist(), column.tolist(), row.tolist()), length.tolist()):
        change[key] -= value

    split = {kind: np.zeros(count) for kind in ("pin", "guide", "crowded", "rest")}
    for (net, i, j), value in change.items():
        cell = (i, j)
        if (net, i, j) in outside:
            split["guide"][net] += value
        elif cell in pin_cells[net] or cell in short[net]:
            split["pin"][net] += value
        elif crowded[i, j]:
            split["crowded"][net] += value
        else:
            split["rest"][net] += value
    return split, beside


# ------------------------------------------------------------------------------
# Report of one level
# ------------------------------------------------------------------------------
def read_layer_capacitance(path):
    match = re.search(r"set layer_rc_values \{(.*?)\}", need(path).read_text(), re.S)
    if not match:
        fail(f"{path}: no layer_rc_values")
    values = {}
    for line in match.group(1).splitlines():
        fields = line.split()
        if len(fields) == 3:
            values[fields[0]] = float(fields[2])
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        fail(f"{path}: no capacitance of {', '.join(missing)}")
    return np.array([values[layer] for layer in LAYERS])


def within(change, reference):
    return 100.0 * float(np.mean(np.abs(change) <= TOLERANCE * reference))


def report_level(name, rc_dir, dump, capacitance, bundle):
    grid = Grid(dump)
    names, estimate, taut, route_vias = select_nets(rc_dir)
    count = len(names)
    index = {net: number for number, net in enumerate(names)}
    routed, routed_vias, pins, guides = read_routed(dump, index)
    routes = read_global_routes(rc_dir / "segments.txt", index)
    for label, segments in (("routed wire", routed), ("global route", routes)):
        found = len(np.unique(segments[segments[:, 0] >= 0, 0]))
        if found < count:
            fail(f"{name}: {count - found} of {count} nets have no {label}")

    edges = layer_edges(grid, routes, routed)
    crowded = crowded_gcells(grid, edges)
    routed_pieces = gcell_pieces(grid, routed)
    route_pieces = gcell_pieces(grid, routes)
    routed_lengths = net_layer_lengths(routed_pieces, count)
    centre_lengths = net_layer_lengths(route_pieces, count)
    pin_cells = [grid.cells(pins[net]) if pins[net] else set() for net in range(count)]
    short = short_branch_gcells(grid, routes, count, pin_cells)
    split, beside = split_change(grid, count, routed_pieces, route_pieces, pin_cells, guides, short, crowded)

    # Changes of each net, in microns
    estimated = estimate.sum(axis=1)
    routed_total = routed_lengths.sum(axis=1)
    taut_total = taut.sum(axis=1)
    centre_total = centre_lengths.sum(axis=1)
    change = routed_total - estimated
    parts = {
        "estimate": taut_total - estimated,
        "pin": centre_total - taut_total + split["pin"],
        "detour": split["crowded"] + split["guide"],
        "rest": split["rest"],
    }
    if not np.allclose(sum(parts.values()), change, atol=1e-3):
        fail(f"{name}: the causes do not add up to the length change")
    moved = (np.abs(routed_lengths - taut).sum(axis=1) - np.abs(routed_total - taut_total)) / 2
    absolute = {cause: np.abs(part).sum() for cause, part in parts.items()}
    absolute["layer"] = moved.sum()
    total = sum(absolute.values())

    print(f"{name}: {count} nets of {MIN_LENGTH_UM:.0f} um or more, gcells of {grid.size:.2f} um, "
          f"{int(crowded.sum())} of {crowded.size} gcells crowded ({100 * CROWDED_SHARE:.0f}% of capacity)")
    print()
    print(f"  {'length of the nets':30s} {'um':>9s} {'routed within 10%':>18s}")
    for label, lengths in (("estimate, capacitance", estimated), ("taut routes, resistance", taut_total),
                           ("global routes, gcell centres", centre_total), ("routed", routed_total)):
        print(f"  {label:30s} {lengths.sum():9.0f} {within(routed_total - lengths, lengths):17.1f}%")
    print()

    # Causes, against the estimate
    labels = [("detour", "detours and outside guides"), ("pin", "pins and short branches"),
              ("layer", "layer change"), ("estimate", "estimate weighting"), ("rest", "rest")]
    print(f"  {'cause':30s} {'change um':>9s} {'|change| um':>11s} {'share':>6s} {'within 10% without':>18s}")
    for cause, label in labels:
        if cause == "layer":
            print(f"  {label:30s} {0.0:9.0f} {absolute[cause]:11.0f} {100 * absolute[cause] / total:5.1f}% {'-':>18s}")
        else:
            print(f"  {label:30s} {parts[cause].sum():9.0f} {absolute[cause]:11.0f} "
                  f"{100 * absolute[cause] / total:5.1f}% {within(change - parts[cause], estimated):17.1f}%")
    print(f"  {'all':30s} {change.sum():9.0f} {total:11.0f} {'':6s} {within(change, estimated):17.1f}%")
    print()
    priced_routed = routed_lengths @ capacitance
    priced_taut = taut @ capacitance
    print(f"  outside guides {split['guide'].sum():.0f} um, a gcell beside the route {beside.sum():.0f} um "
          f"({100 * beside.sum() / routed_total.sum():.1f}% of routed)")
    print(f"  layer change {moved.sum():.0f} um moved, routed within 10% of taut routes priced by layer "
          f"{within(priced_routed - priced_taut, priced_taut):.1f}%, by length {within(routed_total - taut_total, taut_total):.1f}%")
    print(f"  vias {route_vias.sum():.0f} estimated, {routed_vias.sum():.0f} routed")
    members = np.array([net.startswith(bundle) for net in names]) if bundle else np.zeros(0)
    if members.any():
        print(f"  {bundle}*: {int(members.sum())} nets, {within(change[members], estimated[members]):.1f}% within 10%, "
              f"{100 * np.abs(parts['detour'][members]).sum() / max(absolute['detour'], 1e-9):.1f}% of the detour change")
    print()

    # Capacity of the crowded edges
    print(f"  {'layer':8s} {'adjust':>6s} {'crowded':>8s} {'tracks':>7s} {'capacity':>9s} {'demand':>7s} "
          f"{'routed':>7s} {'95%':>5s} {'over':>6s}")
    for layer, edge in edges.items():
        full = edge["crowded"]
        if not full.any():
            print(f"  {layer:8s} {grid.adjustments[layer]:6.2f} {0:8d}")
            continue
        used = edge["routed"][full]
        print(f"  {layer:8s} {grid.adjustments[layer]:6.2f} {int(full.sum()):8d} {edge['tracks'][full].mean():7.1f} "
              f"{edge['capacity'][full].mean():9.1f} {edge['demand'][full].mean():7.1f} {used.mean():7.1f} "
              f"{np.percentile(used, 95):5.0f} {100 * np.mean(used > edge['capacity'][full]):5.1f}%")
    print()

    # Length by layer
    all_routed = np.zeros(len(LAYERS))
    np.add.at(all_routed, routed[:, 1], (routed[:, 4] - routed[:, 2] + routed[:, 5] - routed[:, 3]) / grid.dbu)
    print(f"  {'layer':8s} {'estimate':>9s} {'taut':>6s} {'routed':>7s} {'of layer':>9s}")
    for number, layer in enumerate(LAYERS):
        print(f"  {layer:8s} {100 * estimate[:, number].sum() / estimated.sum():8.1f}% "
              f"{100 * taut[:, number].sum() / taut_total.sum():5.1f}% "
              f"{100 * routed_lengths[:, number].sum() / routed_total.sum():6.1f}% "
              f"{100 * routed_lengths[:, number].sum() / max(all_routed[number], 1e-9):8.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RC", "DUMP"),
                        help="level, its rc folder and the folder of its routed-wire dump")
    parser.add_argument("--layer-rc", required=True, help="per-layer table of the flow")
    parser.add_argument("--bundle", default="", help="name prefix of a group of nets to report apart")
    args = parser.parse_args()
    capacitance = read_layer_capacitance(Path(args.layer_rc))
    for name, rc_dir, dump in args.level:
        report_level(name, Path(rc_dir), Path(dump), capacitance, args.bundle)


if __name__ == "__main__":
    main()
