#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py   Summaries of flat timing and port clocks
# -----------------------------------------------------------------------------

import argparse
import json
import statistics
import sys
from collections import defaultdict
from pathlib import Path


class ReportError(Exception):
    pass


# =============================================================================
# Timing reports
# =============================================================================


def pairs(words, names):
    fields = dict(zip(words[0::2], words[1::2]))
    if len(words) != 2 * len(names) or list(fields) != names:
        raise ValueError(f"expected {' '.join(names)}")
    return fields


def read_timing(path, level, mode, corner, tiles):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path}: ends early, the session did not finish")

    session = {"mode": mode, "corner": corner, "parasitics": {}, "libraries": [],
               "paths": {"setup": [], "hold": []}}
    for line in lines:
        words = line.split("\t") if line.startswith("path\t") else line.split()
        kind = words[0]
        try:
            if kind == "session":
                fields = pairs(words[1:], ["level", "mode", "corner", "top", "tiles"])
                if (fields.get("level"), fields.get("mode"), fields.get("corner")) != (level, mode, corner):
                    raise ReportError(f"{path}: holds {line!r}, not {level} {mode} {corner}")
                session["tiles"] = int(fields["tiles"])
            elif kind == "library":
                session["libraries"].append(words[1])
            elif kind == "parasitics":
                session["parasitics"][words[1]] = words[2]
            elif kind == "annotation":
                fields = pairs(words[1:], ["unannotated", "partial"])
                session["unannotated"] = int(fields["unannotated"])
                session["partial"] = int(fields["partial"])
            elif kind in ("setup", "hold"):
                fields = pairs(words[1:], ["wns", "tns", "violations"])
                session[kind] = {"wns": float(fields["wns"]), "tns": float(fields["tns"]),
                                 "violations": int(fields["violations"])}
            elif kind == "path":
                check, rank, slack, start, end, crosses, domains = words[1:]
                if check not in ("setup", "hold") or crosses not in ("yes", "no"):
                    raise ValueError("not a path line")
                session["paths"][check].append({
                    "rank": int(rank), "slack": float(slack), "start": start, "end": end,
                    "crosses": crosses == "yes", "domains": domains})
            elif kind == "runtime":
                fields = pairs(words[1:], ["seconds", "peak_kb"])
                session["seconds"] = int(fields["seconds"])
                session["peak_kb"] = int(fields["peak_kb"]) if fields["peak_kb"].isdigit() else None
            elif kind != "end":
                raise ValueError("unknown line")
        except (IndexError, ValueError, KeyError) as error:
            raise ReportError(f"{path}: cannot read {line!r} ({error})") from error

    for key in ("tiles", "setup", "hold", "unannotated", "seconds"):
        if key not in session:
            raise ReportError(f"{path}: no {key} line")
    if session["tiles"] != tiles:
        raise ReportError(f"{path}: {session['tiles']} tile instances timed, {tiles} expected")
    if len(session["parasitics"]) != tiles + 1:
        raise ReportError(f"{path}: parasitics read for {len(session['parasitics'])} parts, {tiles + 1} expected")
    if not session["libraries"]:
        raise ReportError(f"{path}: no library read")
    for check in ("setup", "hold"):
        if not session["paths"][check]:
            raise ReportError(f"{path}: no {check} path listed")
    return session


def negatives(session):
    found = []
    for check in ("setup", "hold"):
        if session[check]["wns"] < 0:
            found.append(f"{session['mode']} {session['corner']} {check} WNS {session[check]['wns']:.1f} ps, "
                         f"TNS {session[check]['tns']:.1f} ps, {session[check]['violations']} endpoints")
    return found


def spef_source(session):
    files = set(session["parasitics"].values())
    if all("/signoff/" in name for name in files):
        return "sign-off"
    if all(name.endswith("6_final.spef") for name in files):
        return "flow"
    return "mixed"


