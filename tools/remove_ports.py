#!/usr/bin/env python3
"""Copy of a flat netlist without some output ports, for the equivalence check."""

import re
import sys


def main():
    source, target, removed = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    # Drop the ports from the module header
    header_end = text.index(";") + 1
    header = text[:header_end]
    opening = header.index("(")
    names = [name.strip() for name in header[opening + 1:header.rindex(")")].split(",")]
    missing = removed - set(names)
    if missing:
        sys.exit(f"remove_ports: no port {sorted(missing)[0]} in {source}")
    kept = [name for name in names if name not in removed]
    header = header[:opening + 1] + ",\n    ".join(kept) + ");"

    # Keep their nets as wires, so that the scan chain still ends there
    body = text[header_end:]
    for name in removed:
        pattern = r"^(\s*)output(\s*\[\d+:\d+\])?\s+" + re.escape(name) + r";"
        body, count = re.subn(pattern, lambda m: m.group(1) + "wire" + (m.group(2) or "") + " " + name + ";",
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {name}")

    open(target, "w").write(header + body)
    print(f"remove_ports: {len(removed)} ports removed, {len(kept)} kept")


if __name__ == "__main__":
    main()
