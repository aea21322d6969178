#!/usr/bin/env python3
# ==============================================================================
# lane_doc.py    Converter lane datasheet from the lane table reports
# ==============================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

CORNERS = {"slow": "slow corner (1.08 V, 125 C)", "fast": "fast corner (1.32 V, -40 C)"}
TITLES = {"slow": "Slow Corner", "fast": "Fast Corner"}
NUMBER = r"-?\d+\.\d+"
ADC_COLUMNS = "lane edge setup hold data_late clk_early data_early clk_late skew_late skew_early".split()
DAC_COLUMNS = "lane setup hold out_late out_early offset_late offset_early load_pf".split()

# Report values carry three decimals, and the table judges the unrounded
# figure, so a printed value this close to its limit follows the report.
ROUNDING = 0.0005


class ReportError(Exception):
    pass


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def parse_report(path, corner):
    if not path.is_file():
        raise ReportError(f"{path}: no such report")
    report = {"path": path, "adc": {}, "adc_spread": {}, "dac": {}, "dac_spread": {}, "failures": []}
    section = "head"

    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue

        if section == "head":
            if match := re.fullmatch(r"Lane table, (\w+) corner", line):
                if match.group(1) != corner:
                    raise ReportError(f"{where}: report of the {match.group(1)} corner, expected {corner}")
                report["corner"] = corner
            elif match := re.fullmatch(r"Database:\s+(\S+)", line):
                report["database"] = match.group(1)
            elif match := re.fullmatch(r"Parasitics:\s+(.+)", line):
                report["parasitics"] = match.group(1)
            elif re.fullmatch(r"Clocks:\s+propagated", line):
                report["clocks"] = "propagated"
            elif match := re.fullmatch(rf"Limits:\s+ADC setup and hold slack ({NUMBER}) ns min, "
                                       rf"spreads ({NUMBER}) ns max", line):
                report["slack_limit"], report["spread_limit"] = map(float, match.groups())
            elif match := re.fullmatch(rf"ADC capture against adc_dco\. Slack is against ({NUMBER}) ns "
                                       r"of valid data each side of the edge at the pins\.", line):
                report["adc_valid"] = float(match.group(1))
                section = "adc"
            else:
                raise ReportError(f"{where}: cannot parse the heading line: {line}")
            continue

        if section == "adc":
            fields = line.split()
            if line.startswith("Skew is the pin-to-flop data delay"):
                pass
            elif fields == ADC_COLUMNS:
                report["adc_header"] = True
            elif match := re.fullmatch(r"adc_d\[(\d+)\]\s+(rise|fall)" + rf"(\s+{NUMBER})" * 8, line):
                key = (int(match.group(1)), match.group(2))
                if key in report["adc"]:
                    raise ReportError(f"{where}: second row for adc_d[{key[0]}] {key[1]}")
                report["adc"][key] = dict(zip(ADC_COLUMNS[2:], map(float, fields[2:])))
            elif match := re.fullmatch(rf"ADC (rise|fall)-edge skew spread, (late|early)\s+({NUMBER}) ns, "
                                       r"from (\S+) to (\S+)", line):
                edge, kind, width, low, high = match.groups()
                report["adc_spread"][(edge, kind)] = (float(width), low, high)
            elif line.startswith("DAC launch on conv_clk"):
                section = "dac"
            else:
                raise ReportError(f"{where}: cannot parse the ADC line: {line}")
            continue

        if section == "dac":
            fields = line.split()
            if line.startswith("Clock-to-out counts from") or line.startswith("for dac_dci it is"):
                pass
            elif fields == DAC_COLUMNS:
                report["dac_header"] = True
            elif match := re.fullmatch(r"dac_d\[(\d+)\]" + rf"(\s+{NUMBER})" * 7, line):
                lane = int(match.group(1))
                if lane in report["dac"]:
                    raise ReportError(f"{where}: second row for dac_d[{lane}]")
                report["dac"][lane] = dict(zip(DAC_COLUMNS[1:], map(float, fields[1:])))
            elif match := re.fullmatch(rf"dac_dci\s+-\s+-\s+({NUMBER})\s+({NUMBER})\s+-\s+-\s+({NUMBER})", line):
                report["dci"] = dict(zip(("out_late", "out_early", "load_pf"), map(float, match.groups())))
            elif match := re.fullmatch(rf"DAC clock-to-out spread, (late|early)\s+({NUMBER}) ns, "
                                       r"from (\S+) to (\S+)", line):
                kind, width, low, high = match.groups()
                report["dac_spread"][kind] = (float(width), low, high)
            elif line.startswith("FAIL "):
                report["failures"].append((where, line[5:]))
                section = "verdict"
            elif line.startswith("LANE TABLE "):
                section = "verdict"
                parse_verdict(report, line, where, corner)
            else:
                raise ReportError(f"{where}: cannot parse the DAC line: {line}")
            continue

        if line.startswith("FAIL ") and "verdict" not in report:
            report["failures"].append((where, line[5:]))
        elif line.startswith("LANE TABLE ") and "verdict" not in report:
            parse_verdict(report, line, where, corner)
        else:
            raise ReportError(f"{where}: cannot parse the line after the tables: {line}")

    check_complete(report)
    return report


