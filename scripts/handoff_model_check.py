# ==============================================================================
# handoff_model_check.py : timing model's port slacks against flat timing
# ==============================================================================

import argparse
import re
import sys


def read_slacks(path):
    """Returns the corner and, for each port, its clocks and its setup and
    hold slack in ns (None where the port has none)."""
    corner = None
    ports = {}
    for line in open(path):
        if line.startswith("#"):
            match = re.search(r" at (\S+)$", line.strip())
            corner = match.group(1) if match else None
            continue
        words = line.split()
        if len(words) != 4 or words[0] == "port":
            continue
        name, clocks, setup, hold = words
        ports[name] = (clocks, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    if corner is None or not ports:
        sys.exit("handoff_model_check: %s holds no port slacks" % path)
    return corner, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--below", type=float, required=True, help="most that the model may lie below flat, ns")
    parser.add_argument("--above", type=float, required=True, help="most that the model may lie above flat, ns")
    parser.add_argument("--report", required=True)
    parser.add_argument("files", nargs="+", help="pairs of flat and model slack files, one pair a corner")
    options = parser.parse_args()
    if len(options.files) % 2:
        sys.exit("handoff_model_check: the files come in pairs of flat and model")

    lines = ["Model slack minus flat slack, allowed from -%.3f to +%.3f ns" % (options.below, options.above), ""]
    lines.append("%-18s %-6s %6s %9s %9s  %-18s %-18s" % ("corner", "check", "ports", "min_ns", "max_ns",
                                                         "lowest", "highest"))
    faults = []
    unbudgeted = set()
    for flat_path, model_path in zip(options.files[0::2], options.files[1::2]):
        corner, flat = read_slacks(flat_path)
        model_corner, model = read_slacks(model_path)
        if model_corner != corner:
            faults.append("%s is at %s, its flat pair %s at %s" % (model_path, model_corner, flat_path, corner))
        for port in sorted(set(model) - set(flat)):
            faults.append("%s: %s is a pin of the model but not a port of the netlist" % (corner, port))

        # Only ports with a budget on a clock are compared. The resets are
        # bounded by a delay that ignores clock latency, which a model's
        # arcs cannot hold.
        differences = {"setup": [], "hold": []}
        for port, (clocks, setup, hold) in sorted(flat.items()):
            if port not in model:
                faults.append("%s: the model has no pin %s" % (corner, port))
                continue
            if clocks == "-":
                unbudgeted.add(port)
                continue
            model_clocks, model_setup, model_hold = model[port]
            if model_clocks != clocks:
                faults.append("%s: %s is on %s in the model and on %s flat" % (corner, port, model_clocks, clocks))
            for check, flat_slack, model_slack in (("setup", setup, model_setup), ("hold", hold, model_hold)):
                if flat_slack is None and model_slack is None:
                    continue
                if flat_slack is None or model_slack is None:
                    faults.append("%s: %s %s is timed only %s" % (corner, port, check,
                                                                 "flat" if model_slack is None else "in the model"))
                    continue
                difference = model_slack - flat_slack
                differences[check].append((difference, port))
                if difference < -options.below or difference > options.above:
                    faults.append("%s: %s %s slack %.4f in the model, %.4f flat (%+.4f)"
                                  % (corner, port, check, model_slack, flat_slack, difference))
        for check in ("setup", "hold"):
            found = sorted(differences[check])
            if not found:
                faults.append("%s: no port has %s slack in both" % (corner, check))
                continue
            lines.append("%-18s %-6s %6d %+9.4f %+9.4f  %-18s %-18s"
                         % (corner, check, len(found), found[0][0], found[-1][0], found[0][1], found[-1][1]))

    lines.append("")
    if unbudgeted:
        lines.append("Not compared, without a clock at the port: %s" % ", ".join(sorted(unbudgeted)))
    lines += ["fault    %s" % fault for fault in faults]
    lines.append("%s ocalyn_cse: %s" % ("FAIL" if faults else "PASS",
                                        "%d faults" % len(faults) if faults else "every port within the tolerance"))
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:-1][:40] + lines[-1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
