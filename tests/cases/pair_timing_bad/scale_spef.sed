# Parasitics of one copy with eight times the resistance and capacitance of every wire
s/^\*C_UNIT 1 /*C_UNIT 8 /
s/^\*R_UNIT 1 /*R_UNIT 8 /
