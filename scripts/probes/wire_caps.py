#!/usr/bin/env python3
"""Ratio of estimated to extracted wire capacitance by net type and length."""
import statistics
import sys

BINS = ((0, 10), (10, 30), (30, 80), (80, 200), (200, 2000))

rows = []
with open(sys.argv[1]) as table:
    for line in table:
        name, kind, span, estimate, extracted = line.split()
        if estimate == "NA" or extracted == "NA" or float(extracted) <= 0:
            sys.exit(f"unusable line: {line.strip()}")
        rows.append((kind, float(span), float(estimate), float(extracted)))
if not rows:
    sys.exit("no nets")

print(f"{'type':7} {'span (um)':>10} {'nets':>6} {'estimate':>10} {'extracted':>10} {'sum ratio':>9} {'median':>7}")
for kind in ("CLOCK", "SIGNAL"):
    for low, high in BINS:
        chosen = [(e, x) for k, s, e, x in rows if k == kind and low <= s < high]
        if not chosen:
            continue
        estimate = sum(e for e, x in chosen)
        extracted = sum(x for e, x in chosen)
        median = statistics.median(e / x for e, x in chosen)
        print(f"{kind:7} {low:>4}-{high:<5} {len(chosen):6} {estimate:10.1f} {extracted:10.1f} {estimate / extracted:9.2f} {median:7.2f}")
