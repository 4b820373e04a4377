#!/usr/bin/env python3
"""Scan chain order by stitch cost."""

import bisect
import sys

HOLD_FREE_PS = 6.0
HOLD_PENALTY_UM = 2.5
END_BARRED_UM = 1.0e6
CANDIDATES = 16
WINDOW = 100
PASSES = 20
RUN_LENGTHS = tuple(range(1, 13))


class Flop:
    __slots__ = ("index", "name", "group", "leaf", "first", "si", "early", "late", "feeds", "pins")

    def __init__(self, index, fields):
        self.index = index
        self.name = fields[1]
        self.group = fields[2]
        self.leaf = fields[3]
        self.first = fields[4] == "1"
        self.si = (float(fields[5]), float(fields[6]))
        self.early = float(fields[7])
        self.late = float(fields[8])
        self.feeds = fields[9] == "1"
        count = int(fields[10])
        values = [float(value) for value in fields[11:11 + 2 * count]]
        self.pins = list(zip(values[0::2], values[1::2]))


def read_input(path):
    settings = {}
    flops = []
    slots = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "flop":
                flops.append(Flop(len(flops), fields))
            elif fields[0] == "tree":
                TREE[fields[1]] = [level.rsplit(":", 2) for level in fields[2:]]
            elif fields[0] == "slot":
                slots.append((float(fields[2]), fields[1]))
            else:
                settings[fields[0]] = fields[1]
    return settings, flops, slots


# Link costs
# A step from flop a to flop b costs what the stitch measure counts for it: on a QN net that
# also feeds logic, the distance from b's SI to the nearest pin of that net, otherwise the
# length of a net that carries the link alone. A step that the clock tree would make a hold
# miss costs the padding on top.
def distance(p, q):
    return abs(p[0] - q[0]) + abs(p[1] - q[1])


def reach(flop, point):
    if flop.feeds:
        return min(distance(pin, point) for pin in flop.pins)
    return distance(flop.pins[0], point)


# Hold at the fast corner
# A link needs padding when the capturing clock arrives late against the launching one, with
# the derate counted on the part of the tree that the two flops do not share. HOLD_FREE_PS
# is the margin that clock-to-output leaves after the flow's hold margin.
TREE = {}
SHARED = {}


def shared_credit(first, second):
    key = (first, second)
    if key not in SHARED:
        above = {level[0]: level for level in TREE[second]}
        credit = 0.0
        for level in TREE[first]:
            if level[0] in above:
                credit = float(level[2]) - float(level[1])
                break
        SHARED[key] = credit
    return SHARED[key]


def needs_padding(launch, capture):
    skew = capture.late - launch.early - shared_credit(launch.leaf, capture.leaf)
    return skew > HOLD_FREE_PS


def step_cost(launch, capture):
    cost = reach(launch, capture.si)
    if needs_padding(launch, capture):
        cost += HOLD_PENALTY_UM
    return cost


class Block:
    """A run of flops on another clock, entered and left through lockup latches."""

    def __init__(self, flops):
        self.flops = flops
        self.head = flops[0]
        self.tail = flops[-1]
        self.size = len(flops)
        self.x = sum(flop.si[0] for flop in flops) / len(flops)
        self.y = sum(flop.si[1] for flop in flops) / len(flops)


def entry_point(item):
    return item.head.si if isinstance(item, Block) else item.si


# A lockup latch stands at the launching flop, so a step into or out of a block runs from
# that flop to the next SI on a net of its own.
def item_cost(a, b):
    if isinstance(a, Block):
        return distance(a.tail.pins[0], entry_point(b))
    if isinstance(b, Block):
        return distance(a.pins[0], b.head.si)
    return step_cost(a, b)


# Ports
# Free places on the south edge are given to the chains in their west-to-east order, two
# each, so that the total distance to each chain's middle is least.
def assign_ports(targets, slots):
    slots = sorted(slots)
    need = 2 * len(targets)
    wanted = [target for target in targets for _ in (0, 1)]
    size = len(slots)
    if size < need:
        raise SystemExit(f"scan_order: {need} scan ports, {size} free places on the south edge")
    infinity = float("inf")
    best = [[infinity] * (size + 1) for _ in range(need + 1)]
    choice = [[False] * (size + 1) for _ in range(need + 1)]
    for j in range(size + 1):
        best[0][j] = 0.0
    for k in range(1, need + 1):
        for j in range(k, size + 1):
            skip = best[k][j - 1]
            take = best[k - 1][j - 1] + abs(slots[j - 1][0] - wanted[k - 1])
            if take <= skip:
                best[k][j] = take
                choice[k][j] = True
            else:
                best[k][j] = skip
    picked = []
    k, j = need, size
    while k > 0:
        if choice[k][j]:
            picked.append(slots[j - 1])
            k -= 1
        j -= 1
    picked.reverse()
    return [(picked[2 * i], picked[2 * i + 1]) for i in range(len(targets))]


