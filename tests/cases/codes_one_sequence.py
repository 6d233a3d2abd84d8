# Prints the codes of one m-sequence taken in consecutive bit pairs,
# v = 2 u(2 n) + u(2 n + 1) for chip n = 28 b + t, u from x^11 + x^2 + 1 with
# all ones in u(0) to u(10). These codes match the field 509 symbols away at
# up to 60% of a full match, so scripts/code_check.py must reject them.
bits = [1] * 11
while len(bits) < 2 * 33 * 28:
    bits.append(bits[-9] ^ bits[-11])
for block in range(33):
    print("".join(str(2 * bits[2 * (28 * block + t)] + bits[2 * (28 * block + t) + 1]) for t in range(28)))
