#!/usr/bin/env python3
#==============================================================
# ir_report.py  Workload power, static IR drop and drop map
#==============================================================
import argparse
import csv
import json
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")
TILE_UM = 20.0
# Blue to red, lowest drop first
COLOURS = ["#2040a0", "#2070c0", "#20a0c0", "#30b080", "#80c040",
           "#c0c020", "#e0a020", "#e07020", "#d04020", "#a01010"]
PANEL_GAP_UM = 300.0


class Failure(Exception):
    pass


def read_report(signoff):
    path = signoff / "report.json"
    if not path.exists():
        raise Failure(f"{path} not found")
    figures = json.loads(path.read_text()).get("figures", {})
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
              "workload_ns", "bench_workload_start_ns", "bench_workload_end_ns", "die_width_um", "die_height_um"]
    missing = [name for name in needed if name not in figures]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return figures


def read_log(path):
    if not path.exists():
        raise Failure(f"{path} not found")
    text = path.read_text()
    values = {}
    for key in ("Total power", "Supply voltage", "Worstcase IR drop"):
        found = re.search(rf"^{key}\s*:\s*(\S+)", text, re.M)
        if not found:
            raise Failure(f"{path} gives no {key}")
        values[key] = float(found.group(1))
    return values


def read_powers(path):
    if not path.exists():
        raise Failure(f"{path} not found")
    with open(path, newline="") as stream:
        return {row["instance"]: (row["cell"], float(row["total_w"])) for row in csv.DictReader(stream, delimiter="\t")}


# Drop of every node of an instance that draws power
def read_drops(path, net, supply, powers):
    if not path.exists():
        raise Failure(f"{path} not found")
    nodes = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            name = row["Instance"].replace("\\", "")
            if powers.get(name, ("", 0.0))[1] <= 0.0:
                continue
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            nodes.append((drop, name, float(row["X location"]), float(row["Y location"])))
    if not nodes:
        raise Failure(f"{path} holds no node of a powered instance")
    return nodes


# Macro and pad outlines from the geometry table of check_current.py
def read_outlines(path):
    if path is None:
        return []
    if not path.exists():
        raise Failure(f"{path} not found")
    units, boxes = None, []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["units"]:
            units = float(words[1])
        elif words[:1] == ["instance"] and words[1] == "macro" or words[:1] == ["instance"] and words[7].startswith("sg13g2_IOPad"):
            boxes.append([float(value) / units for value in words[3:7]])
    if not boxes:
        raise Failure(f"{path} holds no macro or pad")
    return boxes


