#!/usr/bin/env python3
import argparse
import pathlib
import sys

parser = argparse.ArgumentParser(description="Slack of the SRAM paths in a sign-off run's timing tables.")
parser.add_argument("signoff", type=pathlib.Path, metavar="SIGNOFF_FOLDER")
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"macro_paths: {text}")


# path groups: name, check, selection of (endpoint, startpoint)
GROUPS = [
    ("hold at SRAM inputs", "hold", lambda end, start: "u_ram/" in end and "/clk" not in end),
    ("setup at SRAM inputs", "setup", lambda end, start: "u_ram/" in end and "/clk" not in end),
    ("read data, setup", "setup", lambda end, start: "u_ram/rd_out" in start),
    ("read data, hold", "hold", lambda end, start: "u_ram/rd_out" in start),
    ("chip enable into gates, setup", "setup", lambda end, start: "u_clock_gate.u_icg/ENA" in end),
    ("chip enable into gates, hold", "hold", lambda end, start: "u_clock_gate.u_icg/ENA" in end),
]

rows = []
for mode in ("func", "shift"):
    for corner in ("SS", "FF"):
        table = arguments.signoff / "timing" / mode / corner / "sta.tsv"
        if not table.is_file():
            fail(f"{table} not found")
        slacks = []
        for number, line in enumerate(table.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                fail(f"{table}:{number}: unparsed line")
            if fields[2] not in ("setup", "hold"):
                continue
            try:
                slack = float(fields[4]) * 1000
            except ValueError:
                fail(f"{table}:{number}: unparsed slack {fields[4]}")
            slacks.append((fields[2], slack, fields[5], fields[6]))
        if not slacks:
            fail(f"{table} holds no slack lines")
        for name, check, selected in GROUPS:
            found = [entry for entry in slacks if entry[0] == check and selected(entry[2], entry[3])]
            if not found:
                rows.append((mode, corner, name, "0", "-", "-"))
                continue
            worst = min(found, key=lambda entry: entry[1])
            rows.append((mode, corner, name, str(len(found)), f"{worst[1]:+.1f}", worst[2]))

if not any(row[2] == "hold at SRAM inputs" and row[3] != "0" for row in rows):
    fail("no SRAM input pin among the endpoints")

headers = ("mode", "corner", "paths", "endpoints", "worst ps", "worst endpoint")
widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print(rule)
