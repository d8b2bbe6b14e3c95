# -----------------------------------------------------------------------------
# flow_settings.py  Reader and writer of the flow settings file
# -----------------------------------------------------------------------------
import os
import re

PATH = os.path.join(os.environ.get("FLOW_DIR", "flow"), "settings")
LINE = re.compile(r"^\s*([A-Z_][A-Z0-9_]*)\s*=\s*(.*?)\s*$")


def read(path=PATH):
    values = {}
    for line in open(path):
        if line.lstrip().startswith("#") or not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"{path}: cannot parse line: {line.rstrip()}")
        values[match.group(1)] = match.group(2)
    return values


def number(values, key):
    return float(values[key])


def update(changes, path=PATH):
    """Rewrite the given keys in place, keeping the column alignment."""
    lines = open(path).read().splitlines()
    found = set()
    for index, line in enumerate(lines):
        match = LINE.match(line)
        if match and match.group(1) in changes:
            key = match.group(1)
            lines[index] = f"{key:<22}= {changes[key]}"
            found.add(key)
    missing = set(changes) - found
    if missing:
        raise SystemExit(f"{path}: no line for {sorted(missing)}")
    open(path, "w").write("\n".join(lines) + "\n")
