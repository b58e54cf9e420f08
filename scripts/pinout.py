#!/usr/bin/env python3
# coastline pinout table

import argparse
import os
import re
import sys
from pathlib import Path

# Run under OpenROAD's Python, which carries the odb module.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-python", __file__, *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
EDGES = {"west": "south to north", "south": "west to east", "east": "south to north", "north": "west to east"}
PAD_COUNT = 60
CORE_SUPPLY_PADS = {
    ("sg13g2_IOPadVdd", "VDD"): {"west": 2, "south": 2, "east": 1, "north": 1},
    ("sg13g2_IOPadVss", "VSS"): {"west": 2, "south": 2, "east": 1, "north": 1},
}
# a north VDD pad and an east input, which the self-test swaps
SELF_TEST_SWAP = ("u_pad_vdd_n", "u_pad_spi_sck")


def direction_of(net):
    if net.getSigType() in ("POWER", "GROUND"):
        return net.getSigType().lower()
    ports = list(net.getBTerms())
    if len(ports) != 1:
        raise SystemExit(f"coastline: net {net.getName()} has {len(ports)} ports instead of one")
    return ports[0].getIoType().lower()


def read_pads(path):
    print(f"coastline: reading {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, str(path)) is None or database.getChip() is None:
        raise SystemExit(f"coastline: {path} holds no design")
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pads = []
    for inst in block.getInsts():
        if not inst.getMaster().getName().startswith("sg13g2_IOPad"):
            continue

        # Take the bond pad that place_bondpad put over the cell, and its net.
        bond = block.findInst("IO_BOND_" + inst.getName())
        if bond is None:
            raise SystemExit(f"coastline: {inst.getName()} has no bond pad IO_BOND_{inst.getName()}")
        pin = bond.findITerm("pad")
        if pin is None or pin.getNet() is None:
            raise SystemExit(f"coastline: the bond pad of {inst.getName()} is not connected")
        box = bond.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        edge = min((x - die.xMin(), "west"), (die.xMax() - x, "east"),
                   (y - die.yMin(), "south"), (die.yMax() - y, "north"))[1]
        pads.append({
            "instance": inst.getName(), "cell": inst.getMaster().getName(), "net": pin.getNet().getName(),
            "direction": direction_of(pin.getNet()), "edge": edge, "x": x / dbu, "y": y / dbu,
        })

    # Order each edge as the pads are placed.
    pads.sort(key=lambda pad: (list(EDGES).index(pad["edge"]),
                               pad["y"] if pad["edge"] in ("west", "east") else pad["x"]))
    print(f"coastline: {len(pads)} pads")
    return pads


def check_pads(pads):
    failures = []

    def check(condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            failures.append(message)

    check(len(pads) == PAD_COUNT, f"{len(pads)} pads, {PAD_COUNT} expected")
    for (cell, net), expected in CORE_SUPPLY_PADS.items():
        found = {edge: 0 for edge in EDGES}
        for pad in pads:
            if pad["cell"] == cell and pad["net"] == net:
                found[pad["edge"]] += 1
            elif pad["cell"] == cell or pad["net"] == net:
                check(False, f"{pad['instance']} is a {pad['cell']} on {pad['net']}")
        counts = ", ".join(f"{found[edge]} {edge}" for edge in EDGES)
        check(found == expected, f"{net} core supply pads by edge: {counts}")

    # Check that every name agrees with its cell and net (u_pad_vdd_w0 on VDD, u_pad_out_data3 on out_data[3]).
    wrong = []
    for pad in pads:
        name = pad["instance"].removeprefix("u_pad_")
        rail = re.fullmatch(r"(io)?(vdd|vss)_\w+", name)
        if rail:
            cell = "sg13g2_IOPad" + ("IO" if rail[1] else "") + rail[2].capitalize()
            agrees = pad["cell"] == cell and pad["net"] == (rail[1] or "").upper() + rail[2].upper()
        else:
            agrees = not pad["cell"].startswith("sg13g2_IOPadV") and re.sub(r"[\[\]]", "", pad["net"]) == name
        if not agrees:
            wrong.append(f"{pad['instance']} ({pad['cell']} on {pad['net']})")
    check(not wrong, f"pad names agree with their cells and nets{': ' if wrong else ''}{', '.join(wrong)}")
    return failures


def swapped(pads, keys):
    copy = [dict(pad) for pad in pads]
    index = {pad["instance"]: number for number, pad in enumerate(copy)}
    for name in SELF_TEST_SWAP:
        if name not in index:
            raise SystemExit(f"coastline: self-test pad {name} is missing")
    one, other = (copy[index[name]] for name in SELF_TEST_SWAP)
    for key in keys:
        one[key], other[key] = other[key], one[key]
    return copy


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_table(pads, database, path):
    lines = [
        f".. Generated by ``make pinout`` (scripts/pinout.py) from {database.name}. Edit the script, not this file.",
        "",
    ]
    for edge, order in EDGES.items():
        rows = [[str(number), f"``{pad['instance']}``", pad["cell"], f"``{pad['net']}``", pad["direction"],
                 f"{pad['x']:.2f}", f"{pad['y']:.2f}"]
                for number, pad in enumerate((pad for pad in pads if pad["edge"] == edge), 1)]
        lines += [f".. table:: {edge.capitalize()} edge, {order}", ""]
        lines += ["   " + line for line in simple_table(
            ["#", "Instance", "Cell", "Net", "Direction", "x (um)", "y (um)"], rows)]
        lines.append("")
    path.write_text("\n".join(lines))
    print(f"coastline: wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path)
    parser.add_argument("--out", type=Path, default=ROOT / "doc" / "pinout_table.rst")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if not args.database.is_file():
        raise SystemExit(f"coastline: no database {args.database}")
    pads = read_pads(args.database)

    # Show that the check passes the database as it is and refuses two pads swapped in place or in name.
    if args.self_test:
        first, second = SELF_TEST_SWAP
        print("coastline: pads as placed")
        results = [not check_pads(pads)]
        print(f"coastline: {first} and {second} swapped in place")
        results.append(bool(check_pads(swapped(pads, ("edge", "x", "y")))))
        print(f"coastline: {first} and {second} swapped in name")
        results.append(bool(check_pads(swapped(pads, ("instance",)))))
        print(f"coastline: self-test {'passes' if all(results) else 'FAILS'}")
        return 0 if all(results) else 1

    print("coastline: supply pads and names")
    if check_pads(pads):
        print("coastline: pinout check FAILS, no table written")
        return 1
    write_table(pads, args.database, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
