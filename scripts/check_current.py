#!/usr/bin/env python3
#==============================================================
# check_current.py  Supply current density against the LEF limits
#==============================================================
import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
TILE_UM = 50.0
SUPPLY_PADS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}


class Failure(Exception):
    pass


#--------------------------------------------------------------
# Technology limits
#--------------------------------------------------------------
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer
# and in mA per cut on a cut layer.
def read_limits(lef):
    if not lef.exists():
        raise Failure(f"technology LEF {lef} not found")
    order, kind, limit = [], {}, {}
    layer = None
    for line in lef.read_text().splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
            order.append(layer)
        elif layer and words[:1] == ["TYPE"]:
            kind[layer] = words[1].rstrip(";")
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            if len(words) < 3:
                raise Failure(f"DCCURRENTDENSITY of {layer} not read: {line.strip()}")
            limit[layer] = float(words[2].rstrip(";"))
        elif layer and words == ["END", layer]:
            layer = None
    stack = [name for name in order if kind.get(name) in ("ROUTING", "CUT")]
    cut_between = {}
    for below, cut, above in zip(stack, stack[1:], stack[2:]):
        if kind[below] == "ROUTING" and kind[cut] == "CUT" and kind[above] == "ROUTING":
            cut_between[frozenset((below, above))] = cut
    if not limit or not cut_between:
        raise Failure(f"no current limits or layer stack in {lef}")
    return limit, cut_between


#--------------------------------------------------------------
# Supply geometry from the database, pad and bond pad pins counted as wires
#--------------------------------------------------------------
DUMP = r"""
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out [open $::env(CHECK_DUMP) w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach name $::env(CHECK_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set type [$box getWireShapeType]
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $type"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      set cuts {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set corners [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        if {[$layer getType] eq "CUT"} {
          dict lappend cuts [$layer getName] $corners
        } else {
          puts $out "wire $name [$layer getName] [join $corners] $type"
        }
      }
      dict for {layer boxes} $cuts {
        set xs [concat {*}[lmap b $boxes {list [lindex $b 0] [lindex $b 2]}]]
        set ys [concat {*}[lmap b $boxes {list [lindex $b 1] [lindex $b 3]}]]
        puts $out "via $name $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys]\
          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $boxes]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $::env(CHECK_NETS)} {
      set box [$iterm getBBox]
      puts $out "pin [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] || [string match COVER* $type]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in $::env(CHECK_NETS)} {
        foreach shape [$iterm getGeometries] {
          lassign $shape layer rect
          puts $out "wire [$net getName] [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] PADPIN"
        }
      }
    }
  }
  if {[string match PAD* $type] || [string match COVER* $type] || [$inst isBlock]} {
    set box [$inst getBBox]
    puts $out "instance [expr {[$inst isBlock] ? "macro" : "pad"}] [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]"
  }
}
close $out
"""


def dump_geometry(database, nets, out, threads):
    if not database.exists():
        raise Failure(f"database {database} not found")
    script = out / "geometry.tcl"
    table = out / "geometry.txt"
    script.write_text(DUMP)
    env = dict(os.environ, CHECK_DB=str(database), CHECK_DUMP=str(table), CHECK_NETS=" ".join(nets))
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), str(script)],
                         capture_output=True, text=True, env=env, timeout=1200)
    if run.returncode or not table.exists():
        raise Failure(f"openroad could not read {database}: {(run.stdout + run.stderr).strip()[-400:]}")
    return table