def write_timing(sessions, out, report_only):
    text = []
    text.append("Flat timing of xbar_core with every tile instance read from the tile's final netlist")
    text.append("")
    text.append(f"{'mode':<12}{'corner':<8}{'setup WNS':>10}{'TNS':>11}{'ends':>6}"
                f"{'hold WNS':>10}{'TNS':>11}{'ends':>6}  {'SPEF':<9}{'time':>6}{'peak':>9}")
    for session in sessions:
        peak = f"{session['peak_kb'] / 1048576:.1f} GB" if session.get("peak_kb") else "unknown"
        text.append(f"{session['mode']:<12}{session['corner']:<8}"
                    f"{session['setup']['wns']:>10.1f}{session['setup']['tns']:>11.1f}{session['setup']['violations']:>6}"
                    f"{session['hold']['wns']:>10.1f}{session['hold']['tns']:>11.1f}{session['hold']['violations']:>6}"
                    f"  {spef_source(session):<9}{session['seconds']:>5}s{peak:>9}")
    text.append("")
    text.append("Times are in ps. Parasitics read in each session:")
    for session in sessions:
        top = next(iter(session["parasitics"].values()))
        tile = list(session["parasitics"].values())[-1]
        text.append(f"  {session['mode']} {session['corner']}: top {top}, tiles {tile} "
                    f"({session['unannotated']} drivers unannotated)")

    for session in sessions:
        for check in ("setup", "hold"):
            text.append("")
            text.append(f"Worst {check} paths, {session['mode']} at the {session['corner']} corner")
            text.append(f"{'':>3}{'slack':>9}  {'crosses':<8}{'domains':<18}start -> end")
            for path in session["paths"][check]:
                text.append(f"{path['rank']:>3}{path['slack']:>9.1f}  {('yes' if path['crosses'] else 'no'):<8}"
                            f"{path['domains']:<18}{path['start']} -> {path['end']}")

    misses = [miss for session in sessions for miss in negatives(session)]
    text.append("")
    if misses:
        verdict = "FLAT TIMING FAIL" + (" (report only)" if report_only else "")
        text.append(f"{verdict}: negative slack in {len(misses)} checks")
        text.extend(f"  {miss}" for miss in misses)
    else:
        text.append("FLAT TIMING PASS: no negative slack in any mode or corner")

    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    (out / "summary.json").write_text(json.dumps({"sessions": sessions, "misses": misses}, indent=1) + "\n")
    print("\n".join(text))
    return misses


# =============================================================================
# Clock reports
# =============================================================================


def read_clocks(path, level, mode, corner):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path}: ends early, the session did not finish")
    data = {"registers": defaultdict(dict), "ports": defaultdict(set), "port_count": defaultdict(set),
            "portless": [], "tile_pins": {}, "clock_pins": {}, "untimed": [], "periods": {},
            "slews": defaultdict(list)}
    for line in lines[:-1]:
        words = line.split("\t")
        try:
            if words[0] == "session":
                fields = words[1].split()
                if fields[1] != level or fields[3] != mode or fields[5] != corner:
                    raise ReportError(f"{path}: holds {line!r}, not {level} {mode} at {corner}")
            elif words[0] == "clock":
                data["periods"][words[1]] = float(words[2])
            elif words[0] == "reg":
                data["registers"][words[1]][words[2]] = float(words[3])
                data["slews"][words[1]].append((float(words[4]), words[2]))
            elif words[0] == "sink":
                data["slews"][words[1]].append((float(words[3]), words[2]))
            elif words[0] == "port":
                data["ports"][(words[1], words[2])].add(words[4])
                data["port_count"][(words[1], words[2])].add(words[3])
            elif words[0] == "portless":
                data["portless"].append((words[1], words[2], words[3]))
                data["port_count"][(words[1], words[2])].add(words[3])
            elif words[0] == "clockpin":
                data["clock_pins"][words[1]] = (words[2], float(words[3]))
            elif words[0] == "tileclk":
                data["tile_pins"][words[1]] = (words[2], float(words[3]))
            elif words[0] == "untimed":
                data["untimed"].append(words[2])
            else:
                raise ReportError(f"{path}: cannot read {line!r}")
        except (IndexError, ValueError) as error:
            raise ReportError(f"{path}: cannot read {line!r} ({error})") from error
    if not data["registers"]:
        raise ReportError(f"{path}: no register arrivals")
    if not data["ports"]:
        raise ReportError(f"{path}: no port registers")
    for clock in data["registers"]:
        if clock not in data["periods"]:
            raise ReportError(f"{path}: no period for {clock}")
    return data


