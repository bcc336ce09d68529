#!/usr/bin/env python3
"""Base nets whose wiring the ECO changed, against the nets that it routed: eco/rerouted.py BASE_DEF ECO_DEF ROUTED_NETS."""
import sys


def net_entries(path):
    """NETS entries by name, each as its text with the connections and the wiring."""
    entries = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                if name is not None:
                    entries[name] = "".join(lines)
                break
            if not inside:
                continue
            if line.lstrip().startswith("- "):
                if name is not None:
                    entries[name] = "".join(lines)
                name = line.split()[1].replace("\\", "")
                lines = []
            lines.append(line)
    if not inside:
        sys.exit(f"rerouted: no NETS section in {path}")
    return entries


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base = net_entries(sys.argv[1])
    eco = net_entries(sys.argv[2])
    with open(sys.argv[3]) as handle:
        routed = {line.strip().replace("\\", "") for line in handle if line.strip()}

    removed = sorted(set(base) - set(eco))
    added = sorted(set(eco) - set(base))
    changed = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    outside = [name for name in changed if name not in routed]
    print(f"base nets: {len(base)}; ECO nets: {len(eco)}")
    print(f"added: {len(added)}; removed with swept gates: {len(removed)}; "
          f"base nets with other wiring or pins: {len(changed)}, of them routed by the ECO: {len(changed) - len(outside)}")
    for name in outside:
        print(f"  not among the ECO's routed nets: {name}")
    if outside:
        print(f"FAIL rerouted: {len(outside)} base nets changed beyond those the change touches")
        sys.exit(1)
    print("PASS rerouted: every changed base net is one that the ECO routed")


if __name__ == "__main__":
    main()
