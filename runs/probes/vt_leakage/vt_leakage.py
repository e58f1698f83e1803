#!/usr/bin/env python3
# Leakage by threshold voltage

import argparse
import glob
import gzip
import os
import re
import sys

VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_PATTERN = re.compile(r"^(.*)_ASAP7_75t_(SL|L|R)$")
UNIT_SCALE = {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_liberty(path, cells):
    unit = 1e-12
    templates = {}
    template = None
    cell = None
    group = None
    pin = None
    table = None
    depth = 0
    with open_text(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.strip()

        # library units and table templates
        match = re.match(r'leakage_power_unit\s*:\s*"?1\s*([a-zA-Z]+)"?', line)
        if match:
            unit = UNIT_SCALE[match.group(1).lower()]
        match = re.match(r"lu_table_template\s*\((\w+)\)", line)
        if match:
            template = {"index_1": None, "index_2": None}
            templates[match.group(1)] = template
        if template is not None and cell is None:
            match = re.match(r"(index_[12])\s*\(\"(.*)\"\)", line)
            if match:
                template[match.group(1)] = numbers(match.group(2))

        # cell and its groups
        match = re.match(r"cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            cell = {"unconditional": 0.0, "conditional": [], "declared": None, "arcs": [], "unit": unit}
            cells.setdefault(match.group(1), cell)
            depth = 0
        if cell is None:
            continue
        match = re.match(r"cell_leakage_power\s*:\s*([-0-9.e]+)", line)
        if match:
            cell["declared"] = float(match.group(1))
        if re.match(r"leakage_power\s*\(", line):
            group = {"value": 0.0, "when": False}
        if group is not None:
            match = re.match(r"value\s*:\s*([-0-9.e]+)", line)
            if match:
                group["value"] = float(match.group(1))
            if line.startswith("when"):
                group["when"] = True
        match = re.match(r"pin\s*\((\w+)\)", line)
        if match:
            pin = match.group(1)
        match = re.match(r"(cell_rise|cell_fall)\s*\((\w+)\)", line)
        if match:
            base = templates.get(match.group(2), {"index_1": None, "index_2": None})
            table = {"pin": pin, "kind": match.group(1), "index_1": base["index_1"],
                     "index_2": base["index_2"], "values": None}
        if table is not None:
            match = re.match(r"(index_[12])\s*\(\"(.*)\"\)", line)
            if match:
                table[match.group(1)] = numbers(match.group(2))
            if line.startswith("values"):
                table["values"] = numbers(line[line.index("(") + 1:])

        depth += line.count("{") - line.count("}")
        if "}" in line:
            if group is not None:
                if group["when"]:
                    cell["conditional"].append(group["value"])
                else:
                    cell["unconditional"] += group["value"]
                group = None
            if table is not None and table["values"] is not None:
                cell["arcs"].append(table)
                table = None
            if depth <= 0:
                cell = None
                pin = None


def leakage_watts(cell):
    if cell["declared"] is not None:
        value = cell["declared"]
    elif cell["unconditional"] > 0.0:
        value = cell["unconditional"]
    elif cell["conditional"]:
        value = sum(cell["conditional"]) / len(cell["conditional"])
    else:
        value = 0.0
    return value * cell["unit"]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    position = 0
    while position < len(axis) - 2 and value > axis[position + 1]:
        position += 1
    low, high = axis[position], axis[position + 1]
    return position, position + 1, (value - low) / (high - low)


def table_delay(table, slew, load):
    rows, columns = table["index_1"], table["index_2"]
    values = table["values"]
    row_low, row_high, row_weight = interpolate(rows, slew)
    column_low, column_high, column_weight = interpolate(columns, load)

    def value(row, column):
        return values[row * len(columns) + column]
    low = value(row_low, column_low) * (1 - column_weight) + value(row_low, column_high) * column_weight
    high = value(row_high, column_low) * (1 - column_weight) + value(row_high, column_high) * column_weight
    return low * (1 - row_weight) + high * row_weight


def cell_delay(cell, slew, load):
    delays = [table_delay(table, slew, load) for table in cell["arcs"]]
    return sum(delays) / len(delays) if delays else None


def read_netlist(path):
    counts = {}
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    with open_text(path) as stream:
        for line in stream:
            match = statement.match(line)
            if match and match.group(1) not in skip:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def twin(name, vt):
    match = CELL_PATTERN.match(name)
    if not match:
        return name
    return "%s_ASAP7_75t_%s" % (match.group(1), vt)


def vt_class(name):
    match = CELL_PATTERN.match(name)
    if match:
        return VT_SUFFIX[match.group(2)]
    return "macro"


def base_name(name):
    match = CELL_PATTERN.match(name)
    return match.group(1) if match else name


def read_power_report(path, counts, cells):
    reported = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        cell_column = header.index("cell")
        leakage_column = header.index("leakage_w")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            base = base_name(fields[cell_column])
            reported[base] = reported.get(base, 0.0) + float(fields[leakage_column])
    liberty = {}
    for name, count in counts.items():
        base = base_name(name)
        liberty[base] = liberty.get(base, 0.0) + count * leakage_watts(cells[name])
    factors = {base: reported[base] / watts for base, watts in liberty.items()
               if watts > 0.0 and base in reported}
    logic = [base for base in liberty if not base.startswith("fakeregfile")]
    overall = sum(reported.get(base, 0.0) for base in logic) / sum(liberty[base] for base in logic)
    return factors, overall


def summarize(label, counts, cells, factors=None, overall=1.0):
    classes = {}
    for name, count in counts.items():
        factor = factors.get(base_name(name), overall) if factors is not None else 1.0
        entry = classes.setdefault(vt_class(name), [0, 0.0])
        entry[0] += count
        entry[1] += count * leakage_watts(cells[name]) * factor
    logic = sum(entry[0] for key, entry in classes.items() if key != "macro")
    total = sum(entry[1] for entry in classes.values())
    print("%s" % label)
    for key in ("RVT", "LVT", "SLVT", "macro"):
        if key in classes:
            count, watts = classes[key]
            share = 100.0 * count / logic if key != "macro" and logic else 0.0
            print("  %-6s %7d cells %6.2f%%  %8.4f mW  %7.2f nW each" %
                  (key, count, share, watts * 1e3, watts * 1e9 / count))
    print("  total  %7d logic cells          %8.4f mW" % (logic, total * 1e3))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="*")
    parser.add_argument("--libraries", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--power-report", help="sign-off instances.tsv of the first netlist, to scale each cell type to it")
    parser.add_argument("--slvt-share", type=float, default=35.0)
    parser.add_argument("--cells", default="INVx2,NAND2x1,BUFx2,XNOR2x2,MAJx2,FAx1,SDFHx1")
    parser.add_argument("--slew", type=float, default=40.0, help="input slew in ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    arguments = parser.parse_args()

    # read the corner's Liberty
    cells = {}
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(arguments.libraries, "asap7sc7p5t_*_%s_%s_*.lib*" % (vt, arguments.corner))))
    paths = [path for path in paths if "_FAKE" not in path]
    paths += sorted(glob.glob(os.path.join(arguments.libraries, "fakeregfile_*.lib")))
    for path in paths:
        print("reading %s" % os.path.basename(path))
        read_liberty(path, cells)
    print("%d cells read" % len(cells))

    # compare the three threshold voltages
    print("\ncell          slew %.0f ps, load %.1f fF: delay in ps, leakage in nW" % (arguments.slew, arguments.load))
    print("%-10s %7s %7s %7s  %8s %8s  %7s %7s %7s  %6s %6s" %
          ("cell", "RVT", "LVT", "SLVT", "LVT/RVT", "SL/LVT", "RVT", "LVT", "SLVT", "L/R", "SL/L"))
    for base in arguments.cells.split(","):
        names = ["%s_ASAP7_75t_%s" % (base, vt) for vt in ("R", "L", "SL")]
        if not all(name in cells for name in names):
            print("%-10s not in the %s Liberty" % (base, arguments.corner))
            continue
        delays = [cell_delay(cells[name], arguments.slew, arguments.load) for name in names]
        leaks = [leakage_watts(cells[name]) * 1e9 for name in names]
        print("%-10s %7.1f %7.1f %7.1f  %8.3f %8.3f  %7.2f %7.2f %7.2f  %6.2f %6.2f" %
              (base, delays[0], delays[1], delays[2], delays[1] / delays[0], delays[2] / delays[1],
               leaks[0], leaks[1], leaks[2], leaks[1] / leaks[0], leaks[2] / leaks[1]))

    factors = None
    overall = 1.0
    for path in arguments.netlist:
        print("\nnetlist %s" % path)
        counts = read_netlist(path)
        unknown = [name for name in counts if name not in cells]
        for name in sorted(unknown):
            print("  skipped %d instances of %s, not in the Liberty" % (counts[name], name))
            del counts[name]

        # the netlist as it stands
        summarize("as read", counts, cells)

        # scale factors of each cell type from the sign-off report
        if arguments.power_report and factors is None:
            factors, overall = read_power_report(arguments.power_report, counts, cells)
            print("scale factors from %s: %d cell types, logic cells %.3f overall" %
                  (arguments.power_report, len(factors), overall))
            for base in ("INVx2", "NAND2x1", "XNOR2x2", "MAJx2", "SDFHx1", "HB4xp67", "fakeregfile_64x64"):
                if base in factors:
                    print("  %-18s %.3f" % (base, factors[base]))
        if factors is not None:
            summarize("as read, scaled to sign-off", counts, cells, factors, overall)

        # every RVT cell as its LVT twin
        swapped = {}
        for name, count in counts.items():
            target = twin(name, "L") if vt_class(name) == "RVT" else name
            if target not in cells:
                target = name
            swapped[target] = swapped.get(target, 0) + count
        summarize("RVT swapped to LVT", swapped, cells)
        if factors is not None:
            summarize("RVT swapped to LVT, scaled to sign-off", swapped, cells, factors, overall)

        # a share of the logic cells as SLVT, drawn evenly over the cell types
        share = arguments.slvt_share / 100.0
        for scaled in (False, True) if factors is not None else (False,):
            lvt_cells = 0.0
            slvt_cells = 0.0
            macros = 0.0
            for name, count in swapped.items():
                factor = factors.get(base_name(name), overall) if scaled else 1.0
                if vt_class(name) == "macro":
                    macros += count * leakage_watts(cells[name]) * factor
                    continue
                target = twin(name, "SL")
                lvt_cells += count * leakage_watts(cells[name]) * factor
                slvt_cells += count * leakage_watts(cells.get(target, cells[name])) * factor
            print("RVT swapped to LVT, then %.0f%% of every cell type as SLVT%s" %
                  (arguments.slvt_share, ", scaled to sign-off" if scaled else ""))
            print("  SLVT over LVT for the whole netlist %.2f" % (slvt_cells / lvt_cells))
            print("  total %8.4f mW = %.4f x (%.2f + %.2f x %.2f) + %.4f mW of memories" %
                  (((1 - share) * lvt_cells + share * slvt_cells + macros) * 1e3, lvt_cells * 1e3,
                   1 - share, share, slvt_cells / lvt_cells, macros * 1e3))


if __name__ == "__main__":
    sys.exit(main())
