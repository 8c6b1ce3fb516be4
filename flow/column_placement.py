# nextpnr --pre-place script: each dot-product column's four multipliers in one DSP block
#
# A multiplier row of the LFE5U-85F has 13 DSP blocks of four MULT18X18D sites, at
# x, x+1, x+4 and x+5 of the block (site z 0, 1, 4, 5; the ALU54B sites between them
# are unused). Placed freely, the four multipliers of one column were spread over up to
# 97 tiles and two multiplier rows, so the column's four 36-bit products crossed the
# congested tiles next to the multiplier rows to reach the column's adders. This script
# binds the 64 column multipliers, one column to one block: engine 1's eight columns on
# the middle eight blocks of row 10, engine 0's on the same blocks of row 58. Lanes 0 and 1,
# whose products are summed first, share one DSP slice, and lanes 2 and 3 the other.
# Every other cell, the column adders included, is placed freely (doc/floorplan.rst).

BLOCKS = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
FIRST_BLOCK = 3
ROWS = {0: 58, 1: 10}
LANE_SITES = [(0, 0), (1, 1), (4, 4), (5, 5)]  # (x offset in the block, site z)

sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "MULT18X18D":
        location = ctx.getBelLocation(bel)
        sites[(location.x, location.y, location.z)] = bel

# the cell map's iterator works in a for statement only, not in a comprehension
cell_types = {}
for name, cell in ctx.cells:
    cell_types[name] = cell.type
bound = 0
for engine, y in ROWS.items():
    for column in range(8):
        x = BLOCKS[FIRST_BLOCK + column]
        for lane, (dx, z) in enumerate(LANE_SITES):
            name = (f"subsystem.g_engine[{engine}].engine.columns.g_column[{column}]"
                    f".column.g_lane[{lane}].multiply.macro")
            if cell_types.get(name) != "MULT18X18D":
                raise RuntimeError(f"column placement: no multiplier cell {name}")
            site = sites.get((x + dx, y, z))
            if site is None or not ctx.checkBelAvail(site):
                raise RuntimeError(f"column placement: site X{x + dx}/Y{y} z {z} is not free")
            ctx.bindBel(site, ctx.cells[name], STRENGTH_USER)
            bound += 1

column_cells = 0
for name, cell_type in cell_types.items():
    if ".engine.columns.g_column[" in name and cell_type == "MULT18X18D":
        column_cells += 1
if bound != 64 or column_cells != 64:
    raise RuntimeError(f"column placement: {bound} bound of {column_cells} column multipliers")
print(f"column placement: {bound} column multipliers bound")
