#==============================================================
# metal_fill.py  Metal1 to Metal5 fill in tiles
#==============================================================
# Floating metal on each layer's filler purpose: squares on one grid
# over the whole die, cut to the area that is clear of drawn metal, pins,
# earlier fill, the no-fill marks and the cells named by keepout (pads,
# SRAMs), so that the gaps between wires get fill as well.
#
# klayout -zz -r metal_fill.py -rd input=IN.gds -rd output=OUT.gds
#   -rd keepout=REGEX [-rd edge=UM]
import re
import sys

import pya

# Layer numbers: drawing 0, pin 2, filler 22, no-fill 23, slit 24
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
NO_FILL_MARK = (160, 0)  # NoMetFiller
TRANSISTOR_MARK = (26, 0)  # TRANS
SEAL_MARK = (39, 0)  # EdgeSeal

# Fill grid (um): squares of side at pitch, cut to the free area. Metal2
# carries little routing and needs the denser grid to reach its global
# minimum of 35%. Open areas get 56% and 77%, and every layer stays under
# its global maximum of 60%. Fill is at most 5.0 wide (MFil.a2).
GRIDS = {"Metal1": (3.0, 4.0), "Metal2": (4.4, 5.0), "Metal3": (3.0, 4.0), "Metal4": (3.0, 4.0), "Metal5": (3.0, 4.0)}
CLEARANCE = 0.5  # from drawn metal and earlier fill (MFil.c: 0.42)
MARK_CLEARANCE = 1.0  # from TRANS, as the kit's fill keeps
FILL_WIDTH = 1.0  # MFil.a1
FILL_SPACE = 0.42  # MFil.b, corners included
MIN_AREA = 1.0  # um2
TILE = 200.0


def layer_region(layout, top, layer, datatype, box):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box))


def main(source, target, keepout, edge):
    layout = pya.Layout()
    layout.read(source)
    top = layout.top_cell()
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))  # noqa: E731

    # Inside the seal ring, outside the kept-out cells and marks
    die = top.bbox()
    allowed = pya.Region(die.enlarged(-um(edge)))
    pattern = re.compile(keepout)
    for inst in top.each_inst():
        if pattern.match(inst.cell.name):
            allowed -= pya.Region(inst.bbox())
    allowed -= layer_region(layout, top, *NO_FILL_MARK, die)
    allowed -= layer_region(layout, top, *TRANSISTOR_MARK, die).sized(um(MARK_CLEARANCE))
    allowed -= layer_region(layout, top, *SEAL_MARK, die).sized(um(edge))
    print(f"metal fill: {allowed.area() * dbu * dbu / 1e6:.3f} mm2 open to fill")

    die_area = die.area() * dbu * dbu
    step = um(TILE)
    totals = {name: [0.0, 0.0] for name in METALS}
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tile = pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))
            tile_region = pya.Region(tile)
            free_tile = allowed & tile_region
            near = tile.enlarged(um(2 * CLEARANCE), um(2 * CLEARANCE))
            for name, layer in METALS.items():
                side, pitch = (um(value) for value in GRIDS[name])
                grid = pya.Region()
                first_x = die.left + ((tile.left - die.left) // pitch) * pitch
                first_y = die.bottom + ((tile.bottom - die.bottom) // pitch) * pitch
                for grid_x in range(first_x, tile.right, pitch):
                    for grid_y in range(first_y, tile.top, pitch):
                        grid.insert(pya.Box(grid_x, grid_y, grid_x + side, grid_y + side))
                occupied = pya.Region()
                for datatype in (0, 2, 22, 23, 24):
                    occupied += layer_region(layout, top, layer, datatype, near)
                totals[name][0] += ((layer_region(layout, top, layer, 0, tile)
                                     + layer_region(layout, top, layer, 22, tile)) & tile_region).area()
                free = free_tile - occupied.sized(um(CLEARANCE), um(CLEARANCE), 2)
                pieces = (free & grid & tile_region)
                half = um(FILL_WIDTH / 2)
                pieces = pieces.sized(-half, -half, 2).sized(half, half, 2) & free
                pieces = pieces.with_area(um(1) * um(MIN_AREA), None, False)

                # Pieces cut from one square can meet at a corner or keep a
                # narrow neck: those that break the width or space rule go.
                narrow = pieces.width_check(um(FILL_WIDTH), False, pya.Region.Euclidian)
                pieces -= pieces.interacting(narrow.polygons(1))
                close = pieces.space_check(um(FILL_SPACE), False, pya.Region.Euclidian)
                pieces -= pieces.interacting(close.polygons(1))
                top.shapes(layout.layer(layer, 22)).insert(pieces)
                totals[name][1] += pieces.area()

    for name, layer in METALS.items():
        added = totals[name][1] * dbu * dbu
        existing = totals[name][0] * dbu * dbu
        print(f"metal fill: {name} {added / 1e6:.3f} mm2 added to {existing / 1e6:.3f} mm2, "
              f"{100.0 * existing / die_area:.1f}% to {100.0 * (existing + added) / die_area:.1f}% of the die")

    layout.write(target)
    print(f"metal fill: {target} written")
    return 0


sys.exit(main(input, output, keepout, float(globals().get("edge", "60"))))  # noqa: F821