# Regions
# A region holds a few chains side by side, each a strip of the core from the south edge to
# the north edge. One path runs through the region from the first chain's scan input to the
# last chain's scan output, and a cut between two chains stands for the scan output of the
# one and the scan input of the next, both on the south edge.
class Region:
    def __init__(self, items, chains, ports, low, high):
        self.items = items
        self.size = len(items)
        self.ports = ports
        self.low = low
        self.high = high
        self.start = self.size
        self.end = self.size + 1
        self.cuts = list(range(self.size + 2, self.size + 2 + len(chains) - 1))
        self.special = [False] * self.size + [True] * (2 + len(self.cuts))
        self.weights = [item.size if isinstance(item, Block) else 1 for item in items] + [0] * (2 + len(self.cuts))
        self.cache = {}
        self.nodes = [self.start]
        for index, chain in enumerate(chains):
            if index > 0:
                self.nodes.append(self.cuts[index - 1])
            self.nodes.extend(chain)
        self.nodes.append(self.end)
        self.index()

    def index(self):
        self.position = [0] * len(self.special)
        for k, node in enumerate(self.nodes):
            self.position[node] = k
        self.cut_positions = [self.position[cut] for cut in self.cuts]
        self.chain_weights = []
        weight = 0
        for node in self.nodes[1:]:
            if self.special[node]:
                self.chain_weights.append(weight)
                weight = 0
            else:
                weight += self.weights[node]

    def chain_of(self, position):
        return bisect.bisect_left(self.cut_positions, position)

    def port_in(self, node):
        return self.ports[0][0] if node == self.start else self.ports[self.cuts.index(node) + 1][0]

    def port_out(self, node):
        return self.ports[-1][1] if node == self.end else self.ports[self.cuts.index(node)][1]

    def cost(self, a, b):
        key = (a, b)
        if key in self.cache:
            return self.cache[key]
        if self.special[b] and self.special[a]:
            value = END_BARRED_UM
        elif self.special[a]:
            item = self.items[b]
            value = distance(self.port_in(a), entry_point(item))
            if isinstance(item, Block):
                value += END_BARRED_UM
        elif self.special[b]:
            item = self.items[a]
            last = item.tail if isinstance(item, Block) else item
            value = reach(last, self.port_out(b))
            if last.first or isinstance(item, Block):
                value += END_BARRED_UM
        else:
            value = item_cost(self.items[a], self.items[b])
        self.cache[key] = value
        return value

    def total(self):
        return sum(self.cost(self.nodes[k], self.nodes[k + 1]) for k in range(len(self.nodes) - 1))

    def chains(self):
        result = [[]]
        for node in self.nodes[1:-1]:
            if self.special[node]:
                result.append([])
            else:
                result[-1].append(node)
        return result


