#!/usr/bin/env python3
"""usage: eco_frozen.py CHANGES CLOSED_DEF TOML"""
import re
import sys

MOVED_SHARE = 0.03
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)|IOPad|Filler|Corner")


def removed_cells(path):
    names = []
    with open(path) as changes:
        for line in changes:
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in ("added", "removed", "resized", "moved"):
                raise ValueError(f"{path}: unread line {line.strip()!r}")
            if fields[0] in ("resized", "moved"):
                raise ValueError(f"{path}: closed cell {fields[1]} was {fields[0]}")
            if fields[0] == "removed":
                names.append(fields[1])
    if not names:
        raise ValueError(f"{path}: no removed cell")
    return sorted(names, key=lambda name: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", name)])


def standard_cells(path):
    """Names of the closed layout's standard cells, fill and pads left out."""
    names = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                name, master = line.split()[1:3]
                if master.startswith("sg13g2_") and not NOT_COUNTED.search(master):
                    names.append(name.replace("\\", ""))
    if not names:
        raise ValueError(f"{path}: no standard cell")
    return names


# The changed logic in the closed layout: the extractor's named cells and
# the cells that the change takes out. The base of the moved-cell goal is
# the rest.
CHANGED_UNIT = "u_core.u_rlm_extractor."


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    changes, closed_def, toml = sys.argv[1:]
    try:
        names = removed_cells(changes)
        closed = standard_cells(closed_def)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_frozen: {error}")
    unit = {name for name in closed if name.startswith(CHANGED_UNIT)}
    taken = set(names) - unit
    missing = taken - set(closed)
    if missing:
        sys.exit(f"eco_frozen: removed cells not in {closed_def}: {sorted(missing)[:5]}")
    cells = len(closed) - len(unit) - len(taken)

    rows = []
    row = "   "
    for name in names:
        item = f' "{name}",'
        if len(row) + len(item) > 100:
            rows.append(row)
            row = "   "
        row += item
    rows.append(row)
    except_block = "except = [\n" + "\n".join(rows) + "\n]"
    limit = int(cells * MOVED_SHARE)

    with open(toml) as source:
        text = source.read()
    text, found = re.subn(r"(?ms)^except = \[\n.*?^\]", except_block, text, count=1)
    if found != 1:
        sys.exit(f"eco_frozen: no except list in {toml}")
    goal = (f"# At most 3% of the closed top's {cells:,} standard cells outside the changed\n"
            f"# logic may move.\n[[goal]]\nfigure = \"cells_moved\"\nmax = {limit}")
    text, found = re.subn(r"(?m)^# At most 3% of the closed top's .*\n.*\n\[\[goal\]\]\nfigure = \"cells_moved\"\nmax = \d+",
                          goal, text, count=1)
    if found != 1:
        sys.exit(f"eco_frozen: no cells_moved goal in {toml}")
    with open(toml, "w") as target:
        target.write(text)
    print(f"eco_frozen: {len(names)} removed cells; closed top {len(closed)} standard cells, "
          f"{len(unit)} of the extractor, {len(taken)} other removed; "
          f"at most {limit} of {cells} cells may move")


if __name__ == "__main__":
    main()
