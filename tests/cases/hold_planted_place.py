# Keep the gate far from the flops, so the gated clock has a long fabric route.
PLACEMENT = {
    "late_clock_LUT4_Z": "X20/Y60/SLICEA.K0",
}

for name, cell in ctx.cells:
    if name in PLACEMENT:
        cell.setAttr("BEL", PLACEMENT[name])
        print(f"hold_planted_place: {name} at {PLACEMENT[name]}")
