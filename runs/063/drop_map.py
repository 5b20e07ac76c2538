# trial: worst drop of cells, 20 um bins and macros from the voltage files of runs/047/ir.tcl (record 063)
#   python3 runs/063/drop_map.py OUT
import sys, csv, collections
d = sys.argv[1]
for net, ref in (("VDD", 0.7), ("VSS", 0.0)):
    worst_macro = {}
    cells = []
    for r in csv.DictReader(open(f"{d}/{net}.volt.csv")):
        v = float(r["Voltage"]); drop = abs(ref - v) * 1000
        name = r["Instance"]
        x = float(r["X location"]); y = float(r["Y location"])
        if name.endswith("u_macro"):
            worst_macro[name] = max(worst_macro.get(name, 0), drop)
        else:
            cells.append((drop, x, y, name))
    cells.sort(reverse=True)
    print(net, "worst cell %.1f mV at (%.1f, %.1f) %s" % cells[0])
    bins = collections.defaultdict(float)
    for drop, x, y, n in cells:
        k = (int(x // 20) * 20, int(y // 20) * 20)
        bins[k] = max(bins[k], drop)
    top = sorted(bins.items(), key=lambda t: -t[1])[:8]
    print("  worst 20 um bins:", ", ".join("(%d,%d) %.1f" % (k[0], k[1], v) for k, v in top))
    mac = sorted(worst_macro.items(), key=lambda t: -t[1])[:6]
    print("  worst macros:", ", ".join("%s %.1f" % m for m in mac))
