#!/usr/bin/env python3
# ==============================================================================
# rc_report.py : wire estimates and stage slacks against extraction and sign-off
# ==============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).parent))
from spef import pin_cap, read_pin_caps, read_spef, read_totals  # noqa: E402

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
STAGES = ["place", "cts", "global_route", "route"]
MIN_LENGTH_UM = 100.0
CAP_TOLERANCE = 0.10
CAP_SHARE = 0.90
DELAY_TOLERANCE = 0.05
PATH_COUNT = 500
WINDOW_NS = 0.5
AGREEMENT = 0.001


def fail(message):
    raise SystemExit(f"rc report: {message}")


def read_lines(path):
    if not path.exists():
        fail(f"{path} is missing")
    return [line for line in path.read_text().splitlines() if line.strip()]


# ------------------------------------------------------------------------------
# Net capacitance after global routing
# ------------------------------------------------------------------------------
def net_capacitance(rc_dir, pin_caps):
    extracted = read_spef(rc_dir / "extracted.spef")
    estimated = read_spef(rc_dir / "grt_fitted.spef")
    if not (rc_dir / "grt_table.spef").exists():
        fail(f"{rc_dir / 'grt_table.spef'} is missing")
    table = read_totals(rc_dir / "grt_table.spef")
    scale = float(read_lines(rc_dir / "grt_fitted_scale.txt")[0])
    units = {layer: read_spef(rc_dir / f"grt_{layer}.spef") for layer in LAYERS}
    wire = []
    load = []
    table_wire = []
    unpriced = set()
    for name, net in extracted.items():
        if name not in estimated or estimated[name]["pins"] != net["pins"] or name not in units[LAYERS[0]]:
            continue
        length = sum(units[layer][name]["c"] * 1e3 for layer in LAYERS)
        if length < MIN_LENGTH_UM or net["c"] <= 0.0:
            continue
        pins = 0.0
        for cell, pin in net["cells"]:
            value = pin_cap(pin_caps, cell, pin)
            if value is None:
                unpriced.add(f"{cell}/{pin}")
            pins += value or 0.0
        wire.append(estimated[name]["c"] / scale / net["c"])
        table_wire.append(table[name] / scale / net["c"])
        load.append((estimated[name]["c"] + pins) / (net["c"] * scale + pins))
    if not wire:
        fail(f"{rc_dir}: no net of {MIN_LENGTH_UM:.0f} um matched")
    return np.array(wire), np.array(load), np.array(table_wire), len(extracted), unpriced


# ------------------------------------------------------------------------------
# Worst setup paths
# ------------------------------------------------------------------------------
def path_delays(rc_dir):
    """Ratios of estimated to extracted delay from the startpoint and of
    arrival time, for the worst paths on extracted wires."""
    extracted = [line.split() for line in read_lines(rc_dir / "paths_extracted.txt")]
    estimated = [line.split() for line in read_lines(rc_dir / "paths_estimated.txt")]
    if len(extracted) != PATH_COUNT or len(estimated) != PATH_COUNT:
        fail(f"{rc_dir}: {len(extracted)} extracted and {len(estimated)} estimated paths, not {PATH_COUNT}")
    delays = []
    arrivals = []
    for row, row2 in zip(extracted, estimated):
        if len(row) != 5 or len(row2) != 5 or row[:2] != row2[:2]:
            fail(f"{rc_dir}: path lists differ at {row[:2]}")
        if row2[2] == "none":
            delays.append(np.nan)
            arrivals.append(np.nan)
        else:
            delays.append(float(row2[4]) / float(row[4]))
            arrivals.append(float(row2[3]) / float(row[3]))
    return np.array(delays), np.array(arrivals), extracted


def clock_arrivals(rc_dir):
    """Ratios of estimated to extracted clock arrival at the registers."""
    arrivals = {}
    for wires in ("extracted", "estimated"):
        arrivals[wires] = dict(line.split() for line in read_lines(rc_dir / f"clocks_{wires}.txt"))
    ratios = [float(arrivals["estimated"][pin]) / float(value)
              for pin, value in arrivals["extracted"].items()
              if pin in arrivals["estimated"] and float(value) > 0.0]
    if not ratios:
        fail(f"{rc_dir}: no clock pin matched")
    return np.array(ratios)


# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------
def signoff_slacks(signoff_dir):
    table = signoff_dir / "timing" / "func" / "slow_1p08V_125C" / "sta.tsv"
    slacks = {}
    for line in read_lines(table):
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], np.inf))
    if not slacks:
        fail(f"{table}: no setup slack read")
    return slacks


