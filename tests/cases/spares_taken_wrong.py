# ============================================================================
# spares_taken_wrong.py    a spare in use that the taken list omits
# ============================================================================

# spare_00_nand2_0 drives the A input of spare_00_inv_0 on a new net, while
# the list (spares_taken_wrong.txt) names spare_00_nand2_1, which is free
nand = block.findInst("spare_00_nand2_0")
inverter = block.findInst("spare_00_inv_0")
tie = inverter.findITerm("A").getNet()
net = odb.dbNet_create(block, "damage_taken")

for held in (nand, inverter, tie):
    held.setDoNotTouch(False)
inverter.findITerm("A").disconnect()
inverter.findITerm("A").connect(net)
nand.findITerm("Y").connect(net)
for held in (nand, inverter, tie):
    held.setDoNotTouch(True)
