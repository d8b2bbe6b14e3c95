# -----------------------------------------------------------------------------
# clock_gate_libs.py  Sequential libraries with unconditional clock gate arcs
# -----------------------------------------------------------------------------
# The kit's ICG cells give their falling CLK to GCLK arc the condition
# (ENA) + (!ENA * SE) and their rising arc none. Once SE is held at 1 the
# condition is true, and OpenSTA then disables the rising arc, so the
# registers behind the gate lose their clock in the shift mode. The copies
# written here drop that condition, which leaves every arc of the function
# as it is.
import argparse
import os
import re
import sys

CONDITION = "(ENA) + (!ENA * SE)"
SDF_CONDITION = "(ENA) | (~ENA & SE)"
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?[^)]*\)\s*\{')


def patch(text):
    """The library without the condition, and the number of arcs changed."""
    lines = text.split("\n")
    stack = []
    keep = []
    changed = 0
    for line in lines:
        opened = GROUP.search(line)
        if line.count("{") != (1 if opened else 0):
            raise SystemExit(f"clock_gate_libs: cannot read the line {line!r}")
        if opened:
            stack.append((opened.group(1), opened.group(2).strip()))
        names = [name for name, _ in stack]
        in_gate_arc = (names[-1:] == ["timing"] and "pin" in names and "cell" in names
                       and stack[names.index("pin")][1] == "GCLK"
                       and stack[names.index("cell")][1].startswith("ICG"))
        if in_gate_arc and re.match(r'\s*when\s*:\s*"%s"\s*;' % re.escape(CONDITION), line):
            changed += 1
            continue
        if in_gate_arc and re.match(r'\s*sdf_cond\s*:\s*"%s"\s*;' % re.escape(SDF_CONDITION), line):
            continue
        keep.append(line)
        for _ in range(line.count("}")):
            if not stack:
                raise SystemExit("clock_gate_libs: unbalanced braces")
            stack.pop()
    if stack:
        raise SystemExit("clock_gate_libs: the library ends inside a group")
    return "\n".join(keep), changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("names", nargs="+")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        with open(os.path.join(arguments.lib_dir, name)) as library:
            text, changed = patch(library.read())
        if not changed:
            raise SystemExit(f"clock_gate_libs: no clock gate arc with the condition in {name}")
        with open(os.path.join(arguments.out, name), "w") as out:
            out.write(text)
        print(f"{name}: {changed} clock gate arcs without the condition")


if __name__ == "__main__":
    sys.exit(main())
