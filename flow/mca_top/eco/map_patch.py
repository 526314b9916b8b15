"""Assign each patch cell to a free spare cell so that the patch nets are short."""

import argparse
import math
import random
import re


def read_patch(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = {}
    for cell, name, body in re.findall(r"(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text):
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body)}
        cells[name.lstrip("\\")] = (cell, pins)
    return cells


def read_sites(path):
    spares, fixed, forms, ignored, outputs, sequential = {}, {}, {}, set(), {}, set()
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "spare":
            spares[words[1]] = (words[2], int(words[3]), int(words[4]))
        elif words[0] == "fixed":
            fixed.setdefault(words[1], []).append((int(words[2]), int(words[3])))
        elif words[0] == "form":
            forms.setdefault(words[1], []).append(words[2])
        elif words[0] == "ignore":
            ignored.add(words[1])
        elif words[0] == "output":
            outputs[words[1]] = words[2]
        elif words[0] == "sequential":
            sequential.add(words[1])
    return spares, fixed, forms, ignored, outputs, sequential


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--sites", required=True, help="spare, fixed, form and ignore lines")
    parser.add_argument("--substitute", type=float, required=True, help="cost of a spare of another kind, in DEF units")
    parser.add_argument("--critical", type=float, default=4.0, help="extra weight of a net on the deepest path")
    parser.add_argument("--moves", type=int, default=400000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_patch(args.patch)
    spares, fixed, forms, ignored, outputs, sequential = read_sites(args.sites)
    names = sorted(cells)

    # Nets of two or more ends, with the cells on them
    nets = {}
    for name in names:
        for net in sorted(set(cells[name][1].values())):
            if net not in ignored:
                nets.setdefault(net, set()).add(name)
    nets = {net: sorted(members) for net, members in nets.items() if len(members) + len(fixed.get(net, [])) > 1}
    cell_nets = {name: [net for net in nets if name in nets[net]] for name in names}

    # Nets on the longest paths weigh most: the logic depth before a net's driver and after
    # its loads, over the deepest path of the patch.
    drivers, readers = {}, {}
    for name in names:
        cell, pins = cells[name]
        output = outputs[cell]
        for pin, net in pins.items():
            if pin == output:
                drivers[net] = name
            else:
                readers.setdefault(net, []).append(name)
    registers = {name for name in names if cells[name][0] in sequential}
    before, after = {}, {}

    def depth_before(net):
        if net not in before:
            driver = drivers.get(net)
            if driver is None or driver in registers:
                before[net] = 0
            else:
                pins = cells[driver][1]
                before[net] = 1 + max(depth_before(n) for p, n in pins.items() if p != outputs[cells[driver][0]])
        return before[net]

    def depth_after(net):
        if net not in after:
            ends = [0]
            for reader in readers.get(net, []):
                if reader not in registers:
                    ends.append(1 + depth_after(cells[reader][1][outputs[cells[reader][0]]]))
            after[net] = max(ends)
        return after[net]

    deepest = max(depth_before(net) + depth_after(net) for net in nets)
    weight = {net: 1.0 + args.critical * ((depth_before(net) + depth_after(net)) / deepest) ** 4 for net in nets}

    choices = {}
    for name in names:
        masters = forms[cells[name][0]]
        choices[name] = [spare for spare in sorted(spares) if spares[spare][0] in masters]
        if not choices[name]:
            raise SystemExit(f"no spare takes {name} ({cells[name][0]})")
    rank = {name: {m: i for i, m in enumerate(forms[cells[name][0]])} for name in names}

    def penalty(name, spare):
        return rank[name][spares[spare][0]] * args.substitute

    def net_length(net, place):
        xs = [x for x, _ in fixed.get(net, [])]
        ys = [y for _, y in fixed.get(net, [])]
        for member in nets[net]:
            _, x, y = spares[place[member]]
            xs.append(x)
            ys.append(y)
        return weight[net] * (max(xs) - min(xs) + max(ys) - min(ys))

    # Start: scarcest cells first, each on its first free choice
    random.seed(args.seed)
    place, owner = {}, {}
    for name in sorted(names, key=lambda n: (len(choices[n]), n)):
        free = [spare for spare in choices[name] if spare not in owner]
        if not free:
            raise SystemExit(f"the spares run out at {name} ({cells[name][0]})")
        place[name] = free[0]
        owner[free[0]] = name

    total = sum(net_length(net, place) for net in nets) + sum(penalty(n, place[n]) for n in names)
    temperature = total / max(1, len(nets)) * 0.5
    cooling = math.exp(math.log(1e-4) / args.moves)
    for _ in range(args.moves):
        name = random.choice(names)
        target = random.choice(choices[name])
        if target == place[name]:
            continue
        other = owner.get(target)
        if other is not None and place[name] not in choices[other]:
            continue
        moved = [name] + ([other] if other else [])
        touched = sorted(set(net for cell in moved for net in cell_nets[cell]))
        before = sum(net_length(net, place) for net in touched) + sum(penalty(c, place[c]) for c in moved)
        source = place[name]
        place[name] = target
        owner[target] = name
        if other:
            place[other] = source
            owner[source] = other
        else:
            del owner[source]
        after = sum(net_length(net, place) for net in touched) + sum(penalty(c, place[c]) for c in moved)
        delta = after - before
        if delta <= 0 or random.random() < math.exp(-delta / temperature):
            total += delta
        else:
            place[name] = source
            owner[source] = name
            if other:
                place[other] = target
                owner[target] = other
            else:
                del owner[target]
        temperature *= cooling

    with open(args.out, "w") as stream:
        for name in names:
            stream.write(f"{name} {place[name]}\n")
    length = sum(net_length(net, place) / weight[net] for net in nets)
    print(f"mapped {len(names)} cells, deepest path {deepest} cells, patch wire length {length:.0f} units")


if __name__ == "__main__":
    main()
