# ==============================================================================
# handoff_manifest.py : list of the hand-off views with their origin
# ==============================================================================

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    options = parser.parse_args()

    # Every view that the hand-off holds: file, view, level, corner, mode
    rows = []
    for level in options.levels:
        rows.append(("gds/%s.gds" % level, "GDS", level, "-", "-"))
        rows.append(("lef/%s.lef" % level, "LEF", level, "-", "-"))
        for corner in options.corners:
            rows.append(("lib/%s_%s.lib" % (level, corner), "Liberty", level, corner, "func"))
        rows.append(("netlist/%s.v" % level, "Verilog", level, "-", "-"))
        rows.append(("netlist/%s_pg.v" % level, "Verilog with supply pins", level, "-", "-"))
        for corner in options.corners:
            rows.append(("spef/%s_%s.spef" % (level, corner), "SPEF", level, corner, "-"))
        for mode in options.modes:
            rows.append(("sdc/%s_%s.sdc" % (level, mode), "SDC", level, "-", mode))

    missing = [row[0] for row in rows if not os.path.isfile(os.path.join(options.folder, row[0]))]
    if missing:
        sys.exit("handoff_manifest: %d views are missing, such as %s" % (len(missing), missing[0]))

    header = ("file", "view", "level", "corner", "mode", "commit")
    widths = [max(len(str(row[column])) for row in rows + [header[:5]]) for column in range(5)]
    path = os.path.join(options.folder, "manifest.txt")
    with open(path, "w") as manifest:
        for row in [header] + [row + (options.commit,) for row in rows]:
            manifest.write("  ".join(value.ljust(width) for value, width in zip(row, widths + [0])).rstrip() + "\n")
    print("handoff_manifest: %d views from commit %s in %s" % (len(rows), options.commit, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
