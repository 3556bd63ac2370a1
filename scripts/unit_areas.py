import collections
import os
import re
import sys

# Flops count at their scan twins' area, as after scan replacement.
SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def cell_areas():
    lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef")
    areas = {}
    macro = None
    with open(lef) as handle:
        for line in handle:
            found = re.match(r"\s*MACRO (\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and macro:
                areas[macro] = float(found.group(1)) * float(found.group(2))
    if not areas:
        sys.exit(f"no cell sizes in {lef}")
    return areas


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2 or name.startswith(("_", "$")):
        return None
    return "gate_cycle" if parts[0].startswith("gen_port") else parts[0]


def main(netlist):
    areas = cell_areas()
    text = open(netlist).read()
    cells = re.findall(r"^\s+(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not cells:
        sys.exit(f"no cells in {netlist}")
    masters = {}
    inputs = {}
    drivers = {}
    for master, name, body in cells:
        name = name.lstrip("\\")
        masters[name] = master
        inputs[name] = []
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            if pin in OUTPUT_PINS:
                drivers[net.strip()] = name
            else:
                inputs[name].append(net.strip())

    # Synthesis keeps the unit in the names of registers only. Every other cell joins the unit of the first
    # register that its output reaches, found by a breadth-first walk back from all registers at once.
    units = {name: unit_of(name) for name in masters if unit_of(name)}
    queue = collections.deque(units)
    while queue:
        cell = queue.popleft()
        for net in inputs[cell]:
            driver = drivers.get(net)
            if driver and driver not in units:
                units[driver] = units[cell]
                queue.append(driver)

    # Synthesis buffers are left out, because the floorplan stage removes them.
    area = collections.Counter()
    count = collections.Counter()
    for name, master in masters.items():
        if master.startswith("sg13g2_buf_"):
            continue
        if SCAN_TWINS.get(master, master) not in areas:
            sys.exit(f"no size for {master}")
        unit = units.get(name, "unassigned")
        area[unit] += areas[SCAN_TWINS.get(master, master)]
        count[unit] += 1
    total = sum(area.values())
    print(f"{'unit':16s} {'cells':>7s} {'um2':>10s} {'share':>6s}")
    for unit, value in area.most_common():
        print(f"{unit:16s} {count[unit]:7d} {value:10.0f} {100 * value / total:5.1f}%")
    print(f"{'total':16s} {sum(count.values()):7d} {total:10.0f}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: unit_areas.py NETLIST")
    main(sys.argv[1])