def stage_slacks(rc_dir, stage):
    lines = read_lines(rc_dir / f"slack_{stage}.txt")
    header = lines[0].split()
    if header[:2] != ["#", "stage"] or header[3] != "margin":
        fail(f"{rc_dir}/slack_{stage}.txt: unreadable header")
    slacks = {}
    for line in lines[1:]:
        endpoint, slack = line.split()
        slacks[endpoint] = min(float(slack), slacks.get(endpoint, np.inf))
    return float(header[4]), slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "LAYOUT", "SIGNOFF"))
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pending = set()
    if Path(args.pending).exists():
        for line in Path(args.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
    pin_caps = read_pin_caps(args.liberty)
    report = []
    misses = []

    def verdict(key, met):
        if met:
            return "pass"
        if key in pending:
            return "pending"
        misses.append(key)
        return "FAIL"

    # Capacitance and delay of each level
    report.append("Net capacitance after global routing, nets of 100 um and more")
    report.append("")
    report.append(f"{'level':12s} {'nets':>6s} {'fitted':>6s} {'wire':>6s} {'load':>6s} {'table':>6s}   "
                  f"{'wire ratio 5/50/95%':>22s}  verdict")
    delay_rows = []
    for name, layout, _ in args.level:
        rc_dir = Path(layout) / "rc"
        wire, load, table_wire, total, unpriced = net_capacitance(rc_dir, pin_caps)
        if unpriced:
            fail(f"{name}: no pin capacitance for {sorted(unpriced)[:5]}")
        wire_share = float(np.mean(np.abs(wire - 1.0) <= CAP_TOLERANCE))
        load_share = float(np.mean(np.abs(load - 1.0) <= CAP_TOLERANCE))
        table_share = float(np.mean(np.abs(table_wire - 1.0) <= CAP_TOLERANCE))
        low, middle, high = np.percentile(wire, [5, 50, 95])
        report.append(f"{name:12s} {total:6d} {len(wire):6d} {100 * wire_share:5.1f}% {100 * load_share:5.1f}% "
                      f"{100 * table_share:5.1f}%   "
                      f"{low:6.3f} {middle:6.3f} {high:6.3f}  "
                      f"{verdict(f'rc-capacitance-{name}', wire_share >= CAP_SHARE)}")

        delays, arrivals, paths = path_delays(rc_dir)
        found = ~np.isnan(arrivals)
        within = found & (np.abs(np.where(found, arrivals, 0.0) - 1.0) <= DELAY_TOLERANCE)
        data_within = found & (np.abs(np.where(found, delays, 0.0) - 1.0) <= DELAY_TOLERANCE)
        worst = int(np.nanargmax(np.abs(arrivals - 1.0)))
        low, middle, high = np.nanpercentile(arrivals, [5, 50, 95])
        delay_rows.append(f"{name:12s} {PATH_COUNT:6d} {int(within.sum()):6d} {int((~found).sum()):6d}   "
                          f"{np.nanmin(arrivals):6.3f} {low:6.3f} {middle:6.3f} {high:6.3f} {np.nanmax(arrivals):6.3f}   "
                          f"{int(data_within.sum()):9d}  "
                          f"{verdict(f'rc-delay-{name}', bool(within.all()))}")
        delay_rows.append(f"{'':12s} worst: {paths[worst][0]} -> {paths[worst][1]}, ratio {arrivals[worst]:.3f}")
    report.append("")
    report.append("Wire is the estimated over the extracted capacitance of the net, with the")
    report.append("coupling to track usage that the flow times global routes with. Load adds")
    report.append("the pins' capacitance to both, at the slow corner. Table is the wire share")
    report.append("of the per-layer values alone. The target is 90% of the nets within 10% on")
    report.append("wire capacitance.")
    report.append("")
    report.append("Worst setup paths at the slow corner, delay on global routes over extracted")
    report.append("")
    report.append(f"{'level':12s} {'paths':>6s} {'in 5%':>6s} {'lost':>6s}   {'lowest':>6s} {'5%':>6s} {'50%':>6s} "
                  f"{'95%':>6s} {'highest':>6s}   {'data in 5%':>9s}  verdict")
    report.extend(delay_rows)
    report.append("")
    report.append("Clock arrival at the registers' clock pins, global routes over extracted")
    report.append("")
    report.append(f"{'level':12s} {'pins':>6s} {'in 5%':>6s}   {'ratio 5/50/95%':>20s}")
    for name, layout, _ in args.level:
        ratios = clock_arrivals(Path(layout) / "rc")
        low, middle, high = np.percentile(ratios, [5, 50, 95])
        report.append(f"{name:12s} {len(ratios):6d} {int(np.sum(np.abs(ratios - 1.0) <= DELAY_TOLERANCE)):6d}   "
                      f"{low:6.3f} {middle:6.3f} {high:6.3f}")
    report.append("")
    report.append("A path's delay is its data arrival time at the endpoint, counted from the")
    report.append("launching clock edge, so it holds the launching clock's tree. Data counts")
    report.append("the paths within 5% from the startpoint on, where a memory's read path is")
    report.append("a few tens of picoseconds. Lost paths have no path between the same points")
    report.append("on the global routes. The target is every path within 5% in delay.")

    # Stage margins, one table for each level
    report.append("")
    report.append(f"Stage slack less sign-off slack, endpoints within {WINDOW_NS} ns of failing at sign-off")
    for name, layout, signoff in args.level:
        final = signoff_slacks(Path(signoff))
        report.append("")
        report.append(f"{name}")
        report.append(f"{'stage':13s} {'margin':>6s} {'ends':>6s} {'largest':>8s} {'99%':>7s} {'all ends':>8s}  "
                      f"{'failed':>6s}  {'verdict':8s} endpoint of the largest")
        for stage in STAGES:
            margin, slacks = stage_slacks(Path(layout) / "rc", stage)
            excess = []
            excess_all = []
            failed = 0
            for endpoint, slack in slacks.items():
                if endpoint not in final:
                    continue
                difference = slack - final[endpoint]
                excess_all.append(difference)
                if final[endpoint] < WINDOW_NS:
                    excess.append((difference, endpoint))
                if slack >= margin and final[endpoint] < 0.0:
                    failed += 1
            if not excess:
                fail(f"{name} {stage}: no endpoint within {WINDOW_NS} ns at sign-off")
            largest, endpoint = max(excess)
            met = failed == 0 and largest <= margin + 1e-9
            percentile = np.percentile([value for value, _ in excess], 99)
            report.append(f"{stage:13s} {margin:6.2f} {len(excess):6d} {largest:8.3f} {percentile:7.3f} "
                          f"{max(excess_all):8.3f}  {failed:6d}  {verdict('stage-margins', met):8s} {endpoint}")
    report.append("")
    report.append("Margin is the stage's setup margin from the level's settings. Largest is")
    report.append("the most by which an endpoint's slack at the stage exceeded its sign-off")
    report.append(f"slack, over the endpoints within {WINDOW_NS} ns of failing at sign-off, 99% its")
    report.append("99th percentile, and all ends the largest over every endpoint. Failed")
    report.append("counts endpoints that met the margin at the stage and failed at sign-off.")
    report.append("A stage passes when none failed and its margin covers the largest excess.")

    # The global-route stage's own estimate against the report's
    report.append("")
    report.append("Global-route stage estimate against the estimate measured above, net for net")
    report.append("")
    report.append(f"{'level':12s} {'stage':>6s} {'report':>7s} {'equal':>6s} {'largest':>8s}  verdict")
    for name, layout, _ in args.level:
        stage_spef = Path(layout) / "global_route_estimate.spef"
        if not stage_spef.exists():
            fail(f"{stage_spef} is missing")
        stage_nets = read_totals(stage_spef)
        report_nets = read_totals(Path(layout) / "rc" / "grt_fitted.spef")
        if not stage_nets or not report_nets:
            fail(f"{name}: an estimate holds no net")
        names = set(stage_nets) | set(report_nets)
        equal = 0
        largest = 0.0
        for net in names:
            ours = stage_nets.get(net)
            theirs = report_nets.get(net)
            if ours is None or theirs is None:
                largest = np.inf
                continue
            difference = abs(ours - theirs) / max(abs(theirs), 1e-9) if theirs or ours else 0.0
            largest = max(largest, difference)
            if difference <= AGREEMENT:
                equal += 1
        report.append(f"{name:12s} {len(stage_nets):6d} {len(report_nets):7d} {equal:6d} {100 * largest:7.3f}%  "
                      f"{verdict(f'rc-estimate-{name}', equal == len(names))}")
    report.append("")
    report.append("Stage counts the nets of the coupled estimate that the global-route stage")
    report.append("wrote after its last repair, report those of the estimate above. Equal")
    report.append(f"counts the nets present in both whose capacitance differs by {100 * AGREEMENT:.1f}% at most,")
    report.append("and largest is the largest relative difference. Every net must agree.")

    text = "\n".join(report) + "\n"
    Path(args.output).write_text(text)
    print(text)
    if misses:
        fail(f"{len(misses)} misses not listed in {args.pending}: {', '.join(sorted(set(misses)))}")
    print("rc report: every target met or listed")


if __name__ == "__main__":
    main()
