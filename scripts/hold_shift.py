#!/usr/bin/env python3
"""Hold slack moved by extraction, from two endpoint tables of scripts/hold_shift.tcl."""

import argparse
import csv
import sys

import numpy


def read_table(path):
    try:
        with open(path) as handle:
            rows = {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}
    except OSError as error:
        sys.exit("hold shift: %s" % error)
    if not rows:
        sys.exit("hold shift: %s has no endpoints" % path)
    return rows


def spread(values):
    if not len(values):
        return "count 0"
    points = numpy.percentile(values, [1, 5, 50, 95])
    return "min %6.1f  p1 %6.1f  p5 %6.1f  p50 %6.1f  p95 %6.1f  max %6.1f  count %d" % (
        min(values), points[0], points[1], points[2], points[3], max(values), len(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimated", help="table on placement estimates")
    parser.add_argument("extracted", help="table on extracted parasitics")
    parser.add_argument("--before-repair", help="table of the database before hold repair, for the margin sweep")
    parser.add_argument("--below", type=float, default=30.0, help="estimated slack limit, ps")
    parser.add_argument("--repair-margin", type=float, default=8.0, help="margin of the estimated table's hold repair, ps")
    parser.add_argument("--unchanged", action="store_true", help="only endpoints whose fan-in did not change")
    arguments = parser.parse_args()

    estimated = read_table(arguments.estimated)
    extracted = read_table(arguments.extracted)
    common = [name for name in estimated if name in extracted]
    if arguments.unchanged:
        changed = [name for name in common if extracted[name]["changed"] == "1"]
        common = [name for name in common if extracted[name]["changed"] != "1"]
        print("%d endpoints left out because their fan-in changed" % len(changed))
    print("%d endpoints in the estimated table, %d in the extracted one, %d matched by pin name"
          % (len(estimated), len(extracted), len(common)))
    selected = [name for name in common if float(estimated[name]["slack"]) < arguments.below]
    if not selected:
        sys.exit("hold shift: no matched endpoint below %.0f ps" % arguments.below)

    def delta(name, field):
        return float(extracted[name][field]) - float(estimated[name][field])

    # Slack change by endpoint kind
    print("\nextracted minus estimated hold slack (ps), endpoints below %.0f ps on estimates" % arguments.below)
    groups = [("all", selected)]
    for kind, label in (("si", "SI pins"), ("d", "D pins"), ("sram", "SRAM inputs"), ("other", "others"), ("port", "output ports")):
        groups.append((label, [name for name in selected if estimated[name]["kind"] == kind]))
    groups.append(("from an input port", [name for name in selected if estimated[name]["from_port"] == "1"]))
    groups.append(("from a register", [name for name in selected if estimated[name]["from_port"] != "1"]))
    for label, names in groups:
        print("  %-20s %s" % (label, spread([delta(name, "slack") for name in names])))

    # Clock and data
    print("\nparts of the change (ps), same endpoints")
    launch = numpy.array([delta(name, "launch_clock") for name in selected])
    capture = numpy.array([delta(name, "capture_clock") for name in selected])
    arrival = numpy.array([delta(name, "data_arrival") for name in selected])
    required = numpy.array([delta(name, "required") for name in selected])
    for label, values in (("launch clock", launch), ("capture clock", capture),
                          ("capture minus launch", capture - launch), ("data path", arrival - launch),
                          ("data arrival", arrival), ("required", required),
                          ("required minus capture", required - capture)):
        print("  %-22s %s" % (label, spread(values)))

    # Margin sweep
    # With margin M an endpoint that the repair lifted lands M - margin higher
    # or lower on estimates, and one that it did not touch keeps its slack or
    # is lifted to M. The change from extraction is taken as measured.
    if arguments.before_repair:
        before = read_table(arguments.before_repair)
        names = [name for name in common if name in before]
        print("\nmargin sweep over %d endpoints (%d not in the table before repair are left out)"
              % (len(names), len(common) - len(names)))
        print("  %6s %10s %10s %10s %12s" % ("margin", "below 0", "below -5", "below +5", "worst ps"))
        margin = arguments.repair_margin
        for sweep in range(0, 21, 2):
            predicted = []
            for name in names:
                slack = float(estimated[name]["slack"])
                if float(before[name]["slack"]) < margin:
                    slack = max(float(before[name]["slack"]), slack + sweep - margin)
                else:
                    slack = max(slack, sweep)
                predicted.append(slack + delta(name, "slack"))
            predicted = numpy.array(predicted)
            print("  %6d %10d %10d %10d %12.1f" % (sweep, (predicted < 0).sum(), (predicted < -5).sum(),
                                                    (predicted < 5).sum(), predicted.min()))

    worst = sorted(selected, key=lambda name: float(extracted[name]["slack"]))[:10]
    print("\nworst extracted endpoints")
    for name in worst:
        print("  %-60s %-5s est %6.1f  ext %6.1f  launch %+5.1f  capture %+5.1f  data %+5.1f" % (
            name, estimated[name]["kind"], float(estimated[name]["slack"]), float(extracted[name]["slack"]),
            delta(name, "launch_clock"), delta(name, "capture_clock"),
            delta(name, "data_arrival") - delta(name, "launch_clock")))


if __name__ == "__main__":
    main()
