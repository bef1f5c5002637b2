# ============================================================================
# top_pin_unplaced.py    one top signal pin loses its placement
# ============================================================================

port = block.findBTerm("poly_valid")
for pin in port.getBPins():
    odb.dbBPin.destroy(pin)
print("Removed the pins of poly_valid")
