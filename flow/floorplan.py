# Floorplan regions for nextpnr-ecp5
#
# nextpnr-ecp5 --pre-place flow/floorplan.py    constrain cells to the regions
# python3 flow/floorplan.py check PLACED.json    check a placed or routed design

import collections
import json
import os
import re
import sys

sys.setrecursionlimit(100000)

TABLE = os.environ.get("FLOORPLAN_TABLE", "flow/floorplan.txt")

# Slices also need matching clocks and enables, so a region never gets more
# logic than this share of its sites. The static placer does not stop on a
# region it cannot fill. It keeps spreading forever.
LOGIC_FILL = 0.85
# The region of the "*" line holds most of the design, which the placer packs
# to 77% of the whole device's logic sites without regions (release 1.0).
FREE_FILL = 0.92
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
NEIGHBOUR_FANOUT = 32
BLOCK_TYPES = ("DP16KD", "MULT18X18D")
CLOCK_PORTS = ("CLK", "WCK", "CLKA", "CLKB")

# The packer places a cell in the same slice as the driver of these inputs: a
# flop with the LUT on its DI, the wide-function muxes and the carry chain.
BOUND_PORTS = ("DI", "F1", "FXA", "FXB", "FCI")


class FloorplanError(Exception):
    pass


def read_table(path):
    regions = collections.OrderedDict()
    rules = []
    groups = {}
    group = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            where = f"{path}:{number}"
            if not words:
                continue
            if words[0] == "group" and len(words) == 3 and words[2] in ("on", "off") and group is None:
                group = words[1]
                groups[group] = words[2] == "on"
            elif words[0] == "end" and len(words) == 1 and group is not None:
                group = None
            elif words[0] == "region" and len(words) == 6:
                try:
                    box = tuple(int(word) for word in words[2:])
                except ValueError:
                    raise FloorplanError(f"{where}: region corners must be integers")
                if box[0] > box[2] or box[1] > box[3]:
                    raise FloorplanError(f"{where}: region {words[1]} has its corners swapped")
                entry = regions.setdefault(words[1], {"boxes": [], "group": group})
                if entry["group"] != group:
                    raise FloorplanError(f"{where}: region {words[1]} is split between groups")
                entry["boxes"].append(box)
            elif words[0] == "cells" and len(words) in (3, 4):
                rules.append({"region": words[1], "pattern": words[2],
                              "regex": glob_regex(words[2]),
                              "clock": words[3] if len(words) == 4 else None,
                              "group": group, "where": where, "count": 0})
            else:
                raise FloorplanError(f"{where}: cannot parse '{line.strip()}'")
    if group is not None:
        raise FloorplanError(f"{path}: group {group} has no end")
    for rule in rules:
        if rule["region"] not in regions:
            raise FloorplanError(f"{rule['where']}: region {rule['region']} is not defined")
    return regions, rules, groups


def glob_regex(pattern):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + r"\Z")


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def active(entry, groups):
    return entry["group"] is None or groups[entry["group"]]


