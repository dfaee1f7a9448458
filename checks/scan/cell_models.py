#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write one simulation library of ASAP7 cells in every threshold flavour.")
parser.add_argument("--kit", nargs="+", required=True, help="kit models of the combinational cells")
parser.add_argument("--own", nargs="+", required=True, help="models that take the place of the kit's sequential cells")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

FLAVOURS = ["R", "L", "SL"]

# UDP tables
# Each kit file carries its own copy of the same primitives, and a simulator refuses a second definition.
primitive_block = re.compile(r"^primitive\b.*?^endprimitive\s*$", re.S | re.M)
own_text = "".join(open(path).read() for path in args.own)
own_cells = set(re.findall(r"\b(\w+)_ASAP7_75t_R\b", own_text))

parts = []
for path in args.kit:
    text = primitive_block.sub("", open(path).read())
    kit_cells = set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", text, re.M))
    if not kit_cells:
        sys.exit(f"cell_models: no cell found in {path}")
    if kit_cells & own_cells:
        sys.exit(f"cell_models: {path} and the own models both define {sorted(kit_cells & own_cells)[0]}")
    parts.append(text)
parts.append(own_text)

with open(args.output, "w") as out:
    out.write("// Written by checks/scan/cell_models.py; not to be edited.\n")
    for flavour in FLAVOURS:
        for text in parts:
            out.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
            out.write("\n")