def statistics_of(times, reference):
    return {"count": len(times), "min": min(times), "max": max(times), "mean": statistics.fmean(times),
            "spread": max(times) - min(times), "offset": statistics.fmean(times) - reference,
            "worst_gap": max(abs(time - reference) for time in times)}


def port_limits(period, rule):
    share = rule["port_percent"] / 100 * period
    return max(share, rule["port_ps"]), min(share, rule["port_ps"])


def clock_of(data, register):
    for clock, registers in data["registers"].items():
        if register in registers:
            return clock
    return None


def port_rows(data):
    rows = []
    combined = defaultdict(set)
    for (group, direction), registers in sorted(data["ports"].items()):
        by_clock = defaultdict(list)
        for register in registers:
            by_clock[clock_of(data, register)].append(register)
        for clock, members in sorted(by_clock.items()):
            combined[clock].update(members)
            rows.append((f"{group} {direction}", clock, members, len(data["port_count"][(group, direction)])))
    for clock, members in sorted(combined.items()):
        rows.append(("all ports", clock, sorted(members), None))
    return rows


def write_clocks(levels, out, tiles_expected, rule):
    text = []
    result = {}
    misses = []
    over_goal = 0
    text.append("Clock insertion at the port registers, from the clock pin of the level to each")
    text.append("register's clock pin, rising edge, midway between the early and late arrival.")
    text.append("Skew is the spread among the port registers and their distance from the mean")
    text.append("arrival of every register of the same clock at that level. Root is the arrival")
    text.append("at the first cell behind the clock pin, and inside the mean less root. Slew is")
    text.append("the worst at any clock pin of the clock. A port register may lie no farther")
    text.append(f"from the mean than the bound, the larger of {rule['port_percent']:g}% of the period and "
                f"{rule['port_ps']:g} ps.")
    text.append("The smaller is the goal, which is reported only. Margin and to goal are the")
    text.append("bound and the goal less the worst distance. Times are in ps.")
    for (level, mode, corner), data in levels.items():
        key = f"{level} {mode} {corner}"
        result[key] = {"clocks": {}, "ports": [], "tiles": {}}
        means = {}
        text.append("")
        text.append(f"{level} in {mode} at the {corner} corner")
        text.append(f"  {'clock':<10}{'registers':>10}{'min':>9}{'max':>9}{'mean':>9}{'root':>9}{'inside':>9}"
                    f"{'slew':>8}{'period':>9}{'bound':>8}{'goal':>8}")
        for clock, registers in sorted(data["registers"].items()):
            if clock not in data["clock_pins"]:
                raise ReportError(f"{key}: no arrival behind the pin of {clock}")
            values = list(registers.values())
            means[clock] = statistics.fmean(values)
            summary = statistics_of(values, means[clock])
            root = data["clock_pins"][clock][1]
            slew, slew_at = max(data["slews"][clock])
            period = data["periods"][clock]
            bound, goal = port_limits(period, rule)
            summary.update({"root_pin": data["clock_pins"][clock][0], "root_arrival": root,
                            "inside": summary["mean"] - root, "slew": slew, "slew_at": slew_at,
                            "slew_pins": len(data["slews"][clock]), "period": period, "bound": bound,
                            "goal": goal})
            result[key]["clocks"][clock] = summary
            text.append(f"  {clock:<10}{summary['count']:>10}{summary['min']:>9.1f}{summary['max']:>9.1f}"
                        f"{summary['mean']:>9.1f}{root:>9.1f}{summary['inside']:>9.1f}"
                        f"{slew:>8.1f}{period:>9.1f}{bound:>8.1f}{goal:>8.1f}")
        text.append(f"  {'ports':<16}{'clock':<10}{'ports':>6}{'regs':>6}{'min':>8}{'max':>8}{'mean':>8}"
                    f"{'spread':>8}{'to mean':>9}{'worst':>8}{'margin':>8}{'to goal':>9}")
        for name, clock, members, port_count in port_rows(data):
            summary = statistics_of([data["registers"][clock][member] for member in members], means[clock])
            limits = result[key]["clocks"][clock]
            farthest = max(members, key=lambda member: abs(data["registers"][clock][member] - means[clock]))
            summary.update({"ports": name, "clock": clock, "port_count": port_count, "worst_at": farthest,
                            "margin": limits["bound"] - summary["worst_gap"],
                            "to_goal": limits["goal"] - summary["worst_gap"]})
            result[key]["ports"].append(summary)
            count = "" if port_count is None else str(port_count)
            mark = ""
            if port_count is not None and summary["margin"] < 0:
                mark = "  FAIL"
                misses.append(f"{level} {mode} {corner}: {name} ({clock}) {summary['worst_gap']:.1f} ps from the mean "
                              f"arrival at {farthest}, bound {limits['bound']:.1f} ps")
            elif port_count is not None and summary["to_goal"] < 0:
                over_goal += 1
            text.append(f"  {name:<16}{clock:<10}{count:>6}{summary['count']:>6}{summary['min']:>8.1f}"
                        f"{summary['max']:>8.1f}{summary['mean']:>8.1f}{summary['spread']:>8.1f}"
                        f"{summary['offset']:>+9.1f}{summary['worst_gap']:>8.1f}{summary['margin']:>+8.1f}"
                        f"{summary['to_goal']:>+9.1f}{mark}")
        if data["portless"]:
            text.append(f"  {len(data['portless'])} ports reach no register, first {data['portless'][0][2]}")
        if data["untimed"]:
            text.append(f"  {len(data['untimed'])} register clock pins untimed, first {data['untimed'][0]}")
        if level == "core":
            if len(data["tile_pins"]) != tiles_expected:
                raise ReportError(f"{key}: clock pins of {len(data['tile_pins'])} tiles, {tiles_expected} expected")
            registers = data["registers"]["clk"]
            text.append(f"  {'tile':<9}{'clk pin':>9}{'regs':>7}{'min':>8}{'max':>8}{'mean':>8}"
                        f"{'inside':>8}{'to mean':>9}")
            for tile, (pin, arrival) in sorted(data["tile_pins"].items()):
                values = [time for name, time in registers.items() if name.startswith(tile + "/")]
                if not values:
                    raise ReportError(f"{key}: no register of {tile} on clk")
                summary = statistics_of(values, means["clk"])
                summary.update({"clock_pin": pin, "clock_pin_arrival": arrival,
                                "inside": summary["mean"] - arrival})
                result[key]["tiles"][tile] = summary
                text.append(f"  {tile:<9}{arrival:>9.1f}{summary['count']:>7}{summary['min']:>8.1f}"
                            f"{summary['max']:>8.1f}{summary['mean']:>8.1f}{summary['inside']:>8.1f}"
                            f"{summary['offset']:>+9.1f}")
            text.append("  A tile's clock pin arrival is that at the first cell inside the tile, and inside")
            text.append("  is the mean arrival at its registers less that arrival.")
        result[key]["portless"] = len(data["portless"])
        result[key]["untimed"] = len(data["untimed"])

    slew_corner = rule["slew_corner"]
    text.append("")
    text.append(f"Clock-pin slew at the {slew_corner} corner, bound {rule['slew_ps']:g} ps")
    text.append(f"  {'level':<7}{'mode':<13}{'clock':<10}{'pins':>7}{'worst':>8}{'margin':>8}  at")
    for level, mode in dict.fromkeys((level, mode) for level, mode, _ in levels):
        if (level, mode, slew_corner) not in levels:
            raise ReportError(f"{level} {mode}: no session at the {slew_corner} corner for the clock-pin slew")
        for clock, summary in result[f"{level} {mode} {slew_corner}"]["clocks"].items():
            margin = rule["slew_ps"] - summary["slew"]
            mark = ""
            if margin < 0:
                mark = "  FAIL"
                misses.append(f"{level} {mode} {slew_corner}: clock-pin slew of {clock} {summary['slew']:.1f} ps "
                              f"at {summary['slew_at']}, bound {rule['slew_ps']:g} ps")
            text.append(f"  {level:<7}{mode:<13}{clock:<10}{summary['slew_pins']:>7}{summary['slew']:>8.1f}{margin:>+8.1f}"
                        f"  {summary['slew_at']}{mark}")

    text.append("")
    if misses:
        text.append(f"CLOCK REPORT FAIL: {len(misses)} {'figure' if len(misses) == 1 else 'figures'} over the bound")
        text.extend(f"  {miss}" for miss in misses)
    else:
        text.append("CLOCK REPORT PASS: every port register and clock-pin slew within its bound")
    text.append(f"{over_goal} port groups within their bound lie farther from the mean than the goal.")

    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").write_text("\n".join(text) + "\n")
    (out / "summary.json").write_text(json.dumps({"levels": result, "rule": rule, "misses": misses}, indent=1) + "\n")
    print("\n".join(text))
    return misses


