# nextpnr --pre-place script: the hard blocks that the placer does not keep together
#
# Multiplier rows of the LFE5U-85F lie at y 10, 34 and 58, each with 13 DSP blocks of four
# MULT18X18D sites at x, x+1, x+4 and x+5 of the block (site z 0, 1, 4, 5; the ALU54B sites
# between them are unused). Block RAM rows lie at y 22, 46, 70 and 82, with one DP16KD site
# at each of 52 x positions. Every cell that this script does not bind is placed freely
# (doc/floorplan.rst).
#
# Column multipliers: placed freely, the four multipliers of one dot-product column lay up
# to 105 tiles and two multiplier rows apart, and the column's four 36-bit products crossed
# the congested tiles next to the multiplier rows to reach its adders. Each column is
# bound to one DSP block: engine 1's eight columns on the middle eight blocks of row 10,
# engine 0's on the same blocks of row 58. Lanes 0 and 1, whose products are summed first,
# share one DSP slice, and lanes 2 and 3 the other.
#
# Interface block RAMs: the static placer legalises the block RAMs before the logic has
# spread, and it put a block of the memory path's command FIFO 112 tiles from the SDRAM
# pins and the host port's receive buffer over 65 tiles of its row, each on a failing or
# slow path (runs/2026-12-22-release-1.1). The memory path's six blocks are bound at the
# right end of three block RAM rows next to the SDRAM pins (x 126, y 11 to 86) and the host
# port's six at the left end of row 46 next to the PHY pins (x 0, y 47 to 71).

DSP_BLOCKS = [4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105, 114]
FIRST_BLOCK = 3
COLUMN_ROWS = {0: 58, 1: 10}
LANE_SITES = [(0, 0), (1, 1), (4, 4), (5, 5)]  # (x offset in the block, site z)

# cell name prefix, block RAM row, x of each site; cells bound in name order
RAM_GROUPS = [
    ("subsystem.memory.command_fifo.", 22, [118, 120]),
    ("subsystem.memory.write_data_fifo.", 46, [118, 120]),
    ("subsystem.memory.read_data_fifo.", 70, [118, 120]),
    ("subsystem.host.receive_buffer.", 46, [4, 6, 8, 10]),
    ("subsystem.host.transmit_buffer.", 46, [13, 15]),
]

multiplier_sites = {}
ram_sites = {}
for bel in ctx.getBels():
    bel_type = ctx.getBelType(bel)
    location = ctx.getBelLocation(bel)
    if bel_type == "MULT18X18D":
        multiplier_sites[(location.x, location.y, location.z)] = bel
    elif bel_type == "DP16KD":
        if (location.x, location.y) in ram_sites:
            raise RuntimeError(f"hard blocks: two block RAM sites at X{location.x}/Y{location.y}")
        ram_sites[(location.x, location.y)] = bel

# the cell map's iterator works in a for statement only, not in a comprehension
cell_types = {}
for name, cell in ctx.cells:
    cell_types[name] = cell.type


def bind(site, name, what):
    if site is None or not ctx.checkBelAvail(site):
        raise RuntimeError(f"hard blocks: no free site for {what} {name}")
    ctx.bindBel(site, ctx.cells[name], STRENGTH_USER)


columns = 0
for engine, y in COLUMN_ROWS.items():
    for column in range(8):
        x = DSP_BLOCKS[FIRST_BLOCK + column]
        for lane, (dx, z) in enumerate(LANE_SITES):
            name = (f"subsystem.g_engine[{engine}].engine.columns.g_column[{column}]"
                    f".column.g_lane[{lane}].multiply.macro")
            if cell_types.get(name) != "MULT18X18D":
                raise RuntimeError(f"hard blocks: no multiplier cell {name}")
            bind(multiplier_sites.get((x + dx, y, z)), name, "column multiplier")
            columns += 1

column_cells = 0
for name, cell_type in cell_types.items():
    if ".engine.columns.g_column[" in name and cell_type == "MULT18X18D":
        column_cells += 1
if columns != 64 or column_cells != 64:
    raise RuntimeError(f"hard blocks: {columns} bound of {column_cells} column multipliers")

rams = 0
for prefix, y, xs in RAM_GROUPS:
    names = sorted(name for name in cell_types if name.startswith(prefix) and cell_types[name] == "DP16KD")
    if len(names) != len(xs):
        raise RuntimeError(f"hard blocks: {len(names)} block RAMs under {prefix}, {len(xs)} sites")
    for name, x in zip(names, xs):
        bind(ram_sites.get((x, y)), name, "block RAM")
        rams += 1

print(f"hard blocks: {columns} column multipliers and {rams} block RAMs bound")
