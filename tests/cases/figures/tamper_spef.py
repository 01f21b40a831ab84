#!/usr/bin/env python3
# ============================================================================
# tamper_spef.py : a SPEF whose first net no longer sums to its stated total
# ============================================================================
# usage: tamper_spef.py IN OUT
# Triples the first capacitor of the first net, so that the net's *D_NET
# total no longer matches its capacitors. Fails when there is none to change.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
tampered, count = re.subn(r"(\*CAP\n1 \S+ )(\S+)",
                          lambda m: m[1] + f"{3 * float(m[2]) + 1e-4:g}", text, count=1)
if count != 1:
    sys.exit(f"tamper_spef: no capacitor to change in {source}")
open(target, "w").write(tampered)
