#!/usr/bin/env python3
"""Split the sign-off's power instance tables (power/instances.tsv) by cell group and by unit, one column a table."""
import argparse
import collections
import re


def group(cell, name):
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if cell.startswith("RM_"):
        return "banks"
    if cell == "sg13g2_slgcp_1":
        return "clock gates"
    if re.match(r"(clk|clkbuf|eco_clock)", name):
        return "clock buffers"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "flops"
    if re.match(r"sg13g2_(buf|dlygate|dly)", cell):
        return "buffers and delay cells"
    return "logic"


def unit(name):
    match = re.match(r"u_core/(u_[a-z]+_?[a-z0-9]*)", name)
    if not match:
        if re.match(r"(clk|clkbuf)", name):
            return "clock tree"
        if "pad" in name:
            return "pads"
        return "top level (repair, spares, ties)"
    found = match.group(1)
    if found.startswith("u_bank"):
        return "banks"
    if found.startswith("u_cg"):
        return "clock tree"
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="LABEL=instances.tsv")
    arguments = parser.parse_args()

    columns = []
    for argument in arguments.tables:
        label, path = argument.split("=", 1)
        by_group = collections.Counter()
        by_unit = collections.Counter()
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:2] != ["instance", "cell"] or "total_w" not in header:
                raise SystemExit(f"{path}: header {header} is not instance, cell, ..., total_w")
            total = header.index("total_w")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                milliwatts = float(fields[total]) * 1e3
                by_group[group(fields[1], fields[0])] += milliwatts
                by_unit[unit(fields[0])] += milliwatts
        columns.append((label, by_group, by_unit))

    for index, title in ((1, "group"), (2, "unit")):
        keys = set().union(*[column[index] for column in columns])
        keys = sorted(keys, key=lambda key: -columns[-1][index][key])
        print(f"{'mW by ' + title:34s}" + "".join(f"{column[0]:>14s}" for column in columns))
        for key in keys:
            print(f"{key:34s}" + "".join(f"{column[index][key]:14.2f}" for column in columns))
        print(f"{'total':34s}" + "".join(f"{sum(column[index].values()):14.2f}" for column in columns))
        print()


if __name__ == "__main__":
    main()
