#!/usr/bin/env python3
# usage: ir_top.py IR_DIR LIMITS.toml [VOLTS]
# Static drop at the top's own cells and SRAMs, read from the drop analysis
# of the top's sign-off run. The views are reported but not judged here,
# because that analysis feeds each view pin at one point in the middle of
# the pin, and the drop inside a view is judged in the view's own run.

import csv
import re
import sys
import tomllib
from pathlib import Path

BLOCK = re.compile(r"^u_view\d$")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: ir_top.py IR_DIR LIMITS.toml [VOLTS]")
    ir_dir = Path(sys.argv[1])
    volts = float(sys.argv[3]) if len(sys.argv) == 4 else 0.7
    passed = 0
    failed = 0

    def report(ok, name, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            passed += 1
        else:
            failed += 1

    limits = tomllib.loads(Path(sys.argv[2]).read_text())
    limit = limits.get("limits", {}).get("ir_drop_pct")
    if limit is None:
        sys.exit(f"ir_top: no limits.ir_drop_pct in {sys.argv[2]}")

    for net, nominal in (("VDD", volts), ("VSS", 0.0)):
        path = ir_dir / f"{net}.voltage.csv"
        if not path.is_file():
            report(False, f"{net}.input", f"no file {path}")
            continue
        worst = None
        views = []
        count = 0
        with path.open() as table:
            reader = csv.reader(table)
            header = next(reader, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                report(False, f"{net}.input", f"unexpected header {header} in {path}")
                continue
            bad = 0
            for row in reader:
                try:
                    instance, _, layer, x, y, voltage = row
                    drop = abs(float(voltage) - nominal) * 1000
                    place = (float(x), float(y))
                except ValueError:
                    bad += 1
                    continue
                count += 1
                if BLOCK.match(instance):
                    views.append((drop, instance, place))
                elif worst is None or drop > worst[0]:
                    worst = (drop, instance, place)
        if bad or worst is None:
            report(False, f"{net}.input", f"{bad} unparsed rows, {count} read from {path}")
            continue
        report(True, f"{net}.input", f"{count} instance terminals from {path}")
        drop, instance, (x, y) = worst
        percent = drop / (volts * 1000) * 100
        print(f"FIGURE ir_top_cells_{net}_pct {percent:.3f} %")
        report(percent <= limit, f"{net}.cells",
               f"{drop:.2f} mV ({percent:.3f}%) at {instance} ({x:.2f}, {y:.2f}), at most {limit}%")
        for drop, instance, (x, y) in sorted(views, key=lambda item: item[1]):
            print(f"view {net} {instance}: {drop:.2f} mV ({drop / (volts * 1000) * 100:.3f}%)"
                  f" at the point that feeds it ({x:.2f}, {y:.2f}), judged in the view's own run")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
