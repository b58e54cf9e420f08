#!/usr/bin/env python3
# Broken BIST path for the self-test

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(RM_IHPSG13_1P_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
FIRST_BIT = re.compile(r"(\.A_BIST_DIN\s*\(\s*\{\s*)(\\\S+\s|[^\s,{}]+)(\s*,)")


def main():
    parser = argparse.ArgumentParser(description="tie the top A_BIST_DIN bit of one SRAM macro low")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--instance", default="u_sram_sm1.gen_macro.u_macro",
                        help="end of the macro instance name")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()

    # find the one macro whose name ends as given
    found = [match for match in INSTANCE.finditer(text) if match.group(2).rstrip().endswith(arguments.instance)]
    if len(found) != 1:
        print(f"break_bist: {len(found)} macros end in {arguments.instance}, expected 1")
        return 1
    start = found[0].end()
    end = text.index(");", start)

    # Replace the first entry of the A_BIST_DIN concatenation, which is the top bit. A netlist that
    # connects the pin to one bus net is not handled.
    body, count = FIRST_BIT.subn(r"\g<1>1'b0\g<3>", text[start:end], count=1)
    if count != 1:
        print(f"break_bist: A_BIST_DIN of {found[0].group(2)} is not a concatenation")
        return 1
    arguments.copy.write_text(text[:start] + body + text[end:])
    print(f"break_bist: {found[0].group(1)} {found[0].group(2).strip()}: top A_BIST_DIN bit tied to 1'b0 "
          f"in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
