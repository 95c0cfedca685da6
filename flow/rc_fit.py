#!/usr/bin/env python3
# ==============================================================================
# rc_fit.py : per-layer wire R and C fitted to extraction
# ==============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from spef import read_spef  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
UNIT_VIA_OHMS = 1.0
MIN_LENGTH_UM = 100.0


# ------------------------------------------------------------------------------
# Nets of one level
# ------------------------------------------------------------------------------
# The unit estimates give each net's global-route length on each layer in
# microns and its count of vias. Nets whose pins changed after global routing
# are left out, since the routed net is not the one that was estimated.
def level_nets(rc_dir):
    extracted = read_spef(rc_dir / "extracted.spef")
    units = {layer: read_spef(rc_dir / f"grt_{layer}.spef") for layer in LAYERS}
    vias = read_spef(rc_dir / "grt_vias.spef")
    rows = []
    for name, net in extracted.items():
        if name not in vias or vias[name]["pins"] != net["pins"]:
            continue
        lengths = [units[layer][name]["c"] * 1e3 for layer in LAYERS]
        rows.append((name, lengths, vias[name]["r"] / UNIT_VIA_OHMS, net["c"], net["r"]))
    if not rows:
        raise SystemExit(f"rc fit: {rc_dir}: no net matched between estimate and extraction")
    names = [row[0] for row in rows]
    lengths = np.array([row[1] for row in rows])
    via_counts = np.array([row[2] for row in rows])
    caps = np.array([row[3] for row in rows])
    resistances = np.array([row[4] for row in rows])
    return names, lengths, via_counts, caps, resistances, len(extracted)


# ------------------------------------------------------------------------------
# Least squares on relative error, values kept positive
# ------------------------------------------------------------------------------
def fit_relative(lengths, target):
    columns = [index for index in range(lengths.shape[1]) if lengths[:, index].sum() > 0.01 * lengths.sum()]
    active = list(columns)
    while True:
        matrix = lengths[:, active] / target[:, None]
        values, *_ = np.linalg.lstsq(matrix, np.ones(len(target)), rcond=None)
        if (values > 0).all() or len(active) == 1:
            break
        active.pop(int(np.argmin(values)))
    result = np.full(lengths.shape[1], np.nan)
    result[active] = values
    return result, columns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True, help="layout folders holding rc/")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lengths = []
    via_counts = []
    caps = []
    resistances = []
    signal_lengths = []
    counts = []
    for folder in args.levels:
        names, level_lengths, level_vias, level_caps, level_res, total = level_nets(Path(folder) / "rc")
        selected = level_lengths.sum(axis=1) >= MIN_LENGTH_UM
        lengths.append(level_lengths[selected])
        via_counts.append(level_vias[selected])
        caps.append(level_caps[selected])
        resistances.append(level_res[selected])
        signal_lengths.append(level_lengths.sum(axis=0))
        counts.append((Path(folder).name, total, len(names), int(selected.sum())))
    lengths = np.vstack(lengths)
    via_counts = np.concatenate(via_counts)
    caps = np.concatenate(caps)
    resistances = np.concatenate(resistances)

    # Capacitance is fitted on the layers alone. Resistance is fitted on the
    # layers and the count of vias together, since the global routes count
    # vias differently from the detailed routes, which also place double
    # cuts.
    capacitance, fitted = fit_relative(lengths, caps)
    resistance, _ = fit_relative(np.column_stack([lengths, via_counts]), resistances)
    via_ohms = resistance[-1]
    if np.isnan(via_ohms):
        raise SystemExit("rc fit: no via resistance could be fitted")
    resistance = resistance[:-1] / 1e3

    # Layers that carry almost no global routes take the values of the
    # layer above them.
    for index in reversed(range(len(LAYERS))):
        if np.isnan(capacitance[index]):
            capacitance[index] = capacitance[index + 1]
        if np.isnan(resistance[index]):
            resistance[index] = resistance[index + 1]

    # Placement estimates use one value, weighted by where global routing
    # puts the signal nets. The estimate leaves clock nets out, so the trees
    # get the same value.
    def blend(layer_lengths, values):
        share = layer_lengths / layer_lengths.sum()
        return float((share * values).sum())

    signal_mix = np.sum(signal_lengths, axis=0)

    lines = [
        "# " + "=" * 78,
        f"# {Path(args.output).name} : fitted wire values, generated by flow/rc_fit.py",
        "# " + "=" * 78,
        "",
        "# Fitted to the nominal extraction of both levels, nets of 100 um and more",
        "# of global route. Do not edit: rerun make rc-fit.",
    ]
    for level, total, matched, selected in counts:
        lines.append(f"#   {level:12s} {total:6d} nets, {matched:6d} unchanged since global route, {selected:5d} fitted")
    lines.append("")
    unfitted = [layer for index, layer in enumerate(LAYERS) if index not in fitted]
    if unfitted:
        lines.append("# Layers with too little global route to fit take the values of the layer")
        lines.append(f"# above: {', '.join(unfitted)}.")
    lines.append("")
    lines.append("# layer      kohm/um      pF/um")
    lines.append("set layer_rc_values {")
    for index, layer in enumerate(LAYERS):
        lines.append(f"  {layer:9s} {resistance[index]:.5e} {capacitance[index]:.5e}")
    lines.append("}")
    lines.append(f"set wire_rc_signal {{{blend(signal_mix, resistance):.5e} {blend(signal_mix, capacitance):.5e}}}")
    lines.append(f"set wire_rc_clock  {{{blend(signal_mix, resistance):.5e} {blend(signal_mix, capacitance):.5e}}}")
    lines.append("set via_rc_values {")
    for via in VIAS:
        lines.append(f"  {via:9s} {via_ohms / 1e3:.5e}")
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
