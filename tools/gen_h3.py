#!/usr/bin/env python3
# writes the H3 hash rows used by rtl/common/upp_pkg.sv and doc/spec.rst
import random

rng = random.Random(0x7A3A)
rows = []
for bit in range(19):
    while True:
        row = rng.getrandbits(66)
        if bin(row).count("1") >= 28:
            break
    rows.append(row)

for bit, row in enumerate(rows):
    print(f"{bit:2d} 66'h{row:017x}")
