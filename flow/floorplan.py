# nextpnr --pre-place script: multipliers and block RAMs of each unit in their own rows
# multiplier rows are at y 10, 34 and 58, block RAM rows at y 22, 46, 70 and 82; the
# logic is left free and follows its hard blocks

REGIONS = {
    "engine0": (1, 1, 125, 27),
    "generator_multipliers": (1, 28, 125, 40),
    "host_rams": (1, 41, 40, 52),
    "generator_rams": (41, 41, 85, 52),
    "memory_rams": (86, 41, 125, 52),
    "engine1": (1, 57, 125, 79),
    "trace": (1, 80, 125, 94),
}

RULES = [
    ("subsystem.g_engine[0].engine.angle.", "MULT18X18D", "generator_multipliers"),
    ("subsystem.g_engine[1].engine.angle.", "MULT18X18D", "generator_multipliers"),
    ("subsystem.g_engine[0].engine.angle.", "DP16KD", "generator_rams"),
    ("subsystem.g_engine[1].engine.angle.", "DP16KD", "generator_rams"),
    ("subsystem.g_engine[0].", None, "engine0"),
    ("subsystem.g_engine[1].", None, "engine1"),
    ("subsystem.host.", None, "host_rams"),
    ("subsystem.memory.", None, "memory_rams"),
    ("subsystem.trace.", None, "trace"),
]

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

counts = {name: 0 for name in REGIONS}
for cell_name, cell in ctx.cells:
    if cell.type not in ("MULT18X18D", "DP16KD"):
        continue
    for prefix, cell_type, region in RULES:
        if cell_name.startswith(prefix) and cell_type in (None, cell.type):
            ctx.constrainCellToRegion(cell_name, region)
            counts[region] += 1
            break

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