def parse_verdict(report, line, where, corner):
    match = re.fullmatch(rf"LANE TABLE (PASS|FAIL) {corner}(?:, (\d+) misses)?", line)
    if not match or (match.group(1) == "FAIL") != (match.group(2) is not None):
        raise ReportError(f"{where}: cannot parse the verdict: {line}")
    report["verdict"] = match.group(1)
    if int(match.group(2) or 0) != len(report["failures"]):
        raise ReportError(f"{where}: verdict counts {match.group(2) or 0} misses, "
                          f"the report lists {len(report['failures'])}")


def check_complete(report):
    path = report["path"]
    for key, section in [("corner", "title line"), ("database", "Database line"),
                         ("parasitics", "Parasitics line"), ("clocks", "Clocks line"),
                         ("slack_limit", "Limits line"), ("adc_valid", "ADC section"),
                         ("adc_header", "ADC column heading"), ("dac_header", "DAC section"),
                         ("dci", "dac_dci row"), ("verdict", "LANE TABLE verdict")]:
        if key not in report:
            raise ReportError(f"{path}: no {section}")
    missing = [f"adc_d[{lane}] {edge}" for lane in range(12) for edge in ("rise", "fall")
               if (lane, edge) not in report["adc"]]
    missing += [f"dac_d[{lane}]" for lane in range(12) if lane not in report["dac"]]
    missing += [f"ADC {edge}-edge spread {kind}" for edge in ("rise", "fall") for kind in ("late", "early")
                if (edge, kind) not in report["adc_spread"]]
    missing += [f"DAC spread {kind}" for kind in ("late", "early") if kind not in report["dac_spread"]]
    if missing:
        raise ReportError(f"{path}: no row for {', '.join(missing)}")


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def failure_keys(report):
    keys = set()
    for where, text in report["failures"]:
        if match := re.match(r"adc_d\[(\d+)\] (rise|fall)-edge (setup|hold) slack ", text):
            keys.add(("adc", int(match.group(1)), match.group(2), match.group(3)))
        elif match := re.match(r"ADC (rise|fall)-edge spread (late|early) ", text):
            keys.add(("adc_spread", match.group(1), match.group(2)))
        elif match := re.match(r"DAC spread (late|early) ", text):
            keys.add(("dac_spread", match.group(1)))
        else:
            raise ReportError(f"{where}: cannot parse the failure: FAIL {text}")
    return keys


def judge(report, key, value, limit, at_least):
    """Judge a value that the lane table judges too, and insist that both agree."""
    passes = value >= limit if at_least else value <= limit
    reported = key not in report["failed"]
    if passes != reported:
        if abs(value - limit) > ROUNDING:
            raise ReportError(f"{report['path']}: {' '.join(map(str, key))} at {value:.3f} ns against "
                              f"{limit} ns disagrees with the report's own verdict")
        passes = reported
    return passes


