#!/usr/bin/env -S openroad -no_init -no_splash -exit -python
# Bump feed points of a top grid, as a [power] fragment for signoff (usage: bump_sources.py DB OUT)

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(prog="bump_sources.py")
parser.add_argument("database")
parser.add_argument("output")
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of one rail (um)")
parser.add_argument("--pad", type=float, default=16.0, help="side of a bump pad (um)")
parser.add_argument("--points", type=int, default=8, help="feed points along each strap under a pad")
parser.add_argument("--layer", help="bump layer (default: the top layer of the supply straps)")
parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                    help="one power bump of the package's array (default: the die centre)")
parser.add_argument("--map", help="CSV of bumps and feed points, for a picture")
arguments = parser.parse_args()
if arguments.points < 1:
    parser.error("--points must be at least 1")


def fail(message):
    print(f"bump_sources: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# A missing file aborts read_db itself.
if not os.path.isfile(arguments.database):
    fail(f"no database {arguments.database}")
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.database) is None:
    fail(f"cannot read {arguments.database}")
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
area = block.getDieArea()
die = (area.xMin(), area.yMin(), area.xMax(), area.yMax())
# odb's Rect has no destructor in Python, and one still alive at exit is reported as a leak.
del area

# Supply nets and their straps
rails = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        rails.setdefault(net.getSigType(), []).append(net)
if sorted(rails) != ["GROUND", "POWER"] or any(len(nets) != 1 for nets in rails.values()):
    found = {kind: [net.getName() for net in nets] for kind, nets in rails.items()}
    fail(f"expected one power and one ground net, found {found}")
power = rails["POWER"][0]
ground = rails["GROUND"][0]

straps = {power.getName(): [], ground.getName(): []}
top_level = 0
for net in (power, ground):
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getWireShapeType() != "STRIPE":
                continue
            layer = box.getTechLayer()
            top_level = max(top_level, layer.getRoutingLevel())
            straps[net.getName()].append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
layer_name = arguments.layer
if layer_name is None:
    layer_name = database.getTech().findRoutingLayer(top_level).getName()
for net_name in straps:
    straps[net_name] = [box[1:] for box in straps[net_name] if box[0] == layer_name]
    if not straps[net_name]:
        fail(f"net {net_name} has no strap on {layer_name}")

# Checkerboard of the two rails: each rail on its own square array at the pitch, the ground
# array offset by half a pitch in both directions
pitch = round(arguments.pitch * unit)
half_pad = round(arguments.pad * unit / 2)
if arguments.origin:
    origin_x, origin_y = (round(value * unit) for value in arguments.origin)
else:
    origin_x, origin_y = (die[0] + die[2]) // 2, (die[1] + die[3]) // 2


def lattice(low, high, origin, step):
    first = origin + ((low - origin) // step) * step
    return [value for value in range(first, high + step, step) if low <= value <= high]


bumps = []
for net, shift in ((power, 0), (ground, pitch // 2)):
    xs = lattice(die[0] + half_pad, die[2] - half_pad, origin_x + shift, pitch)
    ys = lattice(die[1] + half_pad, die[3] - half_pad, origin_y + shift, pitch)
    bumps += [(net.getName(), x, y) for y in ys for x in xs]


# Feed points on every strap of the bump's own rail whose centre line lies under the pad,
# spread along the strap over the pad's length
def feed_points(net_name, x, y):
    points = []
    for x_low, y_low, x_high, y_high in straps[net_name]:
        vertical = y_high - y_low >= x_high - x_low
        across, along = (x, y) if vertical else (y, x)
        strap_low, strap_high = (x_low, x_high) if vertical else (y_low, y_high)
        run_low, run_high = (y_low, y_high) if vertical else (x_low, x_high)
        centre = (strap_low + strap_high) // 2
        if abs(centre - across) > half_pad:
            continue
        step = 2 * half_pad / arguments.points
        for index in range(arguments.points):
            position = round(along - half_pad + (index + 0.5) * step)
            if run_low <= position <= run_high:
                points.append((centre, position) if vertical else (position, centre))
    return sorted(set(points))


sources = {power.getName(): [], ground.getName(): []}
fed = {}
for net_name, x, y in bumps:
    fed[(net_name, x, y)] = feed_points(net_name, x, y)
    sources[net_name] += fed[(net_name, x, y)]
summary = {}
for net_name in sources:
    count = sum(1 for bump in bumps if bump[0] == net_name)
    missing = sum(1 for bump, points in fed.items() if bump[0] == net_name and not points)
    summary[net_name] = f"{count} bumps, {missing} without a strap, {len(sources[net_name])} points"
    print(f"bump_sources: {net_name} {summary[net_name]} on {layer_name}")
for (net_name, x, y), points in fed.items():
    if not points:
        print(f"bump_sources: WARNING {net_name} bump at ({x / unit:.3f}, {y / unit:.3f}) has no {net_name} strap"
              " under its pad", file=sys.stderr)
if not all(sources.values()):
    fail("a rail has no feed point")

# Fragment
with open(arguments.output, "w") as output:
    output.write(f"# Generated by scripts/bump_sources.py from {arguments.database}; do not edit.\n")
    output.write(f"# Bumps of each rail {arguments.pitch:g} um apart in a checkerboard from a {power.getName()} bump at"
                 f" ({origin_x / unit:.3f}, {origin_y / unit:.3f}), {arguments.pad:g} um pads,"
                 f" {arguments.points} points along each {layer_name} strap under a pad\n")
    for net_name in sources:
        output.write(f"# {net_name}: {summary[net_name]}\n")
    output.write("\n[power]\n")
    for net_name, points in sources.items():
        output.write(f"sources.{net_name} = [\n")
        for x, y in points:
            output.write(f'  ["{layer_name}", {x / unit:.3f}, {y / unit:.3f}],\n')
        output.write("]\n")

# Bumps and points for a picture
if arguments.map:
    with open(arguments.map, "w") as table:
        table.write("net,bump_x,bump_y,point_x,point_y\n")
        for (net_name, x, y), points in fed.items():
            for point_x, point_y in points or [(None, None)]:
                point = "," if point_x is None else f"{point_x / unit:.3f},{point_y / unit:.3f}"
                table.write(f"{net_name},{x / unit:.3f},{y / unit:.3f},{point}\n")