class Geometry:
    def __init__(self, table):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.pins = defaultdict(lambda: defaultdict(list))
        self.instances = []
        self.units = None
        for line in table.read_text().splitlines():
            try:
                self.read_line(line.split())
            except (ValueError, IndexError, TypeError, ZeroDivisionError):
                raise Failure(f"unread geometry line: {line}")
        self.pads = [(name, box, master) for kind, name, box, master in self.instances if kind == "pad"]
        self.macros = [box for kind, _, box, _ in self.instances if kind == "macro"]

    def read_line(self, words):
        if words[0] == "units":
            self.units = float(words[1])
            return
        if words[0] == "pin":
            box = [float(value) / self.units for value in words[2:6]]
            if len(box) != 4:
                raise ValueError
            self.add(self.pins, words[1], "", box, None)
            return
        box = [float(value) / self.units for value in words[3:7]]
        if len(box) != 4:
            raise ValueError
        if words[0] == "wire":
            self.add(self.wires, words[1], words[2], box, words[7])
        elif words[0] == "via":
            self.add(self.vias, words[1], words[2], box, int(words[7]))
        elif words[0] == "instance":
            self.instances.append((words[1], words[2], box, words[7]))
        else:
            raise ValueError

    @staticmethod
    def add(index, net, layer, box, cuts):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // TILE_UM), int(x1 // TILE_UM) + 1):
            for j in range(int(y0 // TILE_UM), int(y1 // TILE_UM) + 1):
                index[(net, layer)][(i, j)].append((box, cuts))

    @staticmethod
    def near(index, net, layer, x, y):
        return index.get((net, layer), {}).get((int(x // TILE_UM), int(y // TILE_UM)), [])

    def inside(self, boxes, x, y):
        return any(inside(box, x, y) for box in boxes)

    # The core supply pad that a shape touches, its bond pad included, or
    # else the I/O ring: the supply rails through every other I/O cell and
    # their connections to the core ring
    def pad_at(self, net, boxes):
        touched = [(name, master) for name, pad, master in self.pads if any(touches(box, pad) for box in boxes)]
        for name, master in touched:
            if master == SUPPLY_PADS.get(net):
                return name
        return "I/O ring" if touched else None

    # A node on the net's wires or on one of its instance pins
    def on_net(self, net, layer, x, y):
        return any(inside(box, x, y) for box, _ in self.near(self.wires, net, layer, x, y) + self.near(self.pins, net, "", x, y))


def inside(box, x, y, tolerance=1e-3):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


#--------------------------------------------------------------
# Segments
#--------------------------------------------------------------
def read_segments(path):
    if not path.exists():
        raise Failure(f"{path} not found")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if [field.strip() for field in header or []] != HEADER:
            raise Failure(f"{path} does not start with the expected header")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 7:
                    raise ValueError
                yield row[0].strip(), float(row[1]), float(row[2]), row[3].strip(), float(row[4]), float(row[5]), float(row[6])
            except ValueError:
                raise Failure(f"{path} line {number} not read: {','.join(row)}")


def write_rst(path, rows, args):
    header = ["Class", "Segments", "Share of limit", "Worst element"]
    cells = [[name, str(count), f"{100 * share:.1f}%", where] for name, count, share, where in rows]
    widths = [max(len(row[i]) for row in cells + [header]) for i in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda row: ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()
    run = f", run {args.run}" if args.run else ""
    text = [f".. table:: Current density at {args.scale:g} x the workload power{run}", "",
            rule, line(header), rule, *map(line, cells), rule]
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid")
    parser.add_argument("--database", default="build/sdu_chip/6_final.odb")
    parser.add_argument("--ir", default="build/signoff/sdu_chip/ir", help="folder of NET.current.csv")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="power of the target over the workload's")
    parser.add_argument("--limit", type=float, default=0.70, help="largest share of the LEF limit")
    parser.add_argument("--out", default="build/checks/current")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--rst", help="also write the table of classes as reStructuredText")
    parser.add_argument("--run", default="", help="run named in the table's caption")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    limits, cut_between = read_limits(Path(args.lef))
    for net in args.nets:
        if not (Path(args.ir) / f"{net}.current.csv").exists():
            raise Failure(f"{Path(args.ir) / (net + '.current.csv')} not found")
    geometry = Geometry(dump_geometry(Path(args.database), args.nets, out, args.threads))

    # Worst share of the limit for each layer and kind of shape
    worst = {}
    counts = defaultdict(int)
    unjudged = defaultdict(int)
    unmatched = []

    def judge(key, share, where):
        counts[key] += 1
        if key not in worst or share > worst[key][0]:
            worst[key] = (share, where)

    for net in args.nets:
        for layer0, x0, y0, layer1, x1, y1, amperes in read_segments(Path(args.ir) / f"{net}.current.csv"):
            milliamps = abs(amperes) * 1e3 * args.scale
            if layer0 != layer1:
                cut = cut_between.get(frozenset((layer0, layer1)))
                if cut is None:
                    raise Failure(f"{net}: {layer0} ({x0}, {y0}) to {layer1} ({x1}, {y1}) is no via of the stack")
                # The nodes of a via array's two layers need not coincide.
                found = [(box, cuts) for box, cuts in geometry.near(geometry.vias, net, cut, x0, y0)
                         + geometry.near(geometry.vias, net, cut, x1, y1) if inside(box, x0, y0) or inside(box, x1, y1)]
                if not found:
                    if geometry.on_net(net, layer0, x0, y0) and geometry.on_net(net, layer1, x1, y1):
                        unjudged["vias on instance pins"] += 1
                    else:
                        unmatched.append(f"{net} {cut} at ({x0}, {y0})")
                    continue
                # Overlapping arrays share the current; the smallest is taken alone.
                box, cuts = min(found, key=lambda item: item[1])
                per_cut = milliamps / cuts
                pad = geometry.pad_at(net, [box])
                judge(("pad", pad) if pad not in (None, "I/O ring") else (cut, "I/O ring" if pad else "vias"), per_cut / limits[cut],
                      f"{net} {cut} ({x0:.2f}, {y0:.2f}) {per_cut:.3f} mA a cut, {cuts} cuts")
                continue

            # Wide shapes carry nodes off their centre line, so a segment
            # runs along its larger extent.
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            ends = [[(box, kind) for box, kind in geometry.near(geometry.wires, net, layer0, x, y) if inside(box, x, y)]
                    for x, y in ((x0, y0), (x1, y1))]
            if not (ends[0] and ends[1]):
                if geometry.on_net(net, layer0, x0, y0) and geometry.on_net(net, layer0, x1, y1):
                    unjudged["from the grid into cell and macro pins"] += 1
                else:
                    unmatched.append(f"{net} {layer0} ({x0}, {y0}) to ({x1}, {y1})")
                continue
            # Where a segment joins two shapes, the narrower one carries it.
            width = min(max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box, _ in boxes) for boxes in ends)
            pad = geometry.pad_at(net, [box for boxes in ends for box, _ in boxes])
            types = {kind for boxes in ends for _, kind in boxes}
            kind = "ring" if "RING" in types else "rails" if layer0 == "Metal1" else "straps"
            density = milliamps / width
            judge(("pad", pad) if pad not in (None, "I/O ring") else (layer0, "I/O ring" if pad else kind), density / limits[layer0],
                  f"{net} {layer0} ({x0:.2f}, {y0:.2f}) {milliamps:.3f} mA over {width:.2f} um")

    if unmatched:
        print("\n".join(unmatched[:10]))
        raise Failure(f"{len(unmatched)} segments lie on no supply shape of the database")
    if not worst:
        raise Failure("no segment was judged")

    # Pad connections are classed by their supply pad, pin, wires and vias together.
    rows = [(f"pad {kind}" if layer == "pad" else f"{layer} {kind}", counts[(layer, kind)], share, where)
            for (layer, kind), (share, where) in sorted(worst.items(), key=lambda item: -item[1][0])]
    print(f"Current density at {args.scale:g} times the workload power, share of the LEF DC limit ({args.lef})")
    print(f"{'class':<24} {'items':>8} {'worst':>8}  where")
    for name, count, share, where in rows:
        print(f"{name:<24} {count:>8} {100 * share:>7.1f}%  {where}")
    if args.rst:
        write_rst(Path(args.rst), rows, args)
    for reason, count in unjudged.items():
        print(f"not judged: {count} segments {reason}")

    (layer, kind), (share, where) = max(worst.items(), key=lambda item: item[1][0])
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} check_current: current_density_pct {100 * share:.1f} (limit {100 * args.limit:.0f}) "
          f"on {layer} {kind}, {where}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL check_current: {error}")
        sys.exit(1)
