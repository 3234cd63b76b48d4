#!/usr/bin/env python3
"""Write the register map hint of the equivalence check of the RTL against the synthesized netlist.

The reference names an element of a register array by its whole word, such as
u_engine.u_xbar.bc_stage_1[1], while synthesis names each bit's flop u_engine.u_xbar.bc_stage_1[1][31]$_DFF_P_.
The checker pairs most of them by name, but not two elements that are copies of one another (the
crossbar's broadcast clones). This script pairs every multi-bit array element of the reference with the
flops that the synthesis ladder says hold its bits, one map line a bit. A pair in the hint is not believed:
the checker proves it like any other.

Usage: eq_hints.py REFERENCE.v LADDER.txt OUT.lec
It fails when an element has a bit that the ladder does not list as kept, or when it finds no element.
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    reference, ladder, out = sys.argv[1:]

    # Registers of the reference: width and output net
    text = open(reference).read()
    pattern = re.compile(r"\\\$dff\s+#\(\s*\.CLK_POLARITY\(1'h1\),\s*\.WIDTH\(32'd(\d+)\)\s*\)\s*\S+\s*\(\s*"
                         r"\.CLK\(\w+\),\s*\.D\([^)]*\),\s*\.Q\(\\(\S+\[\d+\])\s\)")
    elements = [(name, int(width)) for width, name in pattern.findall(text) if int(width) > 1]
    if not elements:
        sys.exit("eq_hints: no multi-bit array element found in " + reference)

    # Kept flops of the synthesized netlist, by source bit
    kept = {}
    for line in open(ladder):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            kept[fields[0]] = fields[2]

    lines = ["# Register map of array elements, written by tools/eq_hints.py from the reference and the synthesis ladder"]
    count = 0
    for name, width in elements:
        for bit in range(width):
            source = f"{name}[{bit}]"
            if source not in kept:
                sys.exit(f"eq_hints: {source} is not kept in {ladder}")
            lines.append(f"word m{count}__A = A:{source}")
            lines.append(f"word m{count}__B = B:@q:{kept[source]}")
            lines.append(f"map m{count}__A = m{count}__B")
            count += 1
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eq_hints: {len(elements)} array elements, {count} bits mapped")


if __name__ == "__main__":
    main()
