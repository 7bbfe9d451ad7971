"""Rewrite a routed DEF so that every routed net except the changed ones is special.

The detailed router neither reroutes nor rips up special wiring, so in a
session read from this DEF it routes the changed nets around the wires of
every other net as they stand.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def layer_rules(tech_lef):
    """Default width and least spacing of each routing layer, in DEF units"""
    widths = {}
    spacings = {}
    layer = None
    routing = False
    table = False
    for line in open(tech_lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) > 1:
            layer = words[1]
            routing = False
            table = False
        elif words[0] == "TYPE" and layer:
            routing = words[1].rstrip(";") == "ROUTING"
        elif not (layer and routing):
            continue
        elif words[0] == "SPACINGTABLE":
            table = True
        elif words[0] == "WIDTH" and table and layer not in spacings:
            spacings[layer] = round(float(words[2]) * 1000)
        elif words[0] == "WIDTH" and not table and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == "SPACING" and layer not in spacings:
            spacings[layer] = round(float(words[1]) * 1000)
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths, spacings


def rule_spacings(lines):
    """Spacing of each non-default rule by layer, from the DEF"""
    rules = {}
    rule = None
    inside = False
    for line in lines:
        words = line.split()
        if line.startswith("NONDEFAULTRULES"):
            inside = True
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif inside and words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif inside and rule and words[:2] == ["+", "LAYER"] and "SPACING" in words:
            rules[rule][words[2]] = int(words[words.index("SPACING") + 1])
    return rules


def segment(layer, width, start, end, start_ext, end_ext, halo=0):
    """Special wire of one regular segment, its ends extended as the regular wire's are

    A halo widens the wire and lengthens its ends on every side.
    """
    (x1, y1), (x2, y2) = start, end
    width += 2 * halo
    if x1 == x2 and y1 == y2:
        half = width // 2
        return f"{layer} {width} ( {x1 - half} {y1} ) ( {x1 + half} {y1} )"
    if y1 == y2:
        sign = 1 if x2 > x1 else -1
        return f"{layer} {width} ( {x1 - sign * (start_ext + halo)} {y1} ) ( {x2 + sign * (end_ext + halo)} {y2} )"
    if x1 == x2:
        sign = 1 if y2 > y1 else -1
        return f"{layer} {width} ( {x1} {y1 - sign * (start_ext + halo)} ) ( {x2} {y2 + sign * (end_ext + halo)} )"
    raise ValueError(f"diagonal segment on {layer}: {start} {end}")


def patch(layer, origin, offsets):
    """Special wires of a RECT patch given relative to a point

    A path's edges lie half its width from its centre line, so a patch of odd
    width is drawn as two paths of one unit less, one unit apart.
    """
    x, y = origin
    dx1, dy1, dx2, dy2 = offsets
    xl, yl, xh, yh = x + dx1, y + dy1, x + dx2, y + dy2
    horizontal = xh - xl >= yh - yl
    low, high = (yl, yh) if horizontal else (xl, xh)
    width = high - low
    if width % 2:
        centres = [low + (width - 1) // 2, low + (width + 1) // 2]
        width -= 1
    else:
        centres = [low + width // 2]
    if horizontal:
        return [f"{layer} {width} ( {xl} {centre} ) ( {xh} {centre} )" for centre in centres]
    return [f"{layer} {width} ( {centre} {yl} ) ( {centre} {yh} )" for centre in centres]


def convert_statement(text, widths, halos):
    """Special wiring of one ROUTED or NEW statement of a regular net

    A tapered statement is drawn at the default rule, without the halo.
    """
    tokens = re.findall(r"\([^)]*\)|\S+", text)
    layer = tokens[0]
    width = widths[layer]
    halo = 0 if "TAPER" in tokens else halos.get(layer, 0)
    pieces = []
    points = []
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise ValueError(f"unparsed point {token}")
            last = points[-1][0] if points else (None, None)
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            ext = width // 2 if match.group(3) is None else int(match.group(3))
            points.append(((x, y), ext))
            index += 1
            continue
        if token == "RECT":
            offsets = [int(value) for value in tokens[index + 1].strip("()").split()]
            pieces.extend(patch(layer, points[-1][0], offsets))
            index += 2
            continue
        if token == "VIRTUAL":
            raise ValueError("virtual wire")
        # a via ends the statement in the router's output
        if index != len(tokens) - 1:
            raise ValueError(f"via {token} inside a path")
        pieces.append(f"{layer} 0 ( {points[-1][0][0]} {points[-1][0][1]} ) {token}")
        index += 1
    for (start, start_ext), (end, end_ext) in zip(points, points[1:]):
        pieces.append(segment(layer, width, start, end, start_ext, end_ext, halo))
    if len(points) == 1 and not pieces:
        pieces.append(segment(layer, width, points[0][0], points[0][0], 0, 0))
    return pieces


def convert_net(lines, widths, spacings, rules, plain_layers):
    """Header and special wiring of one regular net, or None when it has no wires

    Special wiring carries no non-default rule, so a net on a rule of wider
    spacing is drawn wider by the difference on each side, which keeps the
    changed nets as far from it as the rule wants.
    """
    text = " ".join(line.strip() for line in lines)
    if not text.endswith(";"):
        raise ValueError(f"net without its end: {text[:80]}")
    text = text[:-1].strip()
    parts = re.split(r"\s+(?=\+ |NEW )", text)
    header = [parts[0]]
    statements = []
    halos = {}
    for part in parts[1:]:
        if part.startswith("+ ROUTED "):
            statements.append(part[len("+ ROUTED "):])
        elif part.startswith("NEW "):
            statements.append(part[len("NEW "):])
        elif part.startswith("+ NONDEFAULTRULE"):
            rule = part.split()[2]
            if rule not in rules:
                raise ValueError(f"rule {rule} not in the DEF")
            halos = {layer: max(0, spacing - spacings[layer]) for layer, spacing in rules[rule].items()
                     if layer in spacings and layer not in plain_layers}
        else:
            header.append(part)
    if not statements:
        return None
    pieces = []
    for statement in statements:
        pieces.extend(convert_statement(statement, widths, halos))
    wiring = ["      + ROUTED " + pieces[0]] + ["      NEW " + piece for piece in pieces[1:]]
    return ["    " + " ".join(header)] + wiring[:-1] + [wiring[-1] + " ;"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--free", required=True, help="file of the nets that keep their regular wiring")
    parser.add_argument("--plain", help="file of net and layer pairs drawn without their rule's halo")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    widths, spacings = layer_rules(args.tech_lef)
    free = set(open(args.free).read().split())
    plain = {}
    for line in open(args.plain) if args.plain else []:
        if line.strip():
            name, layer = line.split()
            plain.setdefault(name, set()).add(layer)
    lines = open(args.def_file).read().split("\n")
    rules = rule_spacings(lines)

    special_start = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS"))
    special_end = next(i for i, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    nets_start = next(i for i, line in enumerate(lines) if line.startswith("NETS"))
    nets_end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))

    # Split the NETS section into nets
    nets = []
    current = None
    for line in lines[nets_start + 1:nets_end]:
        if line.lstrip().startswith("- "):
            current = [line]
            nets.append(current)
        elif current is not None:
            current.append(line)
        elif line.strip():
            raise ValueError(f"unparsed line in NETS: {line}")

    regular = []
    special = []
    held = 0
    for net in nets:
        name = net[0].split()[1]
        converted = None if name in free else convert_net(net, widths, spacings, rules, plain.get(name, set()))
        if converted is None:
            regular.append(net)
        else:
            special.append(converted)
            held += 1
    missing = free - {net[0].split()[1] for net in nets}
    if missing:
        raise ValueError(f"free nets not in the DEF: {sorted(missing)[:10]}")

    special_count = int(lines[special_start].split()[1]) + len(special)
    output = lines[:special_start] + [f"SPECIALNETS {special_count} ;"]
    output += lines[special_start + 1:special_end]
    for net in special:
        output += net
    output += lines[special_end:nets_start] + [f"NETS {len(regular)} ;"]
    for net in regular:
        output += net
    output += lines[nets_end:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"{held} nets held as special wiring, {len(regular)} regular nets")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, StopIteration) as error:
        sys.exit(f"eco_hold_nets: {error}")
