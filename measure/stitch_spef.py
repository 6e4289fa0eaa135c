#!/usr/bin/env python3
"""Joins the top's nets that reach a tile pin with the tile's own port nets, in one SPEF.

OpenSTA annotates each level's SPEF on its own nets. A top net that ends at a
tile pin then has no node for the cells inside the tile, so the wire from the
top's driver to them is timed as zero. Here each such net gets one network
from the top's driver through the tile pin to the loads inside every tile,
named by the top net, which is the net that OpenSTA looks the parasitics up by.
"""

import argparse
import os
import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")


class Spef:
    def __init__(self, path, keep):
        """Reads the header, the name map and the D_NETs that keep(conns) selects."""
        self.path = path
        self.header = []
        self.units = {}
        self.names = {}
        self.ports = []
        self.nets = {}
        section = "header"
        net = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text or text.startswith("//"):
                    continue
                if text.startswith("*NAME_MAP"):
                    section = "names"
                    continue
                if text.startswith("*PORTS"):
                    section = "ports"
                    continue
                if text.startswith("*D_NET"):
                    fields = text.split()
                    net = {"name": self.expand(fields[1]), "total": float(fields[2]), "conn": [], "cap": [],
                           "res": [], "port": None}
                    section = "net"
                    part = None
                    continue
                if section == "header":
                    self.header.append(line.rstrip("\n"))
                    for key in UNITS:
                        if text.startswith(key):
                            self.units[key] = text[len(key):].strip()
                elif section == "names":
                    if not text.startswith("*"):
                        raise ValueError(f"{path}: name map line not understood: {text[:80]}")
                    key, _, name = text.partition(" ")
                    self.names[key] = name.strip()
                elif section == "ports":
                    self.ports.append(text)
                elif section == "net":
                    if text in ("*CONN", "*CAP", "*RES"):
                        part = text[1:].lower()
                    elif text == "*END":
                        if keep(net):
                            self.nets[net["name"]] = net
                        section = "between"
                    elif text.startswith("*INDUC"):
                        raise ValueError(f"{path}: inductance in net {net['name']} is not handled")
                    elif part == "conn":
                        fields = text.split()
                        entry = [fields[0], self.expand(fields[1])] + fields[2:]
                        net["conn"].append(entry)
                        if fields[0] == "*P":
                            net["port"] = entry[1]
                    elif part in ("cap", "res"):
                        fields = text.split()
                        net[part].append([self.expand(field) if index in (1, 2) and not is_number(field)
                                          else field for index, field in enumerate(fields)])
                    else:
                        raise ValueError(f"{path}: line outside a section in net {net['name']}: {text[:80]}")
                elif section == "between":
                    raise ValueError(f"{path}: line between nets not understood: {text[:80]}")
        self.delimiter = self.units.get("*DELIMITER", ":")
        self.divider = self.units.get("*DIVIDER", "/")

    def expand(self, token):
        """A name with its name-map indices replaced, on both sides of the delimiter."""
        if "*" not in token:
            return token
        parts = re.split(r"(:)", token)
        return "".join(self.names.get(part, part) if part.startswith("*") else part for part in parts)


SCALE = {"": 1.0, "K": 1e3, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}


def unit(text):
    """A SPEF unit such as '1 PF' or '1 KOHM' in base units."""
    if not text:
        raise ValueError("a SPEF file gives no unit")
    value, name = text.split()
    found = re.fullmatch(r"([KMUNPF]?)(F|OHM|S|H|HENRY)", name.upper())
    if not found:
        raise ValueError(f"unit '{text}' is not understood")
    return float(value) * SCALE[found.group(1)]


def is_number(text):
    try:
        float(text)
        return True
    except ValueError:
        return False


def tile_token(token, tile, port_names, delimiter, divider, tile_divider=None):
    """A node of a tile's port net, named as seen from the top; a coupling cap can name another port."""
    if token in port_names:
        return f"{tile}{delimiter}{token}"
    # The tile's netlist is flat, so the top's divider inside one of its names is part of the name
    name = re.sub(r"(?<!\\)" + re.escape(divider), "\\" + divider, token)
    if tile_divider and tile_divider != divider:
        name = re.sub(r"(?<!\\)" + re.escape(tile_divider), divider, name)
    # sta splits a name at '/' whatever the file's divider, so a '/' inside one
    # of the tile's flat names must be escaped too
    if divider != "/":
        name = re.sub(r"(?<!\\)/", r"\\/", name)
    return f"{tile}{divider}{name}"


# The joined file is written with '/' as its divider. sta keeps an escaped
# divider ('\/') as part of a name only where '/' is the file's divider, and
# reads any other escaped character as the plain character. With the
# sign-off's '|', a tile name such as g_engine\[0\]\.u_engine\/_4144_ came
# out as a path through g_engine[0].u_engine, and sta found no such pin
# (Warning 1650, 80 lines in measure-r2). The top's own names keep their
# unescaped '/', which sta read the same way under '|'.
OUT_DIVIDER = "/"


