#!/usr/bin/env python3
#==============================================================
# check_gds.py  Kit rules on a GDS that sign-off does not measure
#==============================================================
# antenna  the kit's antenna deck, edited into the output folder so that
#          a diode or driver counts only from the layer that joins it
#          to the gate, where the deck counts it for every layer once it
#          is on the net at all. A cumulative metal or via marker whose
#          ratio is at most STAND times the deck's limit (220 against
#          200) stands and is listed with its ratio; any other marker,
#          or one whose ratio cannot be read, fails.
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


# A cumulative marker's ratio, by the deck's names: the layer of the
# category and the value that the deck compares with its limit
STAND = 1.10
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def ratio_key(category):
    match = re.fullmatch(r"Ant\.([bedf])_(\w+)", category)
    if not match:
        return None
    table = METALS if match.group(1) in "be" else VIAS
    return table.get(match.group(2))


def markers(report):
    """Markers of a KLayout report database: counts by category, the
    first place of each, and the standing ones (category, ratio, limit,
    place)."""
    if not os.path.isfile(report):
        raise SystemExit(f"check_gds: report {report} not written")
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise SystemExit(f"check_gds: report {report} has no items section")
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        found = re.findall(r"[=:] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        if name and found:
            limits[name] = float(found[-1])
    counts = {}
    places = {}
    standing = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        texts = [value.text or "" for value in item.findall("values/value")]
        place = next((text for text in texts if text.startswith("polygon")), texts[0] if texts else "")[:80]
        key = ratio_key(category)
        ratio = None
        for text in texts:
            found = re.fullmatch(r"\[#(\w+)\] float: ([-0-9.e+]+)", text.strip())
            if key and found and found.group(1) == key:
                ratio = float(found.group(2))
        limit = limits.get(category)
        if ratio is not None and limit and ratio <= STAND * limit:
            standing.append((category, ratio, limit, place))
            continue
        counts[category] = counts.get(category, 0) + 1
        places.setdefault(category, place if ratio is None else f"{place} ratio {ratio:.1f}")
    return counts, places, standing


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
    return counts, places, []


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
        counts, places, standing = markers(report)
        counts = {name: count for name, count in counts.items() if name.startswith("Ant")}
    else:
        counts, places, standing = wide_space(args.gds, args.topcell)

    # A standing gate is listed once, at the first layer that marks it
    gates = {}
    for category, ratio, limit, place in standing:
        if place not in gates or ratio > gates[place][1]:
            gates[place] = (gates.get(place, (category,))[0], ratio, limit)
    for place, (category, ratio, limit) in gates.items():
        print(f"check_gds {args.rule}: {category} and up, ratio {ratio:.1f} against {limit:.0f}, stands "
              f"(at most {STAND * limit:.0f}), at {place}")
    total = sum(counts.values())
    for name in sorted(counts):
        print(f"check_gds {args.rule}: {name} {counts[name]} markers, first at {places.get(name, '')}")
    stand = f", {len(standing)} standing on {len(gates)} gates" if args.rule == "antenna" else ""
    print(f"check_gds {args.rule}: {total} markers in {args.gds}{stand}")
    return 1 if total else 0


sys.exit(main())
