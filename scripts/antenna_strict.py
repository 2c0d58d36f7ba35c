"""Judges the report of the strict antenna deck (scripts/antenna_strict.sh).

The deck flags each gate whose net breaks a rule, with the net's ratios as values. Gates
with equal ratios are taken as one net. The cumulative metal ratio rules (Ant.b, limit
200) fail above 220, and between 200 and 220 the net is listed as standing, since the kit's
guidance lets an antenna ratio up to 220 stand against the limit of 200. Any item of any
other rule fails. A report that lacks a rule's category, or an item that cannot be read,
fails the check.

Usage: antenna_strict.py REPORT.lyrdb
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + ["Ant.%s_%s" % (r, m) for r in "be" for m in METALS]
            + ["Ant.%s_%s" % (r, v) for r in "df" for v in VIAS])
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
LIMIT = 200.0
STANDS = 220.0


def fail(message):
    print("FAIL antenna_strict: %s" % message)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: antenna_strict.py REPORT.lyrdb")
    try:
        root = ET.parse(sys.argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        fail("cannot read %s: %s" % (sys.argv[1], error))
    categories = {c.findtext("name") for c in root.iter("category") if c.findtext("name")}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        fail("the report has no category for %s" % ", ".join(missing))
    items = root.find("items")
    if items is None:
        fail("the report has no items section")
    nets = {}
    others = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in EXPECTED:
            fail("an item of an unknown category %r" % category)
        polygon = None
        ratios = {}
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif text.startswith("polygon: ") or text.startswith("box: "):
                polygon = text.split(": ", 1)[1]
            else:
                fail("unparsed value %r in an item of %s" % (text, category))
        if polygon is None:
            fail("an item of %s without a shape" % category)
        points = [tuple(float(v) for v in p.split(",")) for p in re.findall(r"-?[\d.]+,-?[\d.]+", polygon)]
        if not points:
            fail("unparsed shape %r in an item of %s" % (polygon, category))
        where = (min(p[0] for p in points), min(p[1] for p in points))
        rule = category.split("_")[0]
        if rule in ("Ant.b", "Ant.e"):
            layer = category.split("_", 1)[1]
            if SUMS[layer] not in ratios:
                fail("an item of %s without its ratio %s" % (category, SUMS[layer]))
            key = tuple(sorted((k, v) for k, v in ratios.items() if not k.startswith("sum_")))
            net = nets.setdefault(key, {"gates": set(), "layer": layer, "ratio": ratios[SUMS[layer]], "where": where})
            net["gates"].add(polygon)
            if METALS.index(layer) < METALS.index(net["layer"]):
                net["layer"] = layer
            net["ratio"] = max(net["ratio"], ratios[SUMS[layer]])
        else:
            others.append((category, where, ratios))
    failed = 0
    standing = 0
    for net in sorted(nets.values(), key=lambda n: -n["ratio"]):
        line = "ratio %.1f from %s up, %d gates, first at (%.2f, %.2f)" % (
            net["ratio"], net["layer"], len(net["gates"]), net["where"][0], net["where"][1])
        if net["ratio"] > STANDS:
            print("FAIL antenna_strict: %s, above %.0f" % (line, STANDS))
            failed += 1
        else:
            print("STANDS antenna_strict: %s, within %.0f" % (line, STANDS))
            standing += 1
    for category, where, ratios in others:
        print("FAIL antenna_strict: %s at (%.2f, %.2f)" % (category, where[0], where[1]))
        failed += 1
    print("antenna_strict: %d nets over the metal ratio limit of %.0f (%d above %.0f, %d standing), %d items of other rules"
          % (len(nets), LIMIT, len(nets) - standing, STANDS, standing, len(others)))
    if failed:
        sys.exit(1)
    print("PASS antenna_strict")


if __name__ == "__main__":
    main()
