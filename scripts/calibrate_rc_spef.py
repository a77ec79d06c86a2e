"""Per-net totals of a SPEF file: wire capacitance, wire resistance and the Elmore delay to the slowest load."""

import collections
import math
import os
import pickle

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}


def unescape(name):
    return name.replace("\\", "")


def elmore(driver, resistors, node_caps):
    # tree walk from the driver; a resistor that closes a loop is left out and counted
    neighbours = collections.defaultdict(list)
    for a, b, r in resistors:
        neighbours[a].append((b, r))
        neighbours[b].append((a, r))
    parent = {driver: (None, 0.0)}
    order = [driver]
    loops = 0
    for node in order:
        for other, r in neighbours[node]:
            if other in parent:
                if parent[node][0] != other:
                    loops += 1
                continue
            parent[other] = (node, r)
            order.append(other)
    downstream = dict(node_caps)
    for node in reversed(order):
        up = parent[node][0]
        if up is not None:
            downstream[up] = downstream.get(up, 0.0) + downstream.get(node, 0.0)
    delay = {driver: 0.0}
    for node in order[1:]:
        up, r = parent[node]
        delay[node] = delay[up] + r * downstream.get(node, 0.0)
    return delay, loops // 2, len(order)


def read(path, pin_caps):
    """Returns {net: (cap F, res ohm, worst load delay s, loads, unreached loads, its wire and pin shares)} and
    the count of loops."""
    nets = {}
    names = {}
    cap_unit = res_unit = None
    section = None
    net = None
    loops_total = 0

    def finish():
        # Elmore delay is linear in the capacitances, so the wire's and the pins' shares are kept apart
        nonlocal loops_total
        if net is None:
            return
        name, total, drivers, loads, caps, resistors = net
        res = sum(r for _, _, r in resistors)
        worst = (0.0, 0.0, 0.0)
        unreached = 0
        if drivers and loads:
            pin_nodes = {}
            for pin, cell in loads:
                pin_nodes[pin] = pin_nodes.get(pin, 0.0) + pin_caps.get(cell, 0.0)
            wire_delay, loops, _ = elmore(drivers[0], resistors, caps)
            pin_delay, _, _ = elmore(drivers[0], resistors, pin_nodes)
            loops_total += loops
            for pin, _ in loads:
                if pin in wire_delay:
                    delay = wire_delay[pin] + pin_delay[pin]
                    if delay > worst[0]:
                        worst = (delay, wire_delay[pin], pin_delay[pin])
                else:
                    unreached += 1
        nets[name] = (total, res, worst[0], len(loads), unreached, worst[1], worst[2])

    def node_name(token):
        if token.startswith("*"):
            index, _, pin = token[1:].partition(":")
            base = names.get(index, index)
            return base + (":" + pin if pin else "")
        return token

    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            words = line.split()
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * UNITS[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*D_NET":
                finish()
                net = [unescape(node_name(words[1])), float(words[2]) * cap_unit, [], [], {}, []]
                section = "net"
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
            elif section == "map":
                names[key[1:]] = words[1]
            elif section == "conn":
                pin = unescape(node_name(words[1]))
                direction = words[2]
                cell = words[4] if len(words) > 4 and words[3] == "*D" else None
                internal = key == "*I"
                if (internal and direction == "O") or (not internal and direction == "I"):
                    net[2].append(pin)
                else:
                    pin_name = pin.rpartition(":")[2] if internal else ""
                    net[3].append((pin, (cell, pin_name)))
            elif section == "cap":
                value = float(words[-1]) * cap_unit
                for token in words[1:-1]:
                    node = unescape(node_name(token))
                    # coupling counts to both nets at full value, as a grounded capacitance
                    if node.rpartition(":")[0] == net[0] or len(words) == 3:
                        net[4][node] = net[4].get(node, 0.0) + value
            elif section == "res":
                net[5].append((unescape(node_name(words[1])), unescape(node_name(words[2])),
                               float(words[3]) * res_unit))
    finish()
    if cap_unit is None or res_unit is None:
        raise SystemExit(f"calibrate: {path} has no *C_UNIT or *R_UNIT")
    return nets, loops_total


def read_pin_caps(path):
    caps = {}
    with open(path) as table:
        for line in table:
            cell, pin, cap = line.split()
            # liberty capacitance of these libraries is in fF
            caps[(cell, pin)] = float(cap) * 1e-15
    return caps


def read_lengths(path):
    """Returns {net: (pins, vias, [M1..M7 um])} from report_wire_length -verbose."""
    lengths = {}
    with open(path) as table:
        header = table.readline().split()
        layers = [header.index(f"M{level}_wl") for level in range(1, 8)]
        for line in table:
            words = line.split()
            if not words:
                continue
            lengths[unescape(words[1])] = (int(words[3]), int(words[4]), [float(words[i]) for i in layers])
    return lengths


def finite(values):
    return [v for v in values if math.isfinite(v)]


def read_cached(path, pin_caps, folder):
    """read(), kept in folder as a pickle that is used while it is newer than the SPEF file."""
    cache = os.path.join(folder, os.path.basename(path) + ".v2.pickle")
    if os.path.exists(cache) and os.path.getmtime(cache) > os.path.getmtime(path):
        with open(cache, "rb") as stored:
            return pickle.load(stored)
    result = read(path, pin_caps)
    with open(cache, "wb") as stored:
        pickle.dump(result, stored)
    return result
