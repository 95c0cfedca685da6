# ==============================================================================
# exceptions_table.py : table of the endpoints that each exception covers
# ==============================================================================

import re
import sys


def short(text):
    text = text.split(";#")[0]
    text = re.sub(r"\[get_(?:ports|clocks|pins|cells) \{?([^}\]]*)\}?\]", r"\1", text)
    text = text.replace("-ignore_clock_latency ", "")
    return " ".join(text.split())


def read(path):
    session = {"exceptions": [], "kinds": {}, "untimed": {}}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("level", "mode"):
            session[fields[0]] = fields[1]
        elif fields[0] == "timed":
            session["timed"] = int(fields[1])
        elif fields[0] == "exception":
            line_number, command, side, covered, untimed, text = fields[1:]
            session["exceptions"].append(
                (int(line_number), command, side, int(covered), int(untimed), short(text)))
        elif fields[0] == "kind":
            session["kinds"].setdefault(int(fields[1]), []).append((fields[2], int(fields[3])))
        elif fields[0] == "untimed":
            session["untimed"].setdefault(int(fields[1]), []).append((fields[2], int(fields[3])))
        elif fields[0] not in ("unit", "register"):
            sys.exit(f"exceptions_table: {path}: unexpected row {fields[0]}")
    for key in ("level", "mode", "timed"):
        if key not in session:
            sys.exit(f"exceptions_table: {path} has no {key}")
    return session


def kinds_text(kinds, untimed):
    lost = dict(untimed)
    parts = []
    for name, count in sorted(kinds, key=lambda kind: -kind[1]):
        part = f"{name} {count:,}"
        if name in lost:
            part += " untimed" if lost[name] == count else f" ({lost[name]:,} untimed)"
        parts.append(part)
    return ", ".join(parts)


def table(rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [f"{cell:<{width}}" for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    sessions = [read(path) for path in sys.argv[1:]]
    if not sessions:
        sys.exit("exceptions_table: no session was named")

    rows = [("Level", "Mode", "Line", "Exception", "Endpoints", "Pins covered")]
    totals = {}
    for session in sessions:
        total = totals.setdefault(session["level"], {"timed": 0, "excepted": 0})
        total["timed"] += session["timed"]
        for line_number, command, side, covered, untimed, text in session["exceptions"]:
            if command != "set_case_analysis":
                total["excepted"] += covered
            rows.append((session["level"], session["mode"], str(line_number), text, f"{covered:,}",
                         kinds_text(session["kinds"].get(line_number, []),
                                    session["untimed"].get(line_number, []))))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    widths.append(max(len(row[-1]) for row in rows))
    print(table(rows, widths))
    print()
    for level, total in totals.items():
        print(f"{level}: {total['excepted']:,} endpoints under path exceptions, "
              f"summed over exceptions and modes, of {total['timed']:,} timed")


main()
