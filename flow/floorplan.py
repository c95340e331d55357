# ===========================================================================
# floorplan.py
# Block RAM rows of the builders and ordering buffers
# ===========================================================================
# Run by nextpnr-ecp5 with --pre-place. Two cluster builders and two
# ordering buffers take each of the four block RAM rows, one of each in
# either half of the row, so the builders do not crowd the two lower rows.
# Only the block RAMs are constrained; the logic follows them.

RAM_ROWS = [22, 46, 70, 82]
HALVES   = [(0, 62), (63, 125)]

def place_rams(prefix, region, x0, x1, row):
    ctx.createRectangularRegion(region, x0, row, x1, row)
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type == "DP16KD":
            ctx.constrainCellToRegion(name, region)

for unit in range(8):
    row = RAM_ROWS[unit // 2]
    x0, x1 = HALVES[unit % 2]
    place_rams("g_builder[%d]." % unit, "builder%d" % unit, x0, x1, row)
    x0, x1 = HALVES[1 - unit % 2]
    place_rams("g_order[%d]." % unit, "order%d" % unit, x0, x1, row)