def apply(ctx):
    regions, rules, groups = read_table(TABLE)
    print(f"floorplan: {len(regions)} regions and {len(rules)} cell rules from {TABLE}")

    # collect cells, drivers and users
    cells = {}
    objects = {}
    clocks = {}
    users = collections.defaultdict(set)
    bound = collections.defaultdict(set)
    neighbours = collections.defaultdict(set)
    for name, cell in ctx.cells:
        cells[name] = cell.type
        objects[name] = cell
        clock_nets = []
        for port_name, port in cell.ports:
            net = port.net
            if net is None or net.driver.cell is None:
                continue
            driver = net.driver.cell.name
            if port_name in CLOCK_PORTS:
                clock_nets.append(net.name)
            elif port_name in BOUND_PORTS and driver != name:
                bound[name].add(driver)
                bound[driver].add(name)
            nearby = port_name not in CLOCK_PORTS and len(net.users) <= NEIGHBOUR_FANOUT
            if driver == name:
                for user in net.users:
                    if port_name != "FCO":
                        users[name].add(user.cell.name)
                    if nearby:
                        neighbours[name].add(user.cell.name)
            elif nearby:
                neighbours[name].add(driver)
        clocks[name] = clock_nets

    # match names in table order, first match wins
    owner = {}
    undecided = set()
    inactive_hits = collections.Counter()
    fallback = [rule for rule in rules if rule["pattern"] == "*"]
    for name in cells:
        if cells[name] not in LOGIC_TYPES + BLOCK_TYPES:
            continue
        for rule in rules:
            if rule["pattern"] == "*":
                continue
            if not rule["regex"].match(name):
                continue
            if not active(rule, groups):
                inactive_hits[rule["pattern"]] += 1
                continue
            if rule["clock"] is not None:
                side = side_of(name, rule["clock"], clocks, users)
                if side is None:
                    undecided.add(name)
                    break
                if not side:
                    continue
            owner[name] = rule["region"]
            rule["count"] += 1
            break

    # check both directions of every group switch
    for pattern, hits in inactive_hits.items():
        group = next(rule["group"] for rule in rules if rule["pattern"] == pattern)
        raise FloorplanError(f"group {group} is off but {hits} cells match {pattern}; turn the group on in {TABLE}")
    for rule in rules:
        if active(rule, groups) and rule["count"] == 0 and rule["pattern"] != "*":
            extra = f" clocked by {rule['clock']}" if rule["clock"] else ""
            raise FloorplanError(f"{rule['where']}: no cell matches {rule['pattern']}{extra}")

    # give unnamed glue the region of most of its neighbours
    for name in undecided - set(owner):
        for rule in rules:
            if rule["regex"].match(name) and active(rule, groups) and rule["clock"] is None:
                owner[name] = rule["region"]
                break
    glue = {}
    for name, kind in cells.items():
        # a block RAM or multiplier takes a region only by its name
        if name not in owner and kind in LOGIC_TYPES:
            votes = collections.Counter(owner[other] for other in neighbours[name] if other in owner)
            if votes:
                glue[name] = votes.most_common(1)[0][0]
    owner.update(glue)

    # keep every slice cluster in one region, and let its flops outvote its LUTs
    moved = 0
    for group_cells in clusters(cells, bound):
        votes = collections.Counter()
        for name in group_cells:
            if name in owner:
                votes[owner[name]] += 2 if clocks[name] else 1
        if not votes:
            continue
        region = votes.most_common(1)[0][0]
        for name in group_cells:
            if owner.get(name) != region:
                owner[name] = region
                moved += 1
    # send what is left to the fallback region
    left = [name for name, kind in cells.items() if name not in owner and kind in LOGIC_TYPES + BLOCK_TYPES]
    if fallback and active(fallback[0], groups):
        for name in left:
            owner[name] = fallback[0]["region"]
            fallback[0]["count"] += 1
    free = sum(1 for name, kind in cells.items() if name not in owner and kind in LOGIC_TYPES + BLOCK_TYPES)
    print(f"floorplan: {len(owner)} cells constrained, {len(glue)} of them by their neighbours, "
          f"{moved} moved to the region of their slice cluster, {free} left free")

    free_region = fallback[0]["region"] if fallback and active(fallback[0], groups) else None
    check_capacity(ctx, regions, groups, owner, cells, free_region)

    # create the regions from their own sites and constrain the cells
    for region, entry in regions.items():
        if not active(entry, groups):
            continue
        ctx.createRectangularRegion(region, 0, 0, -1, -1)
        for bel in entry["bels"]:
            ctx.addBelToRegion(region, bel)
    for name, region in owner.items():
        ctx.constrainCellToRegion(name, region)
        objects[name].setAttr("FLOORPLAN_REGION", region)
    print("floorplan: regions applied")


def side_of(name, clock, clocks, users, memo={}):
    # A clocked cell is on the side of its clock. A plain LUT follows its loads,
    # and a carry cell that drives only the chain is left to the chain's vote.
    key = (name, clock)
    if key in memo:
        return memo[key]
    memo[key] = False
    if clocks[name]:
        result = any(clock in net for net in clocks[name])
    elif not users.get(name):
        result = None
    else:
        result = all(side_of(load, clock, clocks, users) is not False for load in users[name])
    memo[key] = result
    return result


