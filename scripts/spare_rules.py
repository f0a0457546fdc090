"""Rules for the spare cell clusters of a placed or routed layout."""
import re
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

SETTINGS = ("spare_cells", "spare_tie_high", "spare_tie_low", "spare_high_inputs", "spare_flop", "spare_flavour",
            "spare_domains", "spare_core_domain", "spare_register_masters", "spare_reach", "spare_halo",
            "spare_keepouts")
SPARE_NAME = re.compile(r"^spare_(\d+)_([A-Za-z0-9]+)_(\w+)$")
TIE_NET = re.compile(r"^spare_\d+_(low|high)$")
PASSING = ("BUF", "HB", "INV")   # cells that a tree, a scan enable tree or a hold repair puts into a path
ROTATED = ("E", "W", "FE", "FW")
TOLERANCE = 1e-6
LISTED = 5                        # failures of one kind printed before a count


def matches_any(name, patterns):
    return any(fnmatchcase(name, pattern) for pattern in patterns)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and a[2] > b[0] + TOLERANCE and a[1] < b[3] - TOLERANCE and a[3] > b[1] + TOLERANCE


class Connections:
    """Each pin's net, and each net's driver and loads."""

    def __init__(self, plan):
        self.plan = plan
        self.pin_net = {}
        self.special_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, pins in plan.special_pins.items():
            for inst, pin in pins:
                self.special_net[(inst, pin)] = net
        for net, pins in plan.nets.items():
            outputs = [(inst, pin) for inst, pin in pins if self.direction(inst, pin) == "OUTPUT"]
            ports = [(inst, pin) for inst, pin in pins if inst == "PIN"]
            driver = (outputs or ports or [None])[0]
            if driver:
                self.driver[net] = driver
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if (inst, pin) != driver:
                    self.loads[net].append((inst, pin))

    def direction(self, inst, pin):
        return self.plan.directions.get(self.plan.components.get(inst), {}).get(pin)

    def net_of(self, inst, pin):
        """The signal or supply net of a pin, or None."""
        return self.pin_net.get((inst, pin)) or self.special_net.get((inst, pin))

    def passing(self, inst):
        return inst != "PIN" and self.plan.components.get(inst, "").startswith(PASSING)

    def source(self, net):
        """The first driver behind a net that is no buffer or inverter, and whether the path inverts."""
        inverted = False
        for _ in range(256):
            if net not in self.driver:
                return None, inverted
            inst, pin = self.driver[net]
            if not self.passing(inst):
                return (inst, pin), inverted
            inverted ^= self.plan.components[inst].startswith("INV")
            net = self.pin_net.get((inst, "A"))
        return None, inverted

    def reached(self, net):
        """The loads ahead of a net past any buffers and inverters, each with whether the path inverts."""
        found = set()
        waiting = [(net, False)]
        seen = set()
        while waiting:
            net, inverted = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads[net]:
                if self.passing(inst):
                    flip = inverted ^ self.plan.components[inst].startswith("INV")
                    outputs = [p for p, d in self.plan.directions.get(self.plan.components[inst], {}).items()
                               if d == "OUTPUT"]
                    waiting.extend((self.pin_net.get((inst, p)), flip) for p in outputs)
                else:
                    found.add((inst, pin, inverted))
        return found


def read_chains(path):
    """The chains description: flops in order and the lockup latch of each chain."""
    chains = defaultdict(list)
    lockups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and "lockup" in words[:-1]:
                lockups[int(words[1])] = words[words.index("lockup") + 1]
            elif len(words) == 3 and words[0].isdigit() and words[1].isdigit():
                chains[int(words[0])].append(words[2])
            else:
                raise ValueError(f"{path} line {number} is not read: {line.strip()}")
    return chains, lockups


def read_rules(settings):
    """The spare settings as values, or the reason that they cannot be read."""
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise ValueError(f"the settings give no {', '.join(missing)}")
    for name in ("spare_cells", "spare_keepouts"):
        if not isinstance(settings[name], list) or len(settings[name]) % 2:
            raise ValueError(f"{name} is not a list of pairs")
    rules = {name: settings[name] for name in SETTINGS}
    listed = settings["spare_cells"]
    rules["spare_cells"] = {base: int(count) for base, count in zip(listed[0::2], listed[1::2])}
    keepouts = settings["spare_keepouts"]
    rules["spare_keepouts"] = [(edge, float(depth)) for edge, depth in zip(keepouts[0::2], keepouts[1::2])]
    for name in ("spare_high_inputs", "spare_domains", "spare_register_masters"):
        if not isinstance(settings[name], list):
            rules[name] = [settings[name]]
    rules["spare_reach"] = float(settings["spare_reach"])
    rules["spare_halo"] = float(settings["spare_halo"])
    return rules


