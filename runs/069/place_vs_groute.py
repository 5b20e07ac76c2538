# summary of the CSV of runs/069/place_vs_groute_probe.tcl: wire capacitance of the placement
# estimate against the global-route estimate, by the net's half perimeter, signal and clock nets
# python3 runs/069/place_vs_groute.py build/p098/net_rc.csv
import collections
import csv
import sys

bins = [0, 2, 5, 10, 20, 50, 100, 200]
sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
clock = [0, 0.0, 0.0]
with open(sys.argv[1]) as table:
    for row in csv.DictReader(table):
        place = float(row["place_cap"]) * 1e15
        route = float(row["route_cap"]) * 1e15
        if row["type"] == "CLOCK":
            clock[0] += 1
            clock[1] += place
            clock[2] += route
            continue
        perimeter = float(row["width_um"]) + float(row["height_um"])
        low = max(edge for edge in bins if perimeter >= edge)
        entry = sums[low]
        entry[0] += 1
        entry[1] += perimeter
        entry[2] += place
        entry[3] += route

print("signal nets by half perimeter (um), wire capacitance in fF")
print(f"{'from':>5} {'nets':>7} {'perimeter':>10} {'placement':>10} {'route':>10} {'ratio':>6}")
long_place = long_route = 0.0
for low in sorted(sums):
    nets, perimeter, place, route = sums[low]
    print(f"{low:>5} {nets:>7d} {perimeter:>10.0f} {place:>10.0f} {route:>10.0f} {route / place:>6.2f}")
    if low >= 20:
        long_place += place
        long_route += route
print(f"signal nets of 20 um and more: ratio {long_route / long_place:.3f}")
print(f"clock nets {clock[0]}: placement {clock[1]:.0f} fF, route {clock[2]:.0f} fF, ratio {clock[2] / clock[1]:.3f}")
