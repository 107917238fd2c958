#!/usr/bin/env python3
#==============================================================
# eco_slack.py  Slack of the ECO's changed endpoints, two sign-offs
#==============================================================
# Reads timing/<mode>/<corner>/sta.tsv of a sign-off folder before and
# after the ECO and prints, for each mode and corner, the worst setup
# and hold slack of the changed endpoints (the histogram banks'
# write-history registers and the histogram macros' write data) and of
# every other endpoint. A missing file or an empty set fails.
#   python3 -B scripts/eco_slack.py BEFORE_DIR AFTER_DIR
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "bist", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHANGED = re.compile(r"^u_core/u_hbank\d/read_data\[\d+\]\$_DFF_P_/D$|^u_core/u_hist\d/u_macro/B_DIN\[\d+\]$")
CHANGED_COUNT = 256


def worst(path):
    # Worst slack by endpoint for setup and hold
    if not path.is_file():
        sys.exit(f"FAIL eco_slack: no file {path}")
    best = {"setup": {}, "hold": {}}
    for line in path.read_text().splitlines():
        field = line.split("\t")
        if field[0] != "slack" or field[2] not in best:
            continue
        slack, endpoint = float(field[4]), field[5]
        table = best[field[2]]
        table[endpoint] = min(slack, table.get(endpoint, slack))
    return best


def split(table):
    changed = [s for e, s in table.items() if CHANGED.match(e)]
    other = [s for e, s in table.items() if not CHANGED.match(e)]
    return changed, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    print(f"{'mode':6} {'corner':16} {'check':5} {'changed before':>14} {'changed after':>13} "
          f"{'fell':>5} {'others before':>13} {'others after':>12}")
    for mode in MODES:
        for corner in CORNERS:
            tables = [worst(Path(d) / "timing" / mode / corner / "sta.tsv") for d in (args.before, args.after)]
            for check in ("setup", "hold"):
                before, after = tables[0][check], tables[1][check]
                if not before or not after:
                    sys.exit(f"FAIL eco_slack: no {check} slack in {mode} {corner}")
                changed_b, other_b = split(before)
                changed_a, other_a = split(after)
                keys = [e for e in after if CHANGED.match(e)]
                if mode == "func" and check == "setup" and len(keys) != CHANGED_COUNT:
                    sys.exit(f"FAIL eco_slack: {len(keys)} changed endpoints in {mode} {corner}, "
                             f"expected {CHANGED_COUNT}")
                fell = sum(1 for e in keys if e in before and after[e] < before[e])
                cells = [min(changed_b) if changed_b else None, min(changed_a) if changed_a else None]
                text = [f"{v:+.3f}" if v is not None else "--" for v in cells]
                print(f"{mode:6} {corner:16} {check:5} {text[0]:>14} {text[1]:>13} {fell:5d} "
                      f"{min(other_b):+13.3f} {min(other_a):+12.3f}")


if __name__ == "__main__":
    main()
