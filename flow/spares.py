"""Choose the centres of the spare cell clusters from the registers' places."""

import argparse
import sys
from collections import defaultdict


class PlanError(Exception):
    pass


def read_plan(path):
    plan = {"blocked": [], "registers": [], "grid": None, "rows": defaultdict(list)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind, values = words[0], words[1:]
            try:
                if kind == "core":
                    plan["core"] = tuple(float(v) for v in values)
                elif kind == "blocked":
                    plan["blocked"].append(tuple(float(v) for v in values))
                elif kind == "row":
                    y, x0, x1 = (float(v) for v in values)
                    plan["rows"][round(y, 3)].append((x0, x1))
                elif kind == "register":
                    name, x, y, domain = values
                    plan["registers"].append((name, float(x), float(y), domain))
                elif kind == "grid":
                    plan["grid"] = (int(values[0]), int(values[1]))
                elif kind in ("reach", "margin", "pitch", "row_height"):
                    plan[kind] = float(values[0])
                elif kind == "footprint":
                    plan["footprint"] = (float(values[0]), float(values[1]))
                else:
                    raise PlanError(f"line {number}: unknown entry {kind}")
            except (ValueError, IndexError):
                raise PlanError(f"line {number}: cannot read '{line.strip()}'")
    for key in ("core", "reach", "margin", "pitch", "footprint", "row_height"):
        if key not in plan:
            raise PlanError(f"the plan gives no {key}")
    if not plan["registers"]:
        raise PlanError("the plan lists no registers")
    return plan


def free(plan, x, y):
    """A cluster's footprint centred at (x, y) lies on rows in the core and clear of
    every blocked box."""
    width, height = plan["footprint"]
    x0, y0, x1, y1 = x - width / 2, y - height / 2, x + width / 2, y + height / 2
    cx0, cy0, cx1, cy1 = plan["core"]
    if x0 < cx0 or y0 < cy0 or x1 > cx1 or y1 > cy1:
        return False
    for bx0, by0, bx1, by1 in plan["blocked"]:
        if x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0:
            return False
    row = y0
    while row < y1 - 1e-6:
        pieces = plan["rows"].get(round(row, 3), [])
        if not any(left <= x0 and x1 <= right for left, right in pieces):
            return False
        row += plan["row_height"]
    return True


def candidates(plan):
    cx0, cy0, cx1, cy1 = plan["core"]
    pitch = plan["pitch"]
    found = []
    y = cy0 + pitch / 2
    while y < cy1:
        x = cx0 + pitch / 2
        while x < cx1:
            if free(plan, x, y):
                found.append((round(x, 3), round(y, 3)))
            x += pitch
        y += pitch
    if not found:
        raise PlanError("no free place for a cluster in the core")
    return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_free(points, target):
    return min(points, key=lambda p: (distance(p, target), p[1], p[0]))


def grid_centres(plan, points):
    columns, rows = plan["grid"]
    cx0, cy0, cx1, cy1 = plan["core"]
    width = (cx1 - cx0) / columns
    height = (cy1 - cy0) / rows
    centres = []
    for row in range(rows):
        for column in range(columns):
            target = (cx0 + (column + 0.5) * width, cy0 + (row + 0.5) * height)
            centres.append(nearest_free(points, target))
    return centres


def cover_centres(plan, points):
    """Greedy cover: the candidate that reaches the most registers not yet reached is
    taken, until every register is reached. A Manhattan ball is a square once the
    plane is turned by 45 degrees, so each count is four lookups in a prefix sum."""
    radius = plan["reach"] - plan["margin"]
    registers = [(x, y) for _, x, y, _ in plan["registers"]]
    offset = plan["core"][2] + 1.0
    step = 1.0

    def turned(point):
        return (int((point[0] + point[1]) / step), int((point[0] - point[1] + offset) / step))

    size = int((2 * offset + plan["core"][3]) / step) + 2
    reach = int(radius / step) - 1
    register_cells = [turned(p) for p in registers]
    point_cells = [turned(p) for p in points]
    open_registers = set(range(len(registers)))
    centres = []
    while open_registers:
        counts = defaultdict(int)
        for index in open_registers:
            counts[register_cells[index]] += 1
        prefix = [[0] * (size + 1) for _ in range(size + 1)]
        rows = defaultdict(dict)
        for (u, v), count in counts.items():
            rows[u][v] = count
        for u in range(size):
            running = 0
            row = rows.get(u, {})
            above = prefix[u]
            here = prefix[u + 1]
            for v in range(size):
                running += row.get(v, 0)
                here[v + 1] = above[v + 1] + running

        def box(u, v):
            u0, u1 = max(u - reach, 0), min(u + reach + 1, size)
            v0, v1 = max(v - reach, 0), min(v + reach + 1, size)
            return prefix[u1][v1] - prefix[u0][v1] - prefix[u1][v0] + prefix[u0][v0]

        best = max(range(len(points)), key=lambda i: (box(*point_cells[i]), -points[i][1], -points[i][0]))
        centre = points[best]
        reached = {i for i in open_registers if distance(registers[i], centre) <= radius}
        if not reached:
            # The turned grid rounds a ball inward, so a lone register may fall outside
            # every box. It then takes the free place nearest to it.
            first = min(open_registers)
            centre = nearest_free(points, registers[first])
            reached = {i for i in open_registers if distance(registers[i], centre) <= radius}
            if not reached:
                name = plan["registers"][first][0]
                raise PlanError(f"no free place for a cluster within {radius} um of {name}")
        centres.append(centre)
        open_registers -= reached

    return prune(centres, registers, points, radius)


def prune(centres, registers, points, radius):
    """A cluster goes when the others reach its registers, or when one neighbour can
    move to a free place that reaches both its own registers and the orphans. In the
    turned plane each register's ball is a square, so the places that reach a set of
    registers are the intersection of their squares."""
    turned_points = [(x + y, x - y, (x, y)) for x, y in points]

    def place_for(group):
        u0 = max(x + y for x, y in group) - radius
        u1 = min(x + y for x, y in group) + radius
        v0 = max(x - y for x, y in group) - radius
        v1 = min(x - y for x, y in group) + radius
        if u0 > u1 or v0 > v1:
            return None
        inside = [p for u, v, p in turned_points if u0 <= u <= u1 and v0 <= v <= v1]
        if not inside:
            return None
        middle = ((u0 + u1) / 2, (v0 + v1) / 2)
        return min(inside, key=lambda p: (abs(p[0] + p[1] - middle[0]) + abs(p[0] - p[1] - middle[1]), p[1], p[0]))

    changed = True
    while changed:
        changed = False
        owners = [[i for i, c in enumerate(centres) if distance(r, c) <= radius] for r in registers]
        loads = [sum(1 for o in owners if o == [i]) for i in range(len(centres))]
        for index in sorted(range(len(centres)), key=lambda i: (loads[i], centres[i][1], centres[i][0])):
            orphans = [r for r, o in enumerate(owners) if o == [index]]
            if not orphans:
                centres = centres[:index] + centres[index + 1:]
                changed = True
                break
            neighbours = sorted((i for i in range(len(centres)) if i != index),
                                key=lambda i: distance(centres[i], centres[index]))
            for other in neighbours[:6]:
                group = [registers[r] for r, o in enumerate(owners) if o and set(o) <= {index, other}]
                place = place_for(group)
                if place is not None:
                    centres = [place if i == other else c for i, c in enumerate(centres) if i != index]
                    changed = True
                    break
            if changed:
                break
    return centres


def plan_centres(plan):
    points = candidates(plan)
    centres = grid_centres(plan, points) if plan["grid"] else cover_centres(plan, points)
    centres = sorted(set(centres), key=lambda c: (c[1], c[0]))
    radius = plan["reach"] - plan["margin"]

    # Each register belongs to its nearest cluster, which then carries a flop of its
    # clock domain.
    domains = [set() for _ in centres]
    worst = 0.0
    for name, x, y, domain in plan["registers"]:
        index = min(range(len(centres)), key=lambda i: (distance((x, y), centres[i]), i))
        reach = distance((x, y), centres[index])
        if reach > radius:
            raise PlanError(f"register {name} lies {reach:.2f} um from the nearest cluster, over {radius}")
        worst = max(worst, reach)
        domains[index].add(domain)
    return [(centre, sorted(domain)) for centre, domain in zip(centres, domains)], worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plan", help="core, blocked boxes, registers and reach, one entry a line")
    parser.add_argument("--out", required=True, help="the clusters, one a line")
    args = parser.parse_args()
    try:
        clusters, worst = plan_centres(read_plan(args.plan))
    except (OSError, PlanError) as error:
        print(f"spares: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        for k, ((x, y), domains) in enumerate(clusters):
            handle.write(f"cluster {k} {x:.3f} {y:.3f} {' '.join(domains)}\n")
    print(f"spares: {len(clusters)} clusters, farthest register {worst:.2f} um from its cluster")
    return 0


if __name__ == "__main__":
    sys.exit(main())
