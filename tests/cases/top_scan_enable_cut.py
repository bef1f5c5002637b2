# ============================================================================
# top_scan_enable_cut.py    one top scan cell loses its scan enable
# ============================================================================

for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        inst.findITerm("SE").disconnect()
        print(f"Disconnected SE of {inst.getName()}")
        break
