#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def main():
    parser = argparse.ArgumentParser(description="Lists the macros of a DEF as CSV: instance, master, x, y, orientation.")
    parser.add_argument("def_file")
    parser.add_argument("--masters", default="fakeram7_.*|mcf_slice", help="regular expression of the masters to list")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = re.compile(args.masters)
    rows = []
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if not match or not masters.fullmatch(match.group(2)):
            continue
        name, master, x, y, orientation = match.groups()
        rows.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, ORIENTATIONS[orientation]))

    out = sys.stdout
    out.write("instance,master,x_um,y_um,orientation\n")
    for row in sorted(rows):
        out.write("%s,%s,%.3f,%.3f,%s\n" % row)


if __name__ == "__main__":
    main()