def to_out(token, divider):
    """A token of the top's file with its divider written as OUT_DIVIDER."""
    if divider == OUT_DIVIDER:
        return token
    return re.sub(r"(?<!\\)" + re.escape(divider), OUT_DIVIDER, token)


def stitch(top, tile, tiles):
    ports = {net["port"]: net for net in tile.nets.values()}
    names = set(ports) | {tile.expand(line.split()[0]) for line in tile.ports}
    pin = re.compile(r"^(" + "|".join(re.escape(name) for name in tiles) + r")" + re.escape(top.delimiter) + r"(.+)$")
    out = []
    joined = 0
    for net in top.nets.values():
        conn = [[to_out(field, top.divider) for field in entry] for entry in net["conn"]]
        cap = [[to_out(field, top.divider) for field in entry] for entry in net["cap"]]
        res = [[to_out(field, top.divider) for field in entry] for entry in net["res"]]
        total = net["total"]
        for entry in net["conn"]:
            found = pin.match(entry[1])
            if entry[0] != "*I" or not found:
                continue
            name, port = found.groups()
            if port not in ports:
                raise ValueError(f"{tile.path} has no net on port {port}, which {net['name']} reaches in {name}")
            inner = ports[port]
            joined += 1

            # A node of the port net can carry an internal net's name, which sta
            # can't find inside the tile (Warning 1650), so it is renamed onto
            # the port net with an index of its own.
            def alias(field, port=port):
                base, _, index = field.rpartition(tile.delimiter)
                if base and index.isdigit() and base not in names:
                    return f"{port}{tile.delimiter}{100000 + int(index)}"
                return field

            total += inner["total"]
            for item in inner["conn"]:
                if item[0] == "*P":
                    continue
                conn.append([item[0], tile_token(alias(item[1]), name, names, top.delimiter, OUT_DIVIDER, tile.divider)] + item[2:])
            for item in inner["cap"]:
                # sta finds no net inside a tile whose flat name holds a '/'
                # (Warning 1650), so a coupling cap to a net that is not a
                # port of the tile is grounded at this end.
                fields = item[1:-1]
                if len(fields) == 2:
                    fields = [field for field in fields if field.split(tile.delimiter)[0] in names][:2] \
                        or [alias(fields[0])]
                else:
                    fields = [alias(field) for field in fields]
                cap.append([item[0]] + [tile_token(field, name, names, top.delimiter, OUT_DIVIDER, tile.divider)
                                        for field in fields] + [item[-1]])
            for item in inner["res"]:
                res.append([item[0]] + [tile_token(alias(field), name, names, top.delimiter, OUT_DIVIDER, tile.divider)
                                        for field in item[1:-1]] + [item[-1]])
        out.append(f"*D_NET {to_out(net['name'], top.divider)} {total:.6g}")
        out.append("*CONN")
        out += [" ".join(entry) for entry in conn]
        out.append("*CAP")
        out += [" ".join([str(index)] + entry[1:]) for index, entry in enumerate(cap, 1)]
        out.append("*RES")
        out += [" ".join([str(index)] + entry[1:]) for index, entry in enumerate(res, 1)]
        out.append("*END")
        out.append("")
    return out, joined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--tile", required=True, help="the tile's SPEF")
    parser.add_argument("--tiles", nargs="+", required=True, help="tile instance names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefixes = tuple(name + ":" for name in args.tiles)
    tile = Spef(args.tile, lambda net: net["port"] is not None)
    top = Spef(args.top, lambda net: any(entry[0] == "*I" and entry[1].startswith(prefixes) for entry in net["conn"]))
    for key in ("*DELIMITER", "*BUS_DELIMITER"):
        if top.units.get(key) != tile.units.get(key):
            print(f"stitch_spef: {key} differs, top '{top.units.get(key)}', tile '{tile.units.get(key)}'")
            return 1
    # The tile's values go into the top's units
    for key, column in (("*C_UNIT", "cap"), ("*R_UNIT", "res")):
        factor = unit(tile.units.get(key)) / unit(top.units.get(key))
        if factor != 1:
            print(f"stitch_spef: tile {key} '{tile.units.get(key)}' scaled by {factor:g} to the top's "
                  f"'{top.units.get(key)}'")
            for net in tile.nets.values():
                for entry in net[column]:
                    entry[-1] = f"{float(entry[-1]) * factor:.6g}"
                if column == "cap":
                    net["total"] *= factor
    lines, joined = stitch(top, tile, args.tiles)
    with open(args.out + ".tmp", "w") as handle:
        handle.write("\n".join(f"*DIVIDER {OUT_DIVIDER}" if line.startswith("*DIVIDER") else line
                               for line in top.header) + "\n\n")
        if top.ports:
            handle.write("*PORTS\n" + "\n".join(top.ports) + "\n\n")
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"stitch_spef: {len(top.nets)} top nets reach a tile pin, {joined} tile port nets joined to them, "
          f"{len(tile.nets)} port nets in the tile")
    if not top.nets or not joined:
        print("stitch_spef: nothing was joined")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