def check(plan, settings, chains_path, used=None):
    """Failures and notes of the spare rules on one layout, with the names of the spares
    that a metal change took. No list means that no spare is taken."""
    failures = []
    notes = []
    try:
        rules = read_rules(settings)
    except ValueError as error:
        return [f"spare rules: {error}"], notes
    try:
        chains, lockups = read_chains(chains_path)
    except (OSError, ValueError) as error:
        return [f"spare rules: cannot read the chains description: {error}"], notes
    flop = rules["spare_flop"]
    wires = Connections(plan)

    # NAMES AND KINDS
    clusters = defaultdict(dict)
    for name, master in sorted(plan.components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            failures.append(f"{name} is not named spare_<cluster>_<cell>_<index or clock>")
            continue
        k, base, suffix = int(match.group(1)), match.group(2), match.group(3)
        expected = f"{base}_ASAP7_75t_{rules['spare_flavour']}"
        if master != expected:
            failures.append(f"{name} has master {master}, not {expected}")
        if base != flop and not suffix.isdigit():
            failures.append(f"{name} has no index")
            continue
        clusters[k][name] = (base, suffix)
    if not clusters:
        return failures + ["no spare cells in the layout"], notes

    # USED LIST
    taken = set(used or ())
    spares = {name: base for cells in clusters.values() for name, (base, _) in cells.items()}
    ties = (rules["spare_tie_high"], rules["spare_tie_low"])
    for name in sorted(taken):
        if name not in spares:
            failures.append(f"the used list names {name}, which is no spare of the layout")
        elif spares[name] in ties:
            failures.append(f"the used list names {name}, a tie of its cluster, which no change takes")

    for k, cells in sorted(clusters.items()):
        gates = Counter(base for base, _ in cells.values() if base != flop)
        for base in sorted(set(gates) | set(rules["spare_cells"])):
            if gates[base] != rules["spare_cells"].get(base, 0):
                failures.append(f"cluster {k} has {gates[base]} {base}, the settings ask for "
                                f"{rules['spare_cells'].get(base, 0)}")
        domains = [suffix for base, suffix in cells.values() if base == flop]
        if rules["spare_core_domain"] not in domains:
            failures.append(f"cluster {k} has no spare flop of {rules['spare_core_domain']}")
        for domain in domains:
            if domain not in rules["spare_domains"]:
                failures.append(f"cluster {k} has a spare flop of {domain}, which is not a spare domain")

    # PLACEMENT STATUS
    loose = [name for cells in clusters.values() for name in cells if plan.placements[name][0] != "FIXED"]
    for name in loose[:LISTED]:
        failures.append(f"{name} is {plan.placements[name][0]}, not FIXED")
    if len(loose) > LISTED:
        failures.append(f"{len(loose)} spare cells are not FIXED")

    # TIES AND OUTPUTS
    wired = set()
    for k, cells in sorted(clusters.items()):
        high, low = f"spare_{k}_high", f"spare_{k}_low"
        for name, (base, _) in sorted(cells.items()):
            pins = plan.directions.get(plan.components[name], {})
            inputs = ["D"] if base == flop else sorted(p for p, direction in pins.items() if direction == "INPUT")
            outputs = [] if base == flop else sorted(p for p, direction in pins.items() if direction == "OUTPUT")
            if name in taken and base not in ties:
                failures.extend(used_failures(wires, name, inputs, outputs))
                continue
            if base == rules["spare_tie_high"]:
                wanted = [("H", high)]
            elif base == rules["spare_tie_low"]:
                wanted = [("L", low)]
            else:
                tie = high if base != flop and matches_any(base, rules["spare_high_inputs"]) else low
                wanted = [(pin, tie) for pin in inputs]
                for pin in outputs:
                    net = wires.net_of(name, pin)
                    if net is not None and len(plan.nets.get(net, [])) != 1:
                        failures.append(f"{name} {pin} drives {net}, where a spare output stays open")
                        wired.add(name)
                for pin in inputs:
                    net = wires.pin_net.get((name, pin))
                    if net is not None and not TIE_NET.match(net):
                        wired.add(name)
            for pin, tie in wanted:
                net = wires.net_of(name, pin)
                if net != tie:
                    failures.append(f"{name} {pin} is on {net or 'no net'}, not {tie}")
        for tie in (high, low):
            for inst, pin in plan.nets.get(tie, []):
                match = SPARE_NAME.match(inst)
                if not match or int(match.group(1)) != k:
                    failures.append(f"{tie} reaches {inst} {pin}, outside cluster {k}")

    # SPARE FLOPS
    positions = {flop_name: (k, i) for k, order in chains.items() for i, flop_name in enumerate(order)}
    for k, cells in sorted(clusters.items()):
        for name, (base, domain) in sorted(cells.items()):
            if base != flop:
                continue
            failures.extend(clock_failures(wires, name, domain))
            driver, inverted = wires.source(wires.pin_net.get((name, "SE")))
            if driver != ("PIN", "scan_en"):
                failures.append(f"{name} SE is off the scan_en tree, driven by {' '.join(driver or ['nothing'])}")
            elif inverted:
                failures.append(f"{name} SE is on the inverted scan_en")
            failures.extend(chain_failures(wires, name, chains, lockups, positions))
            logic = logic_loads(wires, name, next_stage(name, chains, lockups, positions))
            if name in taken and not logic:
                failures.append(f"{name} QN feeds its chain alone, though the used list names it")
            elif name not in taken and logic:
                inst, pin = logic[0]
                failures.append(f"{name} QN drives {inst} {pin} beside its chain, where a spare flop feeds its "
                                "chain alone")
                wired.add(name)

    # UNLISTED CHANGES
    listed = "the used list does not name it" if used is not None else "no used list is given"
    for name in sorted(wired):
        failures.append(f"{name} is wired into the logic, but {listed}")

    # REACH
    boxes = {}
    unsized = set()
    for name, master in plan.components.items():
        _, x, y, orient = plan.placements[name]
        if master not in plan.extents:
            unsized.add(master)
        elif x is not None:
            width, height = plan.extents[master]
            if orient in ROTATED:
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
    if unsized:
        failures.append(f"spare rules: no LEF size for {', '.join(sorted(unsized)[:5])}")
    # A cluster counts while it keeps an unused spare beside its ties. Its centre stays
    # that of all its cells, so a kind that no change took keeps the reach it had.
    centres = {}
    for k, cells in sorted(clusters.items()):
        points = [centre(boxes[name]) for name in cells if name in boxes]
        if points:
            centres[k] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    kinds = defaultdict(set)
    for k, cells in clusters.items():
        for name, (base, suffix) in cells.items():
            if name in taken or base in ties:
                continue
            if base != flop:
                kinds[base].add(k)
            elif suffix == rules["spare_core_domain"]:
                kinds[f"{flop} on {suffix}"].add(k)
    counted = {k: centres[k] for k in set().union(*kinds.values()) if k in centres}
    registers = [name for name, master in plan.components.items()
                 if matches_any(master, rules["spare_register_masters"]) and not name.startswith("spare_")]
    if not registers:
        failures.append("no register matches spare_register_masters")
    far = []
    worst = (0.0, None)
    kind_worst = {kind: (0.0, None) for kind in kind_names(rules, ties)}
    for name in registers:
        if name not in boxes:
            failures.append(f"register {name} has no place")
            continue
        x, y = centre(boxes[name])
        reach = nearest(x, y, counted.values())
        worst = max(worst, (reach, name))
        if reach > rules["spare_reach"] + TOLERANCE:
            far.append((reach, name))
        for kind in kind_worst:
            places = [centres[k] for k in kinds.get(kind, ()) if k in centres]
            kind_worst[kind] = max(kind_worst[kind], (nearest(x, y, places), name))
    for reach, name in sorted(far, reverse=True)[:LISTED]:
        failures.append(f"register {name} lies {reach:.2f} um from the nearest cluster centre, over "
                        f"{rules['spare_reach']}")
    if len(far) > LISTED:
        failures.append(f"{len(far)} registers lie farther than {rules['spare_reach']} um from every cluster centre")

    # HALOS AND KEEP-OUTS
    halo = rules["spare_halo"]
    keepouts = []
    for name, master in sorted(plan.components.items()):
        if master in plan.blocks and name in boxes:
            x0, y0, x1, y1 = boxes[name]
            keepouts.append((f"the halo of {name}", (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    if rules["spare_keepouts"] and plan.core is None:
        failures.append("spare rules: the layout has no rows, so the keep-out strips have no core edge")
    for edge, depth in rules["spare_keepouts"]:
        if plan.core is None:
            break
        x0, y0, x1, y1 = plan.core
        strips = {"south": (x0, y0, x1, y0 + depth), "north": (x0, y1 - depth, x1, y1)}
        if edge not in strips:
            failures.append(f"spare rules: unknown keep-out edge {edge}")
            continue
        keepouts.append((f"the {edge} keep-out strip", strips[edge]))
    for k, cells in sorted(clusters.items()):
        for name in sorted(cells):
            for label, box in keepouts:
                if name in boxes and overlaps(boxes[name], box):
                    failures.append(f"{name} lies in {label}")

    cells = sum(len(c) for c in clusters.values())
    flops = sum(1 for c in clusters.values() for base, _ in c.values() if base == flop)
    notes.append(f"spares: {len(clusters)} clusters of {cells} cells with {flops} flops")
    if used is not None:
        named = ", ".join(sorted(taken)) if taken else "none"
        notes.append(f"spares: {len(taken)} used ({named})")
    if worst[1]:
        notes.append(f"spares: farthest register {worst[0]:.2f} um from the centre of a cluster with unused spares "
                     f"({worst[1]})")
        notes.append(f"spares: reach left {reach_left(worst[0], kind_worst)}")
    return failures, notes


def kind_names(rules, ties):
    gates = [base for base in rules["spare_cells"] if base not in ties]
    return sorted(gates) + [f"{rules['spare_flop']} on {rules['spare_core_domain']}"]


def nearest(x, y, places):
    return min((abs(x - cx) + abs(y - cy) for cx, cy in places), default=float("inf"))


def reach_left(reach, kind_worst):
    """The reach of each kind of unused spare, given once for the kinds that keep the
    reach of the clusters."""
    shorter = [(kind, figure) for kind, figure in sorted(kind_worst.items()) if figure[0] > reach + TOLERANCE]
    same = len(kind_worst) - len(shorter)
    parts = [f"{reach:.2f} um for {same} of {len(kind_worst)} kinds"]
    for kind, (figure, register) in shorter:
        parts.append(f"{kind} {figure:.2f} um ({register})" if figure != float("inf") else f"{kind} none left")
    return ", ".join(parts)


def used_failures(wires, name, inputs, outputs):
    """A taken spare has every input off the ties and its output loaded. A taken flop
    keeps its clock, enable and chain, which the flop rules hold, so only D moves."""
    failures = []
    for pin in inputs:
        net = wires.pin_net.get((name, pin))
        if net is None or TIE_NET.match(net):
            failures.append(f"{name} {pin} is on {wires.net_of(name, pin) or 'no net'}, though the used list "
                            "names it")
    for pin in outputs:
        net = wires.pin_net.get((name, pin))
        if net is None:
            failures.append(f"{name} {pin} is open, though the used list names it")
        elif TIE_NET.match(net):
            failures.append(f"{name} {pin} drives the tie net {net}, though the used list names it")
        elif not wires.loads.get(net):
            failures.append(f"{name} {pin} drives {net} without a load, though the used list names it")
    return failures


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def clock_failures(wires, name, domain):
    driver, inverted = wires.source(wires.pin_net.get((name, "CLK")))
    if driver is None:
        return [f"{name} CLK has no driver"]
    inst, pin = driver
    if inst == "PIN" and pin == domain and not inverted:
        return []
    if inst == "PIN":
        return [f"{name} CLK is on {'the inverted ' if inverted else ''}{pin}, not the free-running {domain}"]
    if pin == "GCLK" or wires.plan.components.get(inst, "").startswith("ICG"):
        return [f"{name} CLK is behind the clock gate {inst}"]
    return [f"{name} CLK is driven by {inst} {pin}, not by the {domain} tree"]


def next_stage(name, chains, lockups, positions):
    """The pin that a chain flop's QN feeds in its chain, or None for a flop outside the chains."""
    if name not in positions:
        return None
    k, i = positions[name]
    order = chains[k]
    if i + 1 < len(order):
        return (order[i + 1], "SI")
    if lockups.get(k, "none") != "none":
        return (lockups[k], "D")
    return ("PIN", f"scan_out[{k}]")


def logic_loads(wires, name, following):
    """The loads that a flop's QN reaches besides its chain's next stage."""
    found = wires.reached(wires.pin_net.get((name, "QN")))
    return sorted((inst, pin) for inst, pin, _ in found if (inst, pin) != following)


def chain_failures(wires, name, chains, lockups, positions):
    if name not in positions:
        return [f"{name} is in no chain of the description"]
    k, i = positions[name]
    order = chains[k]
    failures = []
    previous = (order[i - 1], "QN") if i > 0 else ("PIN", f"scan_in[{k}]")
    driver, inverted = wires.source(wires.pin_net.get((name, "SI")))
    if driver != previous or inverted:
        failures.append(f"{name} SI is driven by {' '.join(driver or ['nothing'])}, not by chain {k}'s "
                        f"previous stage {' '.join(previous)}")
    following = next_stage(name, chains, lockups, positions)
    if (*following, False) not in wires.reached(wires.pin_net.get((name, "QN"))):
        failures.append(f"{name} QN does not reach chain {k}'s next stage {' '.join(following)}")
    return failures