def assess(report):
    report["failed"] = failure_keys(report)
    slack_limit, spread_limit = report["slack_limit"], report["spread_limit"]

    for (lane, edge), row in report["adc"].items():
        row["pass"] = all([judge(report, ("adc", lane, edge, check), row[check], slack_limit, True)
                           for check in ("setup", "hold")])
    for (edge, kind), spread in list(report["adc_spread"].items()):
        passes = judge(report, ("adc_spread", edge, kind), spread[0], spread_limit, False)
        report["adc_spread"][(edge, kind)] = (*spread, passes)

    # The lane table leaves the DAC window to sign-off, so its slack is
    # judged here alone.
    for row in report["dac"].values():
        row["pass"] = row["setup"] >= 0.0 and row["hold"] >= 0.0
    for kind, spread in list(report["dac_spread"].items()):
        passes = judge(report, ("dac_spread", kind), spread[0], spread_limit, False)
        report["dac_spread"][kind] = (*spread, passes)

    report["pass"] = (all(row["pass"] for row in report["adc"].values())
                      and all(row["pass"] for row in report["dac"].values())
                      and all(spread[3] for spread in report["adc_spread"].values())
                      and all(spread[3] for spread in report["dac_spread"].values()))


# ------------------------------------------------------------------------------
# Document
# ------------------------------------------------------------------------------

def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(text):
    return textwrap.wrap(text, 79) + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def verdict(passes):
    return "pass" if passes else "fail"


def ns(value):
    return f"{value:.3f}"


def summary(reports):
    rows = []
    for corner, report in reports.items():
        adc = report["adc"].values()
        dac = report["dac"].values()
        rows.append([corner.capitalize(),
                     ns(min(row["setup"] for row in adc)), ns(min(row["hold"] for row in adc)),
                     ns(max(spread[0] for spread in report["adc_spread"].values())),
                     ns(min(row["setup"] for row in dac)), ns(min(row["hold"] for row in dac)),
                     ns(max(spread[0] for spread in report["dac_spread"].values())),
                     verdict(report["pass"])])
    return rows


