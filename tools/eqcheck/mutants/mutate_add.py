#!/usr/bin/env python3
# ==============================================================================
# mutate_add.py  Write a mutated copy of the adder
# ==============================================================================
"""Usage: mutate_add.py MUTANT ADDER.sv > OUT.sv

MUTANT is one of:
  load_always   the sum, sum plus one and nines registers load in every cycle
  plus1_next    bit 0 of digit 10's plus-one inverted in the carry-in-1 sum plus one
  plus1_sum     bit 0 of digit 10's plus-one inverted in the carry-in-1 sum
"""

import sys

# Each mutant is one edit, and the text it replaces must occur exactly once
EDITS = {
    "load_always": (
        "    if (in_valid) begin\n      out_sum    <=",
        "    if (1'b1) begin\n      out_sum    <=",
    ),
    "plus1_next": (
        "(nines_below[i] ? digit_plus2[i] : digit_plus1[i])",
        "(nines_below[i] ? digit_plus2[i] : digit_plus1[i] ^ 4'(i == 10))",
    ),
    "plus1_sum": (
        "candidate[1][i]   = carry[1][i] ? digit_plus1[i] : digit_plus0[i];",
        "candidate[1][i]   = carry[1][i] ? digit_plus1[i] ^ 4'(i == 10) : digit_plus0[i];",
    ),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in EDITS:
        sys.exit(__doc__)
    mutant, path = sys.argv[1], sys.argv[2]
    text = open(path).read()

    old, new = EDITS[mutant]
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate_add: {mutant}: {count} matches in {path}, expected 1")

    sys.stdout.write(text.replace(old, new))


if __name__ == "__main__":
    main()