#--------------------------------------------------------------
# Tables
#--------------------------------------------------------------
def rst_table(caption, header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip()
    return "\n".join([f".. table:: {caption}", "", rule, line(header), rule, *map(line, rows), rule]) + "\n"


def power_table(figures, logs, run):
    total = figures["power_mw"]
    rows = []
    for label, key in (("Clock network", "clock_power_mw"), ("Registers", "sequential_power_mw"),
                       ("Combinational logic", "combinational_power_mw"), ("SRAMs", "macro_power_mw"),
                       ("Pads", "pad_power_mw")):
        rows.append([label, f"{figures[key]:.1f}", f"{100 * figures[key] / total:.1f}%"])
    rows.append(["Total", f"{total:.1f}", "100.0%"])
    rows.append(["of which internal", f"{figures['internal_power_mw']:.1f}", f"{100 * figures['internal_power_mw'] / total:.1f}%"])
    rows.append(["of which switching", f"{figures['switching_power_mw']:.1f}", f"{100 * figures['switching_power_mw'] / total:.1f}%"])
    rows.append(["of which leakage", f"{figures['leakage_power_mw']:.3f}", f"{100 * figures['leakage_power_mw'] / total:.2f}%"])
    core = 1e3 * logs["VDD"]["Total power"]
    rows.append(["Core supply (IR analysis)", f"{core:.1f}", f"{100 * core / total:.1f}%"])
    return rst_table(f"Workload power (run {run})", ["Group", "Power (mW)", "Share"], rows)


def ir_table(worst, supply, scale, limit_pct, run):
    rows = []
    for net in NETS:
        drop, name, x, y = worst[net]
        rows.append([net, f"{1e3 * drop:.2f} ({100 * drop / supply:.2f}%)",
                     f"{1e3 * drop * scale:.2f} ({100 * drop * scale / supply:.2f}%)",
                     f"{limit_pct:g}%", name, f"{x:.1f}, {y:.1f}"])
    header = ["Rail", "Drop at 1.0 x (mV)", f"Drop at {scale:g} x (mV)", "Limit", "Worst instance", "Location (um)"]
    return rst_table(f"Static IR drop per rail (run {run})", header, rows)


#--------------------------------------------------------------
# Drop map
#--------------------------------------------------------------
def draw_map(drops, outlines, die, scale, supply, run, out, width):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.cell(layout.add_cell("ir_map"))
    um = lambda value: int(round(value / layout.dbu))
    bins = [layout.layer(100 + index, 0) for index in range(len(COLOURS))]
    frame = layout.layer(1, 0)
    text = layout.layer(2, 0)

    # One colour scale for both rails, from 0 to the worst drop of either
    top_drop = max(drop for nodes in drops.values() for drop, *_ in nodes) * scale
    step = top_drop / len(COLOURS)
    for panel, net in enumerate(NETS):
        left = panel * (die[0] + PANEL_GAP_UM)
        worst_tile = {}
        for drop, _, x, y in drops[net]:
            key = (int(x // TILE_UM), int(y // TILE_UM))
            worst_tile[key] = max(worst_tile.get(key, 0.0), drop * scale)
        for (i, j), drop in worst_tile.items():
            index = min(int(drop / step), len(COLOURS) - 1)
            top.shapes(bins[index]).insert(db.Box(um(left + i * TILE_UM), um(j * TILE_UM),
                                                  um(left + (i + 1) * TILE_UM), um((j + 1) * TILE_UM)))
        top.shapes(frame).insert(db.Box(um(left), 0, um(left + die[0]), um(die[1])))
        for x0, y0, x1, y1 in outlines:
            top.shapes(frame).insert(db.Box(um(left + x0), um(y0), um(left + x1), um(y1)))
        label = f"{net}, worst {1e3 * max(d for d, *_ in drops[net]) * scale:.2f} mV"
        top.shapes(text).insert(db.Text(label, db.Trans(um(left), um(die[1] + 60))))

    # Legend below the panels
    key_width = (2 * die[0] + PANEL_GAP_UM) / len(COLOURS)
    for index, layer in enumerate(bins):
        x0 = index * key_width
        top.shapes(layer).insert(db.Box(um(x0), um(-260), um(x0 + key_width - 20), um(-160)))
        top.shapes(text).insert(db.Text(f"{1e3 * step * index:.1f}", db.Trans(um(x0), um(-360))))
    top.shapes(text).insert(db.Text(f"Static IR drop in mV at {scale:g} x the workload power, {TILE_UM:g} um tiles, "
                                    f"run {run}, limit {0.02 * supply * 1e3:.0f} mV",
                                    db.Trans(um(0), um(-520))))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    for name, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                        "cell-box-visible": "false", "default-text-size": "70", "text-font": "2",
                        "text-color": "#000000", "apply-text-trans": "true"}.items():
        view.set_config(name, value)
    view.clear_layers()
    for index, (layer, colour) in enumerate(zip(bins, COLOURS)):
        node = lay.LayerPropertiesNode()
        node.source = f"{100 + index}/0"
        node.fill_color = node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    for source, colour in (("1/0", "#303030"), ("2/0", "#000000")):
        node = lay.LayerPropertiesNode()
        node.source = source
        node.frame_color = node.fill_color = int(colour[1:], 16)
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    box = top.dbbox().enlarged(80, 160)
    view.zoom_box(box)
    height = int(width * box.height() / box.width())
    view.save_image(str(out), width, height)


def main():
    parser = argparse.ArgumentParser(description="Workload power and static IR drop from a sign-off run")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--run", required=True, help="name of the run, for captions")
    parser.add_argument("--out", required=True, help="folder of the tables")
    parser.add_argument("--picture", help="drop map to write (PNG)")
    parser.add_argument("--geometry", help="geometry table of check_current.py, for macro and pad outlines")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=2.0, help="drop limit in percent at the scaled power")
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    signoff = Path(args.signoff)
    figures = read_report(signoff)
    logs = {net: read_log(signoff / "ir" / f"{net}.log") for net in NETS}
    supply = logs["VDD"]["Supply voltage"]
    powers = read_powers(signoff / "power" / "instances.tsv")
    drops = {net: read_drops(signoff / "ir" / f"{net}.voltage.csv", net, supply, powers) for net in NETS}
    worst = {net: max(nodes) for net, nodes in drops.items()}

    # The drop of the worst node must agree with the solver's own report.
    for net in NETS:
        reported = logs[net]["Worstcase IR drop"]
        if abs(worst[net][0] - reported) > 1e-5 + 0.01 * reported:
            raise Failure(f"{net}: worst node drop {worst[net][0]:.6f} V against {reported:.6f} V in the log")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "power.rst").write_text(power_table(figures, logs, args.run))
    (out / "ir_drop.rst").write_text(ir_table(worst, supply, args.scale, args.limit, args.run))
    for net in NETS:
        drop, name, x, y = worst[net]
        print(f"{net}: {1e3 * drop:.2f} mV at 1.0 x, {1e3 * drop * args.scale:.2f} mV at {args.scale:g} x, "
              f"{name} ({x:.1f}, {y:.1f})")
    if args.picture:
        die = (figures["die_width_um"], figures["die_height_um"])
        draw_map(drops, read_outlines(Path(args.geometry) if args.geometry else None), die,
                 args.scale, supply, args.run, Path(args.picture), args.width)
        if not Path(args.picture).exists():
            raise Failure(f"{args.picture} not written")
        print(f"picture: {args.picture}")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"ir_report: {error}", file=sys.stderr)
        sys.exit(1)
