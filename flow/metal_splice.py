#!/usr/bin/env python3
"""usage: flow/metal_splice.py PATCHED_DEF ROUTED_DEF NETS DIODES OUT_DEF

Copies the changed nets' entries, connections and wiring, from the scratch session's DEF into the patched DEF, and
leaves every other line of the patched DEF as it is."""
import re
import sys


def fail(message):
    print(f"metal_splice: FAIL: {message}")
    sys.exit(1)


def read_nets(path):
    try:
        lines = open(path).read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    starts = [index for index, line in enumerate(lines) if re.match(r"NETS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1:
        fail(f"{path} has {len(starts)} NETS and {len(ends)} END NETS lines, not one each")
    entries = {}
    order = []
    current = None
    for index in range(starts[0] + 1, ends[0]):
        line = lines[index]
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"{path}:{index + 1}: expected a net, found '{line.strip()}'")
            current = match.group(1)
            if current in entries:
                fail(f"{path}: net {current} is listed twice")
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        fail(f"{path}: the entry of {current} does not end")
    return lines, starts[0], ends[0], order, entries


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# the route's diodes as change list lines, each with an optional label
def read_diodes(path):
    diodes = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) == 4:
            fields = fields[1:]
        if len(fields) != 3:
            fail(f"{path}:{number}: expected an optional label, instance, pin and net, found '{line.strip()}'")
        inst, pin, net = fields
        diodes.setdefault(net, []).append((inst, pin))
    return diodes


def connections(entry):
    head = "".join(entry).split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def main():
    if len(sys.argv) != 6:
        fail(__doc__.splitlines()[0])
    patched_path, routed_path, nets_path, diodes_path, out_path = sys.argv[1:]
    changed = read_text(nets_path).split()
    if not changed:
        fail(f"{nets_path} names no net")
    diodes = read_diodes(diodes_path)
    for net in diodes:
        if net not in changed:
            fail(f"{diodes_path} joins a diode to {net}, which {nets_path} does not list")

    lines, start, end, order, patched = read_nets(patched_path)
    _, _, _, _, routed = read_nets(routed_path)

    for name in changed:
        if name not in patched or name not in routed:
            fail(f"net {name} is missing from {patched_path if name not in patched else routed_path}")
        entry = routed[name]
        if not any("+ ROUTED" in line for line in entry):
            fail(f"net {name} has no wiring in {routed_path}")
        expected = sorted(connections(patched[name]) + diodes.get(name, []))
        if connections(entry) != expected:
            fail(f"net {name} connects other pins in {routed_path} than in the patched DEF and its diodes")
        patched[name] = entry

    body = [line for name in order for line in patched[name]]
    with open(out_path, "w") as out:
        out.writelines(lines[:start + 1] + body + lines[end:])
    rerouted = sum(1 for name in changed if name in routed)
    print(f"metal_splice: {rerouted} nets spliced into {out_path}, {len(order) - rerouted} left as patched")


if __name__ == "__main__":
    main()