def write_document(reports, run, commit):
    slow = reports["slow"]
    databases = {report["database"] for report in reports.values()}
    if len(databases) != 1:
        raise ReportError(f"the reports name different databases: {', '.join(sorted(databases))}")
    limits = {(report["slack_limit"], report["spread_limit"], report["adc_valid"]) for report in reports.values()}
    if len(limits) != 1:
        raise ReportError("the reports give different limits")
    slack_limit, spread_limit, adc_valid = limits.pop()
    preview = any(report["parasitics"].startswith("estimated") for report in reports.values())

    title = "richmond-ocr Converter Lane Timing"
    lines = [".. " + "=" * 76,
             ".. lanes.rst    Generated by scripts/lane_doc.py and must not be edited by hand",
             ".. " + "=" * 76, "",
             "=" * len(title), title, "=" * len(title), ""]

    lines += heading("1 Summary", "=")
    lines += paragraph("The ADC and DAC lanes of richmond_chip are timed at their pins, one corner per "
                       "session with propagated clocks, on the database and parasitics listed below. "
                       f"The tables were generated from {run} at commit {commit}.")
    if preview:
        lines += paragraph("The parasitics are estimated from placement, before the clock tree is built, "
                           "so the insertion, skew and slack below are a preview and not those of the "
                           "routed chip.")
    lines += paragraph("The source of the tables is given below.")
    lines += table(["Item", "Value"],
                   [["Run", run], ["Commit", commit], ["Database", slow["database"]]]
                   + [[f"Parasitics, {corner}", report["parasitics"]] for corner, report in reports.items()])
    lines += paragraph("The worst figures of each corner are given below in ns, against a slack of at "
                       f"least {slack_limit} ns for every ADC capture, no negative slack in the DAC "
                       f"window and a spread of at most {spread_limit} ns.")
    lines += table(["Corner", "ADC setup", "ADC hold", "ADC spread", "DAC setup", "DAC hold",
                    "DAC spread", "Result"], summary(reports))

    lines += heading("2 ADC Capture", "=")
    lines += paragraph(f"Data is valid {adc_valid} ns before and after each adc_dco edge at the pins. "
                       "I is captured on the rising edge and Q on the falling edge, and every lane "
                       f"must keep {slack_limit} ns of setup and hold slack on both. The skew of a "
                       "lane is its pin-to-flop data delay less the DCO insertion at its capture "
                       "flop, read with late data and early clock (late) and the reverse (early). "
                       f"Across the twelve lanes it may spread by at most {spread_limit} ns on each "
                       "edge.")
    for number, (corner, report) in enumerate(reports.items(), 1):
        lines += heading(f"2.{number} {TITLES[corner]}", "-")
        lines += paragraph(f"The captures at the {CORNERS[corner]} are listed below in ns.")
        rows = []
        for lane in range(12):
            for edge in ("rise", "fall"):
                row = report["adc"][(lane, edge)]
                rows.append([f"adc_d[{lane}]", edge, ns(row["setup"]), ns(row["hold"]),
                             ns(row["skew_late"]), ns(row["skew_early"]), verdict(row["pass"])])
        lines += table(["Lane", "Edge", "Setup", "Hold", "Skew, late", "Skew, early", "Result"], rows)
        lines += paragraph(f"The spread of the skew across the lanes at the {CORNERS[corner]} is "
                           "given below in ns.")
        rows = [[edge, kind, ns(width), f"{low} to {high}", verdict(passes)]
                for (edge, kind), (width, low, high, passes) in report["adc_spread"].items()]
        lines += table(["Edge", "Skew", "Spread", "Lanes", "Result"], rows)

    lines += heading("3 DAC Launch", "=")
    lines += paragraph("The DAC words are launched on the rising edge of conv_clk and dac_dci on its "
                       "falling edge, through the same pad type. Setup and hold are the slack of each "
                       "lane at its pin, into the load given in the table, against the window that the "
                       "functional constraints set around each dac_dci edge (Interface Specification, "
                       "section 2.4), and a lane passes with no negative slack. Clock-to-out counts "
                       "from the launching conv_clk edge at its pin to the lane's pin, and for dac_dci "
                       "it is the forwarded clock's latency. Across the lanes and dac_dci it may "
                       f"spread by at most {spread_limit} ns.")
    for number, (corner, report) in enumerate(reports.items(), 1):
        lines += heading(f"3.{number} {TITLES[corner]}", "-")
        lines += paragraph(f"The lanes at the {CORNERS[corner]} are listed below in ns and pF.")
        rows = []
        for lane in range(12):
            row = report["dac"][lane]
            rows.append([f"dac_d[{lane}]", ns(row["setup"]), ns(row["hold"]), ns(row["out_late"]),
                         ns(row["out_early"]), ns(row["load_pf"]), verdict(row["pass"])])
        dci = report["dci"]
        rows.append(["dac_dci", "--", "--", ns(dci["out_late"]), ns(dci["out_early"]), ns(dci["load_pf"]), "--"])
        lines += table(["Lane", "Setup", "Hold", "Clock-to-out, late", "Clock-to-out, early", "Load",
                        "Result"], rows)
        lines += paragraph(f"The clock-to-out spread at the {CORNERS[corner]} is given below in ns.")
        rows = [[kind, ns(width), f"{low} to {high}", verdict(passes)]
                for kind, (width, low, high, passes) in report["dac_spread"].items()]
        lines += table(["Clock-to-out", "Spread", "Lanes", "Result"], rows)

    return "\n".join(lines).rstrip() + "\n"


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the converter lane datasheet from the lane table reports.")
    parser.add_argument("--slow", type=Path, required=True, help="lane table report of the slow corner")
    parser.add_argument("--fast", type=Path, required=True, help="lane table report of the fast corner")
    parser.add_argument("--run", required=True, help="name of the run that made the database")
    parser.add_argument("--commit", required=True, help="commit of that run")
    parser.add_argument("--out", type=Path, default=Path("doc/lanes.rst"))
    arguments = parser.parse_args()

    if not arguments.run.strip() or not arguments.commit.strip():
        print("lane_doc: the run name and the commit must not be empty", file=sys.stderr)
        return 1

    try:
        reports = {"slow": parse_report(arguments.slow, "slow"), "fast": parse_report(arguments.fast, "fast")}
        for report in reports.values():
            assess(report)
        text = write_document(reports, arguments.run.strip(), arguments.commit.strip())
    except ReportError as error:
        print(f"lane_doc: {error}", file=sys.stderr)
        return 1

    arguments.out.write_text(text)
    passes = all(report["pass"] for report in reports.values())
    print(f"lane_doc: wrote {arguments.out}, {'every row passes' if passes else 'rows fail'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
