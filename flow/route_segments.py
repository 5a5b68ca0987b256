#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_segments.py
# Joined global-route segments for setup repair on a routed database
# -----------------------------------------------------------------------------
#
# After a detailed route that saves its guide updates, every guide lies on one
# layer, so the router rebuilds each net from the guides without a via between
# its layers (grt::write_segments shows only same-layer segments). Setup
# repair builds its buffer trees from those routes, finds a load cut off from
# its driver and stops (RSZ-0074), or leaves the net unbuffered (RSZ-0075).
#
# This script reads the router's segments (grt::write_segments) and pin grid
# positions (grt::write_pin_locations), and writes segments that
# grt::read_segments accepts: every net with two pins or more gets
#   - its same-layer segments as read, split into gcell steps;
#   - at each gcell point of its route, a via stack from the lowest to the
#     highest layer used there;
#   - at each pin's gcell point, a via stack from Metal1 to Metal5, so that
#     the pin's connection layer (Metal1 for cells, up to Metal4 for the
#     partitions' and the SRAMs' pins) lies on the route.
# Where a pin's gcell, or a piece of the route, still stands apart (a saved
# guide is the bounding box of the detailed route, and its gcell can be the
# next one to the pin's), the nearest points of the piece with the driver's
# first pin and of another piece are bridged, Metal3 across and Metal2 along,
# until all pins are joined; pieces without a pin are dropped. The report
# gives the counts and the nets bridged.
#
# Usage: route_segments.py SEGMENTS PIN_LOCATIONS OUT [REPORT]

import math
import sys
from collections import defaultdict

LEVELS = {'Metal1': 1, 'Metal2': 2, 'Metal3': 3, 'Metal4': 4, 'Metal5': 5,
          'TopMetal1': 6, 'TopMetal2': 7}
NAMES = {level: name for name, level in LEVELS.items()}
PIN_TOP = 5


def read_segments(path):
    """Net name -> list of (x0, y0, l0, x1, y1, l1)"""
    nets = {}
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if line in ('(', ')', ''):
                continue
            words = line.split()
            if len(words) == 1:
                net = words[0]
                nets.setdefault(net, [])
            elif len(words) == 6 and net is not None:
                try:
                    nets[net].append((int(words[0]), int(words[1]), LEVELS[words[2]],
                                      int(words[3]), int(words[4]), LEVELS[words[5]]))
                except (KeyError, ValueError):
                    raise SystemExit(f'{path}:{number}: unread segment: {line}')
            else:
                raise SystemExit(f'{path}:{number}: unread line: {line}')
    return nets


def read_pins(path):
    """Net name -> list of (x, y) pin grid positions"""
    nets = {}
    net = None
    left = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                if left:
                    raise SystemExit(f'{path}:{number}: net {net} is {left} pins short')
                continue
            words = line.split()
            if left == 0:
                if len(words) != 2:
                    raise SystemExit(f'{path}:{number}: unread net line: {line}')
                net, left = words[0], int(words[1])
                nets[net] = []
            else:
                if len(words) != 3:
                    raise SystemExit(f'{path}:{number}: unread pin line: {line}')
                nets[net].append((int(words[1]), int(words[2])))
                left -= 1
    if left:
        raise SystemExit(f'{path}: net {net} is {left} pins short at the end')
    return nets


def tile_size(segments):
    """The gcell step: the greatest common divisor of the segments' lengths"""
    tile = 0
    for route in segments.values():
        for x0, y0, l0, x1, y1, l1 in route:
            tile = math.gcd(tile, abs(x1 - x0) + abs(y1 - y0))
    if not tile:
        raise SystemExit('no segment with a length was read')
    return tile


class Joins:
    def __init__(self):
        self.parent = {}

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def steps(a, b, tile):
    """Points from a to b, one gcell apart, along one axis"""
    if a == b:
        return [a]
    sign = 1 if b > a else -1
    return list(range(a, b + sign, sign * tile))


