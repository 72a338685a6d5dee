#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# synth_names.py  Plain module names and no undriven assigns
# ----------------------------------------------------------------------------

import re
import sys

UNIQUE = re.compile(r"\\([A-Za-z_][A-Za-z0-9_]*)\$aizawl_msd\.(\S+)")
UNDRIVEN = re.compile(r"^\s*assign\s+.*=\s*\d+'bx+;\s*$")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # opt_hier gives every instance a module of its own; a module used once
    # takes its RTL name back, the others their instance path
    paths = {}
    for base, path in UNIQUE.findall(text):
        paths.setdefault(base, set()).add(path)

    def plain(match):
        base, path = match.group(1), match.group(2)
        if len(paths[base]) == 1:
            return base
        return base + "__" + re.sub(r"\W+", "_", path).strip("_")

    text = UNIQUE.sub(plain, text)

    # Outputs whose logic was removed are left undriven; nothing reads them
    lines = [line for line in text.splitlines(keepends=True) if not UNDRIVEN.match(line)]
    dropped = sum(1 for line in text.splitlines() if UNDRIVEN.match(line))
    if "$aizawl_msd." in "".join(lines):
        sys.exit("synth_names: a uniquified module name is left")

    open(target, "w").write("".join(lines))
    print(f"synth_names: {len(paths)} module kinds renamed, {dropped} undriven assigns dropped")


if __name__ == "__main__":
    main()
