#!/usr/bin/env python3
"""Write the [frozen] except list of the revision's sign-off configuration from the ECO's cell count."""
import re
import sys

NEW_FLOPS = ["u_config_regs.hysteresis*", "u_config_regs.pending_hysteresis*"]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flow/eco_frozen.py ECO_COUNT_LIST CONFIG.toml")
    names = {"removed": [], "moved": []}
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] in names:
                names[fields[0]].append(fields[1])
    if not names["removed"]:
        sys.exit(f"eco frozen: no removed cells in {sys.argv[1]}")

    # Removed dead gates and renamed spares, moved cells, then the new flops.
    # A bus bit's brackets become a wildcard, since the layout escapes them
    # and a TOML string may not.
    entries = [re.sub(r"\\?[][]", "*", name) for name in sorted(names["removed"]) + sorted(names["moved"])]
    lines = []
    for start in range(0, len(entries), 6):
        lines.append("    " + ", ".join(f'"{name}"' for name in entries[start:start + 6]) + ",")
    lines.append("    " + ", ".join(f'"{name}"' for name in NEW_FLOPS) + ",")
    block = "except = [\n" + "\n".join(lines) + "\n]"

    with open(sys.argv[2]) as handle:
        text = handle.read()
    frozen = text.index("[frozen]")
    match = re.compile(r"except = \[.*?\n\]", re.S).search(text, frozen)
    if not match:
        sys.exit(f"eco frozen: no except list under [frozen] in {sys.argv[2]}")
    text = text[:match.start()] + block + text[match.end():]
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(f"eco frozen: {len(names['removed'])} removed and {len(names['moved'])} moved cells "
          f"and {len(NEW_FLOPS)} flop patterns in {sys.argv[2]}")


if __name__ == "__main__":
    main()
