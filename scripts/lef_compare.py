#!/usr/bin/env python3
# =============================================================================
# lef_compare.py
# Compares a block abstract with a released one
# =============================================================================

"""Usage: lef_compare.py RELEASED.lef NEW.lef

Passes when both abstracts have the same macro name, class, size, origin
and pins, and each pin the same direction, use and shapes on the same
layers. Antenna values follow the inner routing and are only counted.
"""

import re
import sys


class LefError(Exception):
    pass


def read_macro(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")

    macro = {"name": None, "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}}
    pin = None
    in_port = False
    layer = None
    in_obs = False
    macros = 0
    closed = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        where = f"{path}:{number}"

        if keyword == "MACRO":
            macros += 1
            macro["name"] = words[1]
        elif macro["name"] is None:
            continue
        elif in_obs:
            if keyword == "END" and len(words) == 1:
                in_obs = False
        elif keyword == "OBS":
            in_obs = True
        elif pin is None:
            if keyword == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "antenna": []}
            elif keyword in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif keyword == "END":
                if len(words) == 2 and words[1] == macro["name"]:
                    closed = True
                    break
                raise LefError(f"{where}: unexpected END in macro")
            else:
                raise LefError(f"{where}: unread line '{line}'")
        elif in_port:
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{where}: RECT before LAYER")
                box = tuple(round(float(value), 4) for value in words[1:5])
                pin["shapes"].append((layer,) + box)
            elif keyword == "END":
                in_port = False
                layer = None
            else:
                raise LefError(f"{where}: unread port line '{line}'")
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "SHAPE":
            pin["use"] = f"{pin['use']} {words[1]}"
        elif keyword.startswith("ANTENNA"):
            pin["antenna"].append(" ".join(words))
        elif keyword == "PORT":
            in_port = True
        elif keyword == "END":
            if len(words) != 2 or words[1] != pin["name"]:
                raise LefError(f"{where}: END does not close pin {pin['name']}")
            if not pin["shapes"]:
                raise LefError(f"{where}: pin {pin['name']} has no shape")
            pin["shapes"].sort()
            macro["pins"][pin["name"]] = pin
            pin = None
        else:
            raise LefError(f"{where}: unread pin line '{line}'")

    if macros != 1:
        raise LefError(f"{path}: {macros} macros, expected one")
    if not closed or pin is not None or in_obs:
        raise LefError(f"{path}: file ends inside macro {macro['name']}")
    if macro["size"] is None or not macro["pins"]:
        raise LefError(f"{path}: no SIZE or no pins")
    return macro


def compare(released, new):
    faults = []
    for key in ("name", "class", "size", "origin"):
        if released[key] != new[key]:
            faults.append(f"{key}: {released[key]} against {new[key]}")

    old_pins = released["pins"]
    new_pins = new["pins"]
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} added")

    antenna_changes = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        old_pin = old_pins[name]
        new_pin = new_pins[name]
        for key in ("direction", "use"):
            if old_pin[key] != new_pin[key]:
                faults.append(f"pin {name} {key}: {old_pin[key]} against {new_pin[key]}")
        if old_pin["shapes"] != new_pin["shapes"]:
            old_layers = sorted({shape[0] for shape in old_pin["shapes"]})
            new_layers = sorted({shape[0] for shape in new_pin["shapes"]})
            first = next((pair for pair in zip(old_pin["shapes"], new_pin["shapes"]) if pair[0] != pair[1]),
                         (old_pin["shapes"][-1], new_pin["shapes"][-1]))
            faults.append(f"pin {name} shapes: {len(old_pin['shapes'])} on {','.join(old_layers)} "
                          f"against {len(new_pin['shapes'])} on {','.join(new_layers)}, "
                          f"first {' '.join(map(str, first[0]))} against {' '.join(map(str, first[1]))}")
        if old_pin["antenna"] != new_pin["antenna"]:
            antenna_changes += 1
    return faults, antenna_changes


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    try:
        released = read_macro(sys.argv[1])
        new = read_macro(sys.argv[2])
    except (LefError, ValueError, IndexError) as error:
        print(f"lef_compare: FAIL {error}")
        return 1

    faults, antenna_changes = compare(released, new)
    shapes = sum(len(pin["shapes"]) for pin in released["pins"].values())
    print(f"lef_compare: {len(released['pins'])} pins and {shapes} shapes in {sys.argv[1]}")
    print(f"lef_compare: {antenna_changes} pins with other antenna values")
    for fault in faults[:40]:
        print(f"lef_compare: DIFF {fault}")
    if len(faults) > 40:
        print(f"lef_compare: DIFF and {len(faults) - 40} more")
    if faults:
        print(f"lef_compare: FAIL {len(faults)} differences")
        return 1
    print("lef_compare: PASS outline, pin names, directions, shapes and layers agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