# =============================================================================
# Command line
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Summaries of flat timing and port clocks")
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing")
    timing.add_argument("--dir", type=Path, required=True)
    timing.add_argument("--modes", nargs="+", required=True)
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--tiles", type=int, required=True)
    timing.add_argument("--report-only", action="store_true")
    clocks = commands.add_parser("clocks")
    clocks.add_argument("--dir", type=Path, required=True)
    clocks.add_argument("--modes", nargs="+", required=True, help="LEVEL:MODE of each session")
    clocks.add_argument("--corners", nargs="+", required=True)
    clocks.add_argument("--tiles", type=int, required=True)
    clocks.add_argument("--port-percent", type=float, required=True)
    clocks.add_argument("--port-ps", type=float, required=True)
    clocks.add_argument("--slew-corner", required=True)
    clocks.add_argument("--slew-ps", type=float, required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "timing":
            sessions = [read_timing(arguments.dir / f"core_{mode}_{corner}.rpt", "core", mode, corner, arguments.tiles)
                        for mode in arguments.modes for corner in arguments.corners]
            misses = write_timing(sessions, arguments.dir, arguments.report_only)
            return 1 if misses and not arguments.report_only else 0
        sessions = [session.split(":") for session in arguments.modes]
        if any(len(session) != 2 for session in sessions):
            raise ReportError(f"--modes takes LEVEL:MODE words, not {' '.join(arguments.modes)}")
        levels = {(level, mode, corner): read_clocks(arguments.dir / f"{level}_{mode}_{corner}.clocks",
                                                     level, mode, corner)
                  for level, mode in sessions for corner in arguments.corners}
        rule = {"port_percent": arguments.port_percent, "port_ps": arguments.port_ps,
                "slew_corner": arguments.slew_corner, "slew_ps": arguments.slew_ps}
        misses = write_clocks(levels, arguments.dir, arguments.tiles, rule)
        return 1 if misses else 0
    except ReportError as error:
        print(f"flat_timing.py: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