def clusters(cells, bound):
    # join cells bound by slice connections and LUT RAM parts by their name stem
    parent = {}

    def find(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    def union(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[second] = first

    for name, linked in bound.items():
        for other in linked:
            union(name, other)
    stems = {}
    for name in cells:
        if "$RAMW_" in name or "$DPRAM_" in name:
            union(stems.setdefault(name.split("$", 1)[0], name), name)
    members = collections.defaultdict(list)
    for name in set(parent) | set(parent.values()):
        members[find(name)].append(name)
    return [group for group in members.values() if len(group) > 1]


def region_at(regions, groups, x, y):
    # Overlapping rectangles give a tile to the region listed first, so the
    # regions never share a site. The annealer swaps a cell with whatever
    # holds its target site and checks only the mover's region, so a site
    # shared by two regions lets the other cell leave its own.
    for region, entry in regions.items():
        if active(entry, groups) and inside(entry["boxes"], x, y):
            return region
    return None


def check_capacity(ctx, regions, groups, owner, cells, free_region=None):
    names = [region for region, entry in regions.items() if active(entry, groups)]
    for region in names:
        regions[region]["bels"] = []

    # collect every region's own sites
    sites = collections.Counter()
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        region = region_at(regions, groups, loc.x, loc.y)
        if region is None:
            continue
        regions[region]["bels"].append(bel)
        kind = ctx.getBelType(bel)
        if kind in LOGIC_TYPES + BLOCK_TYPES:
            sites[(region, kind)] += 1

    demand = collections.Counter((region, cells[name]) for name, region in owner.items())

    # every region must hold the cells constrained to it
    for kind in LOGIC_TYPES + BLOCK_TYPES:
        for region in names:
            fill = (FREE_FILL if region == free_region else LOGIC_FILL) if kind in LOGIC_TYPES else 1.0
            need, have = demand[(region, kind)], sites[(region, kind)]
            if need:
                print(f"floorplan: {region:10s} {kind:12s} {need:6d} of {have:6d} sites ({need / max(have, 1):.0%})")
            if need > fill * have:
                raise FloorplanError(f"region {region} cannot hold its {need} {kind} cells "
                                     f"in {have} sites (limit {fill:.0%})")


def check(path):
    regions, rules, groups = read_table(TABLE)
    print(f"floorplan check: reading {path}")
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise FloorplanError(f"{path}: expected one module, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    placed = collections.Counter()
    outside = []
    for name, cell in cells.items():
        region = cell.get("attributes", {}).get("FLOORPLAN_REGION")
        if region is None:
            continue
        if region not in regions or not active(regions[region], groups):
            raise FloorplanError(f"{name} is constrained to {region}, which the table does not define")
        bel = cell["attributes"].get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if not match:
            raise FloorplanError(f"{name} has no placed bel ({bel})")
        if region_at(regions, groups, int(match[1]), int(match[2])) == region:
            placed[region] += 1
        else:
            outside.append((name, region, bel))

    if not placed and not outside:
        raise FloorplanError(f"no cell in {path} carries FLOORPLAN_REGION; place it with --pre-place flow/floorplan.py")
    for region, entry in regions.items():
        if active(entry, groups):
            print(f"floorplan check: {region:10s} {placed[region]:6d} cells inside")
            if placed[region] == 0 and not any(r == region for _, r, _ in outside):
                raise FloorplanError(f"no cell is constrained to region {region}")
    for name, region, bel in outside[:20]:
        print(f"floorplan check: {name} is outside {region} at {bel}")
    if outside:
        raise FloorplanError(f"{len(outside)} cells are outside their regions")
    print(f"floorplan check: all {sum(placed.values())} constrained cells are inside their regions")


if "ctx" in globals():
    apply(ctx)
elif __name__ == "__main__":
    if len(sys.argv) != 3 or sys.argv[1] != "check":
        sys.exit("usage: floorplan.py check PLACED.json")
    try:
        check(sys.argv[2])
    except (FloorplanError, OSError, ValueError) as error:
        sys.exit(f"floorplan check: FAIL: {error}")
