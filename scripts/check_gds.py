#!/usr/bin/env python3
#==============================================================
# check_gds.py  Kit rules on a GDS that sign-off does not measure
#==============================================================
# antenna  the kit's antenna deck, edited into the output folder so that
#          a diode or driver counts only from the layer that joins it
#          to the gate, where the deck counts it for every layer once it
#          is on the net at all. Any Ant marker fails.
# tm2      the recommended TopMetal2 rule TM2.bR: 5.0 um of space beside
#          a line over 5.0 um wide, where the two run side by side for
#          more than 50.0 um. The kit's deck runs it as a separation
#          from the wide lines that finds no pair (two lines 10 um wide
#          and 3 um apart pass it), so the rule is measured here on the
#          merged TopMetal2. Any pair fails.
# The kit's deck is read from $PDK_ROOT and not copied elsewhere.
# The tm2 rule needs the klayout module ($PYTHON_EXE).
#
# check_gds.py antenna|tm2 GDS OUTDIR [--topcell NAME] [--threads N]
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DRC_DIR = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.tech/klayout/tech/drc")
DECKS = os.path.join(DRC_DIR, "rule_decks")

# The three edits of the antenna deck: no diode flag, the diode layer in
# each layer's net evaluation, and a layer's area counted only on nets
# that no diode joins up to that layer
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(target):
    with open(os.path.join(DECKS, "antenna.drc")) as handle:
        text = handle.read()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise SystemExit(f"check_gds: the kit's antenna deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{DECKS}'", text)
    if count != 1:
        raise SystemExit("check_gds: no script_dir line in the kit's antenna deck")
    with open(target, "w") as handle:
        handle.write(text)


def markers(report):
    """Marker counts by category of a KLayout report database."""
    if not os.path.isfile(report):
        raise SystemExit(f"check_gds: report {report} not written")
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise SystemExit(f"check_gds: report {report} has no items section")
    counts = {}
    places = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        value = item.find("values/value")
        if value is not None and category not in places:
            places[category] = (value.text or "")[:80]
    return counts, places


# TM2.bR, in um, and the TopMetal2 drawing layer
TM2_LAYER = (134, 0)
TM2_SPACE = 5.0
TM2_WIDTH = 5.0
TM2_RUN = 50.0


def wide_space(gds, topcell):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    if top is None:
        raise SystemExit(f"check_gds: no cell {topcell} in {gds}")
    um = lambda value: int(round(value / layout.dbu))  # noqa: E731
    index = layout.find_layer(*TM2_LAYER)
    metal = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
    metal.merge()
    half = um(TM2_WIDTH / 2)
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(um(TM2_SPACE), False, kdb.Region.Projection, None, um(TM2_RUN) + 1, None)
    counts = {}
    places = {}
    for pair in pairs.each():
        if (kdb.Edges(pair.first).interacting(wide).is_empty()
                and kdb.Edges(pair.second).interacting(wide).is_empty()):
            continue
        counts["TM2.bR"] = counts.get("TM2.bR", 0) + 1
        centre = pair.bbox().center()
        places.setdefault("TM2.bR", f"({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f})")
    print(f"check_gds tm2: {metal.count()} TopMetal2 polygons, {pairs.count()} pairs under {TM2_SPACE} um "
          f"over {TM2_RUN} um")
    return counts, places


def run(command, log):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        raise SystemExit(f"check_gds: {' '.join(command[:3])} ... failed with status {status} (log {log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rule", choices=["antenna", "tm2"])
    parser.add_argument("gds")
    parser.add_argument("outdir")
    parser.add_argument("--topcell", default="sdu_chip")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    if not os.path.isfile(args.gds):
        raise SystemExit(f"check_gds: {args.gds} not found")
    # The antenna deck reads its input and writes its report relative to
    # its own folder
    args.gds = os.path.abspath(args.gds)
    args.outdir = os.path.abspath(args.outdir)
    os.makedirs(args.outdir, exist_ok=True)
    log = os.path.join(args.outdir, f"{args.rule}.log")

    if args.rule == "antenna":
        deck = os.path.join(args.outdir, "antenna_strict.drc")
        strict_deck(deck)
        report = os.path.join(args.outdir, "antenna.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        run(["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.topcell}",
             "-rd", f"report={report}", "-rd", f"threads={args.threads}"], log)
        counts, places = markers(report)
        counts = {name: count for name, count in counts.items() if name.startswith("Ant")}
    else:
        counts, places = wide_space(args.gds, args.topcell)

    total = sum(counts.values())
    for name in sorted(counts):
        print(f"check_gds {args.rule}: {name} {counts[name]} markers, first at {places.get(name, '')}")
    print(f"check_gds {args.rule}: {total} markers in {args.gds}")
    return 1 if total else 0


sys.exit(main())
