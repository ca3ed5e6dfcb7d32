#!/usr/bin/env python3
# =============================================================================
# rc_compare.py
# Net parasitics of two SPEF files against the DEF
# =============================================================================

import argparse
import signal
import statistics
import sys


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise ParseError(f"{where}: not a number: {word}") from None


# -----------------------------------------------------------------------------
# SPEF
# -----------------------------------------------------------------------------

UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
NET_SECTIONS = {"*CONN", "*CAP", "*RES", "*INDUC"}
CONNECTIONS = {"*I", "*P", "*C", "*L", "*S", "*D"}


def read_spef(path):
    """Each net's ground and coupling capacitance in fF and its resistance, by net name."""
    names = {}
    nets = {}
    divider = "/"
    scale = None
    part = "header"
    net = None
    section = None
    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            where = f"{path}:{line_number}"

            # Header, name map and ports
            if head == "*NAME_MAP" and part == "header":
                part = "names"
                continue
            if head == "*PORTS" and part in ("header", "names"):
                part = "ports"
                continue
            if head == "*D_NET":
                part = "nets"
            if part == "header":
                if head == "*DIVIDER":
                    divider = words[1]
                elif head == "*C_UNIT":
                    unit = words[2].upper() if len(words) == 3 else ""
                    if unit not in UNITS:
                        raise ParseError(f"{where}: unknown capacitance unit: {line.strip()}")
                    scale = number(words[1], where) * UNITS[unit]
                elif not head.startswith("*"):
                    raise ParseError(f"{where}: unparsed header line: {line.strip()}")
                continue
            if part == "names":
                if len(words) != 2 or not head[1:].isdigit():
                    raise ParseError(f"{where}: unparsed name map line: {line.strip()}")
                names[head] = words[1]
                continue
            if part == "ports":
                if len(words) < 2 or words[1] not in ("I", "O", "B"):
                    raise ParseError(f"{where}: unparsed port line: {line.strip()}")
                continue

            # Nets
            if head == "*D_NET":
                if len(words) != 3 or net is not None:
                    raise ParseError(f"{where}: unparsed net header: {line.strip()}")
                if scale is None:
                    raise ParseError(f"{where}: no *C_UNIT ahead of the first net")
                name = names.get(words[1], words[1])
                if divider != "/":
                    name = name.replace(divider, "/")
                net = {"name": plain(name), "total": number(words[2], where) * scale, "ground": 0.0,
                       "coupling": 0.0, "resistance": 0.0}
                section = None
                continue
            if net is None:
                raise ParseError(f"{where}: line outside a net: {line.strip()}")
            if head in NET_SECTIONS:
                section = head
                continue
            if head == "*END":
                if abs(net["ground"] + net["coupling"] - net["total"]) > 1e-3 * max(1.0, net["total"]):
                    raise ParseError(f"{where}: net {net['name']} has a total of {net['total']:.4f} fF, "
                                     f"which is not the sum of its parts, {net['ground'] + net['coupling']:.4f} fF")
                if net["name"] in nets:
                    raise ParseError(f"{where}: net {net['name']} appears twice")
                nets[net["name"]] = net
                net = None
                continue
            if section == "*CONN" and head in CONNECTIONS:
                continue
            if section == "*CAP" and len(words) == 3:
                net["ground"] += number(words[2], where) * scale
                continue
            if section == "*CAP" and len(words) == 4:
                net["coupling"] += number(words[3], where) * scale
                continue
            if section == "*RES" and len(words) == 4:
                net["resistance"] += number(words[3], where)
                continue
            raise ParseError(f"{where}: unparsed line in {section or 'a net'}: {line.strip()}")

    if net is not None:
        raise ParseError(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise ParseError(f"{path}: no nets")
    return nets


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

# Words of special wiring and of other sections, which regular wiring never holds
RESERVED = {"WIDTH", "SHAPE", "SPACING", "DESIGNRULEWIDTH", "POLYGON", "LAYER", "PLACED", "FIXED", "COVER"}
ATTRIBUTES = {"USE", "SOURCE", "NONDEFAULTRULE", "WEIGHT", "PATTERN", "ORIGINAL", "FIXEDBUMP", "FREQUENCY"}


def def_lines(path):
    """Line number and words of each line of the NETS section, after the units."""
    inside = False
    with open(path) as layout:
        for line_number, line in enumerate(layout, 1):
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    yield line_number, ["UNITS"] + line.split()[3:4]
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                return
            yield line_number, line.split()
    raise ParseError(f"{path}: no complete NETS section")


def closing(words, at, where):
    try:
        return words.index(")", at)
    except ValueError:
        raise ParseError(f"{where}: unclosed parenthesis: {' '.join(words)}") from None


def coordinate(word, previous, where):
    if word == "*":
        if previous is None:
            raise ParseError(f"{where}: '*' without a point before it")
        return previous
    try:
        return int(word)
    except ValueError:
        raise ParseError(f"{where}: not a coordinate: {word}") from None


def read_def(path):
    """Each net's routed length by layer in um, with its vias, patches and rule."""
    nets = {}
    dbu = None
    net = None
    layer = None
    point = None
    for line_number, words in def_lines(path):
        where = f"{path}:{line_number}"
        if words[0] == "UNITS":
            dbu = number(words[1], where) if len(words) == 2 else None
            continue
        if dbu is None:
            raise ParseError(f"{path}: no UNITS DISTANCE MICRONS ahead of NETS")
        at = 0
        while at < len(words):
            word = words[at]
            following = words[at + 1] if at + 1 < len(words) else None

            # Net header and pin references
            if net is None:
                if word != "-" or following is None:
                    raise ParseError(f"{where}: expected a net: {' '.join(words)}")
                net = {"name": plain(following), "length": {}, "vias": 0, "patches": 0,
                       "rule": "", "routed": False}
                layer = None
                point = None
                at += 2
                continue
            if word == ";":
                nets[net["name"]] = net
                net = None
                at += 1
                continue
            if word == "(" and layer is None:
                at = closing(words, at, where) + 1
                continue
            if word == "+":
                if following in ("ROUTED", "FIXED", "COVER") and at + 2 < len(words):
                    net["routed"] = True
                    layer = words[at + 2]
                    point = None
                    at += 3
                elif following in ATTRIBUTES and at + 2 < len(words):
                    if following == "NONDEFAULTRULE":
                        net["rule"] = words[at + 2]
                    layer = None
                    at += 3
                else:
                    raise ParseError(f"{where}: unparsed net attribute: + {following}")
                continue
            if word == "NEW" and following is not None:
                layer = following
                point = None
                at += 2
                continue
            if layer is None:
                raise ParseError(f"{where}: unparsed word: {word}")

            # Wiring of one layer
            if word == "TAPER":
                at += 1
                continue
            if word in ("TAPERRULE", "STYLE", "MASK") and following is not None:
                at += 2
                continue
            if word == "(":
                close = closing(words, at, where)
                values = words[at + 1:close]
                if len(values) not in (2, 3):
                    raise ParseError(f"{where}: unparsed point: ( {' '.join(values)} )")
                x = coordinate(values[0], point and point[0], where)
                y = coordinate(values[1], point and point[1], where)
                if point is not None:
                    if x != point[0] and y != point[1]:
                        raise ParseError(f"{where}: diagonal wire on {layer}")
                    net["length"][layer] = net["length"].get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / dbu
                point = (x, y)
                at = close + 1
                continue
            if word == "RECT" and point is not None:
                net["patches"] += 1
                at = closing(words, at, where) + 1
                continue
            if word == "VIRTUAL" and point is not None:
                close = closing(words, at, where)
                values = words[at + 2:close]
                if len(values) != 2:
                    raise ParseError(f"{where}: unparsed virtual point")
                point = (coordinate(values[0], point[0], where), coordinate(values[1], point[1], where))
                at = close + 1
                continue
            if point is not None and word not in RESERVED and word[0].isalpha() and word.replace("_", "").isalnum():
                net["vias"] += 1
                at += 1
                continue
            raise ParseError(f"{where}: unparsed word: {word}")
    if net is not None:
        raise ParseError(f"{path}: net {net['name']} has no closing ';'")
    if not nets:
        raise ParseError(f"{path}: no nets")
    return nets


# -----------------------------------------------------------------------------
# Statistics
# -----------------------------------------------------------------------------

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def quantiles(values):
    values = sorted(values)
    if not values:
        return "no nets"
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return (f"{len(values):6d} nets  median {statistics.median(values):5.3f}  p90 {pick(0.90):5.3f}  "
            f"p99 {pick(0.99):5.3f}  max {values[-1]:5.3f}  min {values[0]:5.3f}")


def table(title, rows, groups, ratio):
    print(f"\n{title}")
    for label, test in groups:
        print(f"  {label:<22s} {quantiles([ratio[name] for name in rows if test(name)])}")


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compares the net parasitics of two SPEF files of one DEF.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--base", required=True, help="SPEF in the denominator of each ratio")
    parser.add_argument("--other", required=True, help="SPEF in the numerator of each ratio")
    parser.add_argument("--base-label", default="base")
    parser.add_argument("--other-label", default="other")
    parser.add_argument("--min-cap", type=float, default=100.0, help="fF on the other side; default 100")
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--nets", nargs="*", default=[], help="nets printed in full")
    parser.add_argument("--tsv", help="per-net table")
    parser.add_argument("--max-ratio", type=float, help="fails when a net at --min-cap or more is off by this ratio")
    args = parser.parse_args()

    try:
        base = read_spef(args.base)
        other = read_spef(args.other)
        layout = read_def(args.layout)
    except (ParseError, OSError) as error:
        print(f"rc_compare: FAIL: {error}", file=sys.stderr)
        return 1

    # Net sets
    one_side = sorted(set(base) ^ set(other))
    routed = {name for name, net in layout.items() if net["routed"]}
    unextracted = sorted(routed - set(base) - set(other))
    unknown = sorted((set(base) | set(other)) - set(layout))
    faults = [f"net {name} only in {args.base_label if name in base else args.other_label}" for name in one_side[:5]]
    faults += [f"routed net {name} in neither SPEF" for name in unextracted[:5]]
    faults += [f"net {name} not in the DEF" for name in unknown[:5]]
    if faults:
        for fault in faults:
            print(f"rc_compare: FAIL: {fault}", file=sys.stderr)
        print(f"rc_compare: FAIL: {len(one_side)} nets on one side only, {len(unextracted)} routed nets "
              f"unextracted, {len(unknown)} nets not in the DEF", file=sys.stderr)
        return 1

    # Per net figures
    total = lambda net: net["ground"] + net["coupling"]
    ratio = {}
    length = {}
    share = {}
    coupling_share = {}
    for name in base:
        below, above = total(base[name]), total(other[name])
        ratio[name] = above / below if below > 0 else (1.0 if above == 0 else float("inf"))
        length[name] = sum(layout[name]["length"].values())
        share[name] = {layer: layout[name]["length"].get(layer, 0.0) / length[name] if length[name] else 0.0
                       for layer in LAYERS}
        coupling_share[name] = other[name]["coupling"] / above if above > 0 else 0.0
    big = [name for name in base if total(other[name]) >= args.min_cap]

    # Totals
    print(f"Ratio {args.other_label} / {args.base_label} of net capacitance")
    sum_base = sum(total(net) for net in base.values())
    sum_other = sum(total(net) for net in other.values())
    print(f"  all nets               {args.other_label} {sum_other / 1e3:8.2f} pF  {args.base_label} "
          f"{sum_base / 1e3:8.2f} pF  ratio {sum_other / sum_base:5.3f}")
    print(f"  coupling of all nets   {args.other_label} {sum(n['coupling'] for n in other.values()) / 1e3:8.2f} pF  "
          f"{args.base_label} {sum(n['coupling'] for n in base.values()) / 1e3:8.2f} pF")
    print(f"  nets >= {args.min_cap:g} fF{'':<{13 - len(f'{args.min_cap:g}')}}{quantiles([ratio[name] for name in big])}")
    resistance = [other[name]["resistance"] / base[name]["resistance"] for name in big if base[name]["resistance"] > 0]
    print(f"  resistance, same nets  {quantiles(resistance)}")

    # Groups
    table(f"By length, nets >= {args.min_cap:g} fF", big, [
        ("under 500 um", lambda n: length[n] < 500),
        ("500 to 1000 um", lambda n: 500 <= length[n] < 1000),
        ("1000 to 2000 um", lambda n: 1000 <= length[n] < 2000),
        ("2000 um and over", lambda n: length[n] >= 2000)], ratio)
    table(f"By the layer that holds over half the length, nets >= {args.min_cap:g} fF", big,
          [(layer, lambda n, layer=layer: share[n][layer] > 0.5) for layer in LAYERS] +
          [("no such layer", lambda n: max(share[n].values()) <= 0.5)], ratio)
    table(f"By coupling share on the {args.other_label} side, nets >= {args.min_cap:g} fF", big, [
        ("under 20%", lambda n: coupling_share[n] < 0.2),
        ("20 to 40%", lambda n: 0.2 <= coupling_share[n] < 0.4),
        ("40 to 60%", lambda n: 0.4 <= coupling_share[n] < 0.6),
        ("60% and over", lambda n: coupling_share[n] >= 0.6)], ratio)
    table(f"By routing rule, nets >= {args.min_cap:g} fF", big, [
        ("default rule", lambda n: not layout[n]["rule"]),
        ("non-default rule", lambda n: bool(layout[n]["rule"]))], ratio)

    # Worst nets
    def describe(name):
        a, b, net = base[name], other[name], layout[name]
        layers = " ".join(f"{layer}:{net['length'][layer]:.0f}" for layer in LAYERS if net["length"].get(layer, 0) >= 0.5)
        return (f"{ratio[name]:6.3f} {b['ground']:8.1f} {b['coupling']:8.1f} {a['ground']:8.1f} {a['coupling']:8.1f} "
                f"{length[name]:7.0f} {net['vias']:4d} {net['patches']:3d}  {name}  {layers}")

    header = (f"{'ratio':>6s} {args.other_label[:6] + '_g':>8s} {args.other_label[:6] + '_c':>8s} "
              f"{args.base_label[:6] + '_g':>8s} {args.base_label[:6] + '_c':>8s} {'um':>7s} {'vias':>4s} "
              f"{'rct':>3s}  net  layers (um)")
    print(f"\nHighest {args.worst} ratios, nets >= {args.min_cap:g} fF (fF, _g ground, _c coupling, rct patches)")
    print("  " + header)
    for name in sorted(big, key=lambda n: -ratio[n])[:args.worst]:
        print("  " + describe(name))
    print(f"\nLowest {min(args.worst, 5)} ratios, nets >= {args.min_cap:g} fF")
    for name in sorted(big, key=lambda n: ratio[n])[:min(args.worst, 5)]:
        print("  " + describe(name))
    if args.nets:
        print("\nNamed nets")
        for name in args.nets:
            if name not in base:
                print(f"rc_compare: FAIL: named net {name} not found", file=sys.stderr)
                return 1
            print("  " + describe(name))

    if args.tsv:
        with open(args.tsv, "w") as out:
            out.write("net\tratio\tother_ground\tother_coupling\tbase_ground\tbase_coupling\tother_res\tbase_res\t"
                      "length\t" + "\t".join(LAYERS) + "\tvias\tpatches\trule\n")
            for name in sorted(base):
                a, b, net = base[name], other[name], layout[name]
                out.write(f"{name}\t{ratio[name]:.4f}\t{b['ground']:.3f}\t{b['coupling']:.3f}\t{a['ground']:.3f}\t"
                          f"{a['coupling']:.3f}\t{b['resistance']:.2f}\t{a['resistance']:.2f}\t{length[name]:.2f}\t"
                          + "\t".join(f"{net['length'].get(layer, 0.0):.2f}" for layer in LAYERS)
                          + f"\t{net['vias']}\t{net['patches']}\t{net['rule']}\n")

    if args.max_ratio is not None:
        off = [name for name in big if not 1 / args.max_ratio <= ratio[name] <= args.max_ratio]
        if off:
            print(f"rc_compare: FAIL: {len(off)} nets of {args.min_cap:g} fF or more outside "
                  f"1/{args.max_ratio:g} to {args.max_ratio:g}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    sys.exit(main())