# Path search
# Moves are 2-opt within a window and moves of a run of items, reversed or not, to a place
# beside one of its cheapest neighbours. No move reverses a cut or leaves a chain outside
# the balance.
def candidates(region, count):
    grid = {}
    cell = 4.0
    for index in range(region.size):
        x, y = entry_point(region.items[index])
        grid.setdefault((int(x // cell), int(y // cell)), []).append(index)
    before = []
    after = []
    for index in range(region.size):
        x, y = entry_point(region.items[index])
        near = []
        radius = 1
        while len(near) < 3 * count and radius < 64:
            near = []
            cx, cy = int(x // cell), int(y // cell)
            for gx in range(cx - radius, cx + radius + 1):
                for gy in range(cy - radius, cy + radius + 1):
                    near.extend(grid.get((gx, gy), []))
            radius *= 2
        near = [other for other in near if other != index]
        before.append(sorted(near, key=lambda other: (region.cost(other, index), other))[:count])
        after.append(sorted(near, key=lambda other: (region.cost(index, other), other))[:count])
    return before, after


def two_opt(region):
    nodes = region.nodes
    cost = region.cost
    special = region.special
    improved = False
    size = len(nodes)
    for i in range(size - 3):
        a, b = nodes[i], nodes[i + 1]
        if special[b]:
            continue
        base = cost(a, b)
        reversed_change = 0.0
        for j in range(i + 2, min(size - 1, i + 2 + WINDOW)):
            if special[nodes[j]]:
                break
            c, d = nodes[j], nodes[j + 1]
            reversed_change += cost(nodes[j], nodes[j - 1]) - cost(nodes[j - 1], nodes[j])
            change = cost(a, c) + cost(b, d) - base - cost(c, d) + reversed_change
            if change < -1e-6:
                nodes[i + 1:j + 1] = nodes[i + 1:j + 1][::-1]
                for k in range(i + 1, j + 1):
                    region.position[nodes[k]] = k
                improved = True
                b = nodes[i + 1]
                base = cost(a, b)
                reversed_change = 0.0
                for k in range(i + 2, j + 1):
                    reversed_change += cost(nodes[k], nodes[k - 1]) - cost(nodes[k - 1], nodes[k])
    return improved


def run_move(region, before, after):
    cost = region.cost
    special = region.special
    improved = False
    for length in RUN_LENGTHS:
        start = 1
        while start + length < len(region.nodes):
            nodes = region.nodes
            run = nodes[start:start + length]
            if any(special[node] for node in run):
                start += 1
                continue
            weight = sum(region.weights[node] for node in run)
            home = region.chain_of(start)
            previous, following = nodes[start - 1], nodes[start + length]
            inner = sum(cost(run[k], run[k + 1]) for k in range(length - 1))
            inner_reversed = sum(cost(run[k + 1], run[k]) for k in range(length - 1))
            gain = cost(previous, run[0]) + cost(run[-1], following) - cost(previous, following)
            best = (-1e-6, None, None)
            places = set()
            for node in before[run[0]] + before[run[-1]]:
                places.add(region.position[node])
            for node in after[run[0]] + after[run[-1]]:
                places.add(region.position[node] - 1)
            for place in sorted(places):
                if place < 0 or place >= len(nodes) - 1:
                    continue
                if start - 1 <= place <= start + length - 1:
                    continue
                target = region.chain_of(place + 1)
                if target != home:
                    if region.chain_weights[home] - weight < region.low:
                        continue
                    if region.chain_weights[target] + weight > region.high:
                        continue
                u, v = nodes[place], nodes[place + 1]
                forward = cost(u, run[0]) + inner + cost(run[-1], v) - cost(u, v)
                backward = cost(u, run[-1]) + inner_reversed + cost(run[0], v) - cost(u, v)
                for change, flip in ((forward - inner - gain, False), (backward - inner - gain, True)):
                    if change < best[0]:
                        best = (change, place, flip)
            if best[1] is None:
                start += 1
                continue
            place, flip = best[1], best[2]
            moved = run[::-1] if flip else run
            rest = nodes[:start] + nodes[start + length:]
            anchor = place if place < start else place - length
            region.nodes = rest[:anchor + 1] + moved + rest[anchor + 1:]
            region.index()
            improved = True
    return improved


def order_region(region):
    before, after = candidates(region, CANDIDATES)
    for round_count in range(PASSES):
        moved = run_move(region, before, after)
        turned = two_opt(region)
        if not moved and not turned:
            break


# Chains
# Flops are cut into chains by x. A block counts its flops and joins the chain whose x range
# holds its centre. Each chain then runs north through the west half of its strip and comes
# back through the east half.
def first_chains(items, chain_count):
    flops = sorted((k for k in range(len(items)) if not isinstance(items[k], Block)),
                   key=lambda k: (entry_point_xy(items[k]), k))
    blocks = [k for k in range(len(items)) if isinstance(items[k], Block)]
    total = sum(item.size if isinstance(item, Block) else 1 for item in items)
    sizes = [(c + 1) * total // chain_count - c * total // chain_count for c in range(chain_count)]
    # Home each block in the chain whose flops reach its x, until the homes settle
    # A chain's share of flops shrinks by its blocks' sizes, which moves the cuts, so the homes
    # are found again from the new cuts; the chains keep the cuts that their homes were
    # counted for.
    homes = {}
    for settle in range(8):
        chains = []
        first = 0
        for c in range(chain_count):
            count = sizes[c] - sum(items[k].size for k in blocks if homes.get(k) == c)
            chains.append(flops[first:first + count])
            first += count
        found = {}
        for k in blocks:
            x = items[k].x
            for c in range(chain_count):
                if c == chain_count - 1 or entry_point_xy(items[chains[c][-1]])[0] >= x:
                    found[k] = c
                    break
        if found == homes:
            break
        homes = found
    else:
        chains = []
        first = 0
        for c in range(chain_count):
            count = sizes[c] - sum(items[k].size for k in blocks if homes.get(k) == c)
            chains.append(flops[first:first + count])
            first += count
    for k in blocks:
        chains[homes[k]].append(k)
    ordered = []
    for chain in chains:
        middle = sorted(entry_point_xy(items[k])[0] for k in chain)[len(chain) // 2]
        west = sorted((k for k in chain if entry_point_xy(items[k])[0] < middle),
                      key=lambda k: (entry_point_xy(items[k])[1], k))
        east = sorted((k for k in chain if entry_point_xy(items[k])[0] >= middle),
                      key=lambda k: (-entry_point_xy(items[k])[1], k))
        ordered.append((west + east, middle))
    return ordered


def entry_point_xy(item):
    if isinstance(item, Block):
        return (item.x, item.y)
    return item.si


def main():
    settings, flops, slots = read_input(sys.argv[1])
    chain_count = int(settings["chains"])
    balance = int(settings["balance"])
    per_region = int(settings["region_chains"])

    # Group by clock and edge
    groups = {}
    for flop in flops:
        groups.setdefault(flop.group, []).append(flop)
    names = sorted(groups, key=lambda name: (-len(groups[name]), name))
    items = list(groups[names[0]])
    for name in names[1:]:
        members = groups[name]
        centre = (sum(flop.si[0] for flop in members) / len(members), sum(flop.si[1] for flop in members) / len(members))
        region = Region(members, [list(range(len(members)))], [(centre, centre)], 0, len(members))
        order_region(region)
        items.append(Block([members[k] for k in region.chains()[0]]))

    # Cut the chains and place the ports
    chains = first_chains(items, chain_count)
    places = assign_ports([middle for chain, middle in chains], slots)
    ports = [((in_x, 0.0), (out_x, 0.0)) for (in_x, in_layer), (out_x, out_layer) in places]
    total = len(flops)
    low = total // chain_count - (balance - 1) // 2
    high = low + balance - 1

    # Order each region
    out = open(sys.argv[2], "w")
    totals = {}
    lengths = []
    estimate = 0.0
    for first in range(0, chain_count, per_region):
        members = [chain for chain, middle in chains[first:first + per_region]]
        local = [k for chain in members for k in chain]
        renumber = {k: n for n, k in enumerate(local)}
        region = Region([items[k] for k in local], [[renumber[k] for k in chain] for chain in members],
                        ports[first:first + per_region], low, high)
        order_region(region)
        region_cost = region.total()
        if region_cost >= END_BARRED_UM:
            raise SystemExit(f"scan_order: a chain from {first} on starts or ends on a flop that it may not")
        estimate += region_cost
        nodes = region.nodes
        for k in range(len(nodes) - 1):
            kind = link_kind(region, nodes[k], nodes[k + 1])
            totals.setdefault(kind, [0, 0.0])
            totals[kind][0] += 1
            totals[kind][1] += region.cost(nodes[k], nodes[k + 1])
        for offset, chain in enumerate(region.chains()):
            number = first + offset
            (in_x, in_layer), (out_x, out_layer) = places[number]
            out.write(f"port scan_in {number} {in_layer} {in_x:.3f}\n")
            out.write(f"port scan_out {number} {out_layer} {out_x:.3f}\n")
            count = 0
            for node in chain:
                item = region.items[node]
                for flop in (item.flops if isinstance(item, Block) else [item]):
                    out.write(f"link {number} {flop.name}\n")
                    count += 1
            lengths.append(count)
    if max(lengths) - min(lengths) > balance:
        raise SystemExit(f"scan_order: chains of {min(lengths)} to {max(lengths)} flops")
    for kind in sorted(totals):
        count, length = totals[kind]
        out.write(f"estimate {kind} {count} {length:.1f}\n")
    out.write(f"estimate total {sum(lengths)} {estimate:.1f}\n")
    out.close()
    print(f"scan_order: {len(flops)} flops in {chain_count} chains of {min(lengths)} to {max(lengths)}, "
          f"stitch estimate {estimate:.0f} um")


def link_kind(region, a, b):
    if b == region.end or (region.special[b] and not region.special[a]):
        return "to_scan_out"
    if region.special[a]:
        return "from_scan_in"
    first, second = region.items[a], region.items[b]
    if isinstance(first, Block) or isinstance(second, Block):
        return "lockup_latch"
    if first.leaf == second.leaf:
        return "within_leaf"
    if needs_padding(first, second):
        return "between_leaves_padded"
    return "between_leaves"


if __name__ == "__main__":
    main()