class Route:
    """One net's segments: wires of one gcell step and vias, by gcell point"""

    def __init__(self, tile):
        self.tile = tile
        self.wires = set()
        self.vias = set()
        self.layers = defaultdict(set)

    def line(self, a, b, level):
        if a[0] == b[0]:
            points = [(a[0], y) for y in steps(a[1], b[1], self.tile)]
        else:
            points = [(x, a[1]) for x in steps(a[0], b[0], self.tile)]
        for p, q in zip(points, points[1:]):
            self.wires.add((min(p, q), max(p, q), level))
        for point in points:
            self.layers[point].add(level)

    def stack(self, point, low, high):
        for level in range(low, high):
            self.vias.add((point, level))
        self.layers[point].update(range(low, high + 1))

    def reach(self, point, level):
        """A via stack at point down or up to level"""
        used = self.layers[point] | {level}
        self.stack(point, min(used), max(used))

    def joins(self):
        """The connected pieces of the route's nodes (point, layer)"""
        joins = Joins()
        for a, b, level in self.wires:
            joins.join((a, level), (b, level))
        for point, level in self.vias:
            joins.join((point, level), (point, level + 1))
        return joins

    def bridge(self, a, b):
        """From node a of one piece to node b of another: a via stack at a
        to Metal3, Metal3 across, Metal2 along, a via stack at b"""
        (a, a_level), (b, b_level) = a, b
        corner = (b[0], a[1])
        self.stack(a, min(a_level, 3), max(a_level, 3))
        self.line(a, corner, 3)
        self.stack(corner, 2, 3)
        self.line(corner, b, 2)
        self.stack(b, min(b_level, 2), max(b_level, 2))

    def ordered(self, start):
        """Segments in the order of a walk from start, so that each touches
        one before it: grt::read_segments judges a net connected only so"""
        edges = defaultdict(list)
        for a, b, level in self.wires:
            edges[(a, level)].append(((a, b, level), (b, level)))
            edges[(b, level)].append(((a, b, level), (a, level)))
        for point, level in self.vias:
            edges[(point, level)].append(((point, level), (point, level + 1)))
            edges[(point, level + 1)].append(((point, level), (point, level)))
        seen_nodes = {start}
        seen_segments = set()
        queue = [start]
        order = []
        while queue:
            node = queue.pop(0)
            for segment, other in sorted(edges[node], key=repr):
                if segment not in seen_segments:
                    seen_segments.add(segment)
                    order.append(segment)
                if other not in seen_nodes:
                    seen_nodes.add(other)
                    queue.append(other)
        if len(order) != len(self.wires) + len(self.vias):
            raise SystemExit(f'{len(self.wires) + len(self.vias) - len(order)} kept segments were not reached from {start}')
        return order

    def keep(self, root, joins):
        """Only the piece of the given root"""
        self.wires = {w for w in self.wires if joins.find((w[0], w[2])) == root}
        self.vias = {v for v in self.vias if joins.find(v) == root}


def joined(route, pins, tile):
    """The route with via stacks and bridges; None for an unread segment.
    Returns the route and the number of bridges added."""
    result = Route(tile)
    for x0, y0, l0, x1, y1, l1 in route:
        if (x0, y0) == (x1, y1):
            if l0 != l1:
                result.stack((x0, y0), min(l0, l1), max(l0, l1))
            else:
                result.layers[(x0, y0)].add(l0)
            continue
        if l0 != l1 or (x0 != x1 and y0 != y1):
            return None
        # The router merges straight runs: split them into gcell steps
        if (abs(x1 - x0) + abs(y1 - y0)) % tile:
            return None
        result.line((x0, y0), (x1, y1), l0)
    for point, used in list(result.layers.items()):
        if used:
            result.stack(point, min(used), max(used))
    for point in set(pins):
        result.reach(point, 1)
        result.reach(point, PIN_TOP)
    bridges = 0
    while True:
        joins = result.joins()
        main = joins.find((pins[0], 1))
        pieces = {joins.find((p, 1)) for p in pins}
        if len(pieces) == 1:
            break
        inside = set()
        outside = set()
        for point, used in result.layers.items():
            for level in used:
                root = joins.find((point, level))
                if root == main:
                    inside.add((point, level))
                elif root in pieces:
                    outside.add((point, level))
        a, b = min(((a, b) for a in inside for b in outside),
                   key=lambda pair: (abs(pair[0][0][0] - pair[1][0][0]) + abs(pair[0][0][1] - pair[1][0][1]),
                                     pair))
        result.bridge(a, b)
        bridges += 1
    result.keep(main, joins)
    return result, bridges


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit('usage: route_segments.py SEGMENTS PIN_LOCATIONS OUT [REPORT]')
    segments = read_segments(sys.argv[1])
    pins = read_pins(sys.argv[2])
    tile = tile_size(segments)
    for net in segments:
        if net not in pins:
            raise SystemExit(f'net {net} has segments but no pin locations')
    counts = defaultdict(int)
    bridged = []
    with open(sys.argv[3], 'w') as out:
        for net, points in pins.items():
            if len(points) < 2:
                counts['nets of one pin, left out'] += 1
                continue
            for x, y in points:
                if (x - tile // 2) % tile or (y - tile // 2) % tile:
                    raise SystemExit(f'net {net}: pin at {x} {y} is off the {tile} gcell grid')
            result = joined(segments.get(net, []), points, tile)
            if result is None:
                raise SystemExit(f'net {net}: a segment is neither a straight wire nor a via')
            route, bridges = result
            if bridges:
                counts['nets joined with bridges'] += 1
                counts['bridges'] += bridges
                bridged.append(f'{net} ({bridges})')
            else:
                counts['nets joined from their guides alone'] += 1
            try:
                order = route.ordered((points[0], 1))
            except SystemExit as stop:
                raise SystemExit(f'net {net}: {stop}')
            if not order:
                counts['nets in one gcell on one layer, left out'] += 1
                continue
            out.write(f'{net}\n(\n')
            for segment in order:
                if len(segment) == 3:
                    a, b, level = segment
                    out.write(f'{a[0]} {a[1]} {NAMES[level]} {b[0]} {b[1]} {NAMES[level]}\n')
                else:
                    point, level = segment
                    out.write(f'{point[0]} {point[1]} {NAMES[level]} '
                              f'{point[0]} {point[1]} {NAMES[level + 1]}\n')
            out.write(')\n')
    lines = [f'gcell step {tile}'] + [f'{key}: {value}' for key, value in sorted(counts.items())]
    lines += [f'  bridged: {net}' for net in bridged[:50]]
    if len(bridged) > 50:
        lines.append(f'  and {len(bridged) - 50} more')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if len(sys.argv) == 5:
        with open(sys.argv[4], 'w') as handle:
            handle.write(text)


if __name__ == '__main__':
    main()
