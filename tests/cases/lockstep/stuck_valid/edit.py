#!/usr/bin/env python3
"""Bad copy of the top's final netlist: the flop that synthesis shares between
u_output.conjugated_valid and u_reference.older_valid[3] takes a constant 0 in place of
received_valid, so that out_valid never rises in the netlist."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pattern = re.compile(r"(\\u_output\.conjugated_valid\$_DFF_PN0_\s*\((?:[^;]*?))\.D\(received_valid\)")
edited, count = pattern.subn(r"\1.D(1'b0)", text)
if count != 1:
    sys.exit(f"edit: {count} places found, not one")
open(target, "w").write(edited)
print("edit: u_output.conjugated_valid$_DFF_PN0_ D tied to 0")
