#!/usr/bin/env python3
# =============================================================================
# revision_design.py
# Writes a revision's design description for sign-off
# =============================================================================

"""Usage: revision_design.py DESIGN.json OUT.json FILE...

Writes DESIGN.json again with its RTL list replaced by FILE..., the list
that the revision's build reads. Each new file must take the place of one
of the same name, in the same order, and must exist.
"""

import json
import os
import sys


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    source, target, files = argv[1], argv[2], argv[3:]

    try:
        with open(source) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"revision_design: {source}: {error}", file=sys.stderr)
        return 1

    frozen = design.get("files")
    if not isinstance(frozen, list) or len(frozen) != len(files):
        print(f"revision_design: {source} lists {len(frozen or [])} RTL files, the revision {len(files)}",
              file=sys.stderr)
        return 1

    replaced = 0
    for old, new in zip(frozen, files):
        if os.path.basename(old) != os.path.basename(new):
            print(f"revision_design: {new} does not take the place of {old}", file=sys.stderr)
            return 1
        if not os.path.isfile(new):
            print(f"revision_design: {new} is missing", file=sys.stderr)
            return 1
        replaced += old != new

    design["files"] = files
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"revision_design: {target} with {replaced} of {len(files)} RTL files replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
