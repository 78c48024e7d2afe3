#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

SUMMARY = None


def fail(reason):
    if SUMMARY:
        with open(SUMMARY, "w") as handle:
            handle.write(f"FAIL strict antenna: {reason}\n")
    sys.exit(f"antenna_strict: {reason}")


# DECK EDITS
# The kit's deck exempts every gate whose net holds a diode anywhere, even one that
# only a higher metal joins. The copy drops that flag and zeroes a ratio only where
# the net on which it is evaluated holds a diode.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def strict_deck(kit_deck, out_deck):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"'{old}' occurs {count} times in {kit_deck}, expected once")
        text = text.replace(old, new)
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{folder}'", text)
    if count != 1:
        fail(f"no single script_dir line in {kit_deck}")
    with open(out_deck, "w") as handle:
        handle.write(text)


def summarize(report, summary):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {report}: {error}")
    if root.tag != "report-database":
        fail(f"{report} is no KLayout report database")

    # One gate can appear under several rules (each cumulative sum above a layer).
    gates = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.iter("value")]
        if not values or not values[0].startswith("polygon:"):
            fail(f"item of {rule} without a polygon in {report}")
        sums = []
        for value in values[1:]:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if not match:
                fail(f"unparsed value '{value}' in {report}")
            if match.group(1).startswith("sum_"):
                sums.append(float(match.group(2)))
        key = (cell, values[0])
        worst = max(sums, default=0.0)
        rules = gates.setdefault(key, [0.0, set()])
        rules[0] = max(rules[0], worst)
        rules[1].add(rule)

    with open(summary, "w") as handle:
        for (cell, polygon), (worst, rules) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
            handle.write(f"gate {cell} {polygon} cumulative ratio {worst:.2f} rules {','.join(sorted(rules))}\n")
        verdict = "PASS" if not gates else "FAIL"
        worst = max((entry[0] for entry in gates.values()), default=0.0)
        handle.write(f"{verdict} strict antenna: {len(gates)} gates over the ratio, worst {worst:.2f}\n")
    return not gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="summarize this report database instead of running the deck")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    global SUMMARY
    summary = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary):
        os.remove(summary)
    SUMMARY = summary

    report = args.report
    if report is None:
        if not args.gds or not args.top or not os.path.isfile(args.gds):
            fail(f"missing GDS {args.gds}")
        kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
        deck = os.path.join(args.out, "antenna_strict.drc")
        strict_deck(kit_deck, deck)
        # The deck reads a relative report path against the layout's folder.
        report = os.path.abspath(os.path.join(args.out, "antenna.lyrdb"))
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
                   "-rd", f"report={report}"]
        with open(os.path.join(args.out, "klayout.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            fail(f"klayout exited {status}, see {args.out}/klayout.log")

    passed = summarize(report, summary)
    with open(summary) as handle:
        sys.stdout.write(handle.read())
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
