# ============================================================================
# top_bumps_25um_lattice.py    release 1.3's bump lattice in the plan
# ============================================================================

# Each rail on its own 50 um grid, VSS offset from VDD by 25 um in x and y:
# bumps of the two rails 35.4 um apart, closer than the requirements' pitch.
die = block.getDieArea()
scale = 1000 / block.getDbUnitsPerMicron()


def lattice(extent):
    count = (extent - 16000 - 2160) // 25000 + 1
    first = (extent - (count - 1) * 25000) // 2
    return [first + i * 25000 for i in range(count)]


columns = lattice(round(die.dx() * scale))
rows = lattice(round(die.dy() * scale))
plan["bumps"] = {"VDD": [[x, y] for i, x in enumerate(columns) for j, y in enumerate(rows) if i % 2 == 0 and j % 2 == 0],
                 "VSS": [[x, y] for i, x in enumerate(columns) for j, y in enumerate(rows) if i % 2 == 1 and j % 2 == 1]}
print(f"Plan given release 1.3's lattice: {len(plan['bumps']['VDD'])} VDD and {len(plan['bumps']['VSS'])} VSS bumps")
