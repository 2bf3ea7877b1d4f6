#!/usr/bin/env python3
import re
import sys
from pathlib import Path

FMAX = re.compile(r"^fmax (?P<clock>\S+) +(?P<achieved>[0-9.]+) MHz target +(?P<target>[0-9.]+) MHz (?P<verdict>PASS|FAIL)$")
UTILIZATION = re.compile(r"^utilization (?P<label>.+?) +(?P<used>\d+) of +(?P<available>\d+) +(?P<share>[0-9.]+)%$")
GLOBAL = re.compile(r"^global +(?P<network>\d+) (?P<net>\S+)$")
GLOBALS = re.compile(r"^globals (?P<nets>\d+) clock nets, (?P<faults>\d+) faults$")
CROSSINGS = re.compile(r"^crossings (?P<paths>\d+) paths in (?P<pairs>\d+) clock pairs: .*; (?P<failed>\d+) failed$")
BUDGETS = re.compile(r"^budgets (?P<run>.+): (?P<failed>\d+) failed$")
RESULT = re.compile(r"^result (?P<name>\S+) (?P<verdict>met|\d+ FAILED)$")
BITSTREAM = "fpga_top.bit"
PREAMBLE = bytes.fromhex("ffffbdb3")
IDCODE = bytes.fromhex("e200000041113043")
GLOBAL_PREFIX = "$glbnet$"


def short(clock):
    return clock[len(GLOBAL_PREFIX):] if clock.startswith(GLOBAL_PREFIX) else clock


def read_seed(build, seed):
    folder = build / f"seed_{seed}"
    result = {"fmax": {}, "utilization": {}, "global": {}, "problems": [], "hold": None, "globals": None,
              "placement": None, "routing": None, "crossings": None, "crossings_problem": None,
              "budgets": None, "budgets_problem": None, "results": {}, "bitstream": None, "pack_problem": None}
    report = folder / "report.txt"
    if not report.is_file():
        result["problems"].append(f"no report, see {folder / 'pnr.log'}")
    for line in report.read_text().splitlines() if report.is_file() else []:
        if line.startswith("fmax "):
            match = FMAX.match(line)
            if not match:
                result["problems"].append(f"unparsed line: {line}")
                continue
            result["fmax"][short(match["clock"])] = match
        elif line.startswith("utilization "):
            match = UTILIZATION.match(line)
            if not match:
                result["problems"].append(f"unparsed line: {line}")
                continue
            result["utilization"][match["label"]] = f"{int(match['used']):,} ({match['share']}%)"
        elif line.startswith("global "):
            match = GLOBAL.match(line)
            if not match:
                result["problems"].append(f"unparsed line: {line}")
                continue
            result["global"][int(match["network"])] = short(match["net"])
        elif line.startswith("globals "):
            match = GLOBALS.match(line)
            if not match:
                result["problems"].append(f"unparsed line: {line}")
                continue
            result["globals"] = match
        elif line.startswith("hold "):
            result["hold"] = "met" if line.startswith("hold no violation") else line[len("hold "):]
        elif line.startswith("time placement "):
            result["placement"] = line[len("time placement "):]
        elif line.startswith("time routing "):
            result["routing"] = line[len("time routing "):]
        elif line.startswith(("report error", "clock ")) and ("error" in line or "FAIL" in line):
            result["problems"].append(line)

    crossings = folder / "crossings.txt"
    lines = crossings.read_text().splitlines() if crossings.is_file() else []
    summary = [CROSSINGS.match(line) for line in lines if line.startswith("crossings ")]
    if summary and summary[-1]:
        result["crossings"] = summary[-1]
        if summary[-1]["failed"] != "0":
            result["crossings_problem"] = f"{summary[-1]['failed']} crossing paths failed"
    else:
        errors = [line for line in lines if line.startswith("crossings error")]
        result["crossings_problem"] = errors[-1] if errors else "no crossing summary"

    budgets = folder / "budgets.txt"
    lines = budgets.read_text().splitlines() if budgets.is_file() else []
    for line in lines:
        if line.startswith("result "):
            match = RESULT.match(line)
            if match:
                result["results"][match["name"]] = match["verdict"]
            else:
                result["budgets_problem"] = f"unparsed line: {line}"
    summary = [BUDGETS.match(line) for line in lines if line.startswith("budgets ")]
    if not budgets.is_file():
        result["budgets_problem"] = f"{budgets} is missing"
    elif not summary or not summary[-1]:
        errors = [line for line in lines if line.startswith("budgets error")]
        result["budgets_problem"] = errors[-1] if errors else "no budget summary"
    elif result["budgets_problem"] is None:
        result["budgets"] = int(summary[-1]["failed"])
        if result["budgets"]:
            result["budgets_problem"] = f"{result['budgets']} budget checks failed"

    bitstream = folder / BITSTREAM
    head = bitstream.read_bytes()[:256] if bitstream.is_file() else b""
    routed = folder / "routed.json"
    if not bitstream.is_file():
        result["pack_problem"] = f"{bitstream} is missing, see the place and route log"
    elif PREAMBLE not in head or IDCODE not in head:
        result["pack_problem"] = f"{bitstream} has no LFE5U-85F preamble and IDCODE"
    elif routed.is_file() and bitstream.stat().st_mtime < routed.stat().st_mtime:
        result["pack_problem"] = f"{bitstream} is older than {routed}"
    else:
        result["bitstream"] = bitstream.stat().st_size
    return result


def steps_met(result):
    return result["crossings_problem"] is None and result["budgets_problem"] is None and result["pack_problem"] is None


def seed_met(result):
    figures = result["fmax"].values()
    return (bool(figures) and not result["problems"] and all(match["verdict"] == "PASS" for match in figures)
            and result["hold"] == "met" and result["globals"] is not None and result["globals"]["faults"] == "0")


def crossings_text(result):
    match = result["crossings"]
    if match is None:
        return result["crossings_problem"]
    return f"{match['paths']} paths, {match['pairs']} pairs, {match['failed']} failed"


def table(seeds, results, met):
    print("| | " + " | ".join(f"seed {seed}" for seed in seeds) + " |")
    print("|---|" + "---|" * len(seeds))

    def row(label, values):
        print(f"| {label} | " + " | ".join(values) + " |")

    clocks = sorted({clock for result in results.values() for clock in result["fmax"]})
    for clock in clocks:
        targets = {result["fmax"][clock]["target"] for result in results.values() if clock in result["fmax"]}
        values = []
        for seed in seeds:
            match = results[seed]["fmax"].get(clock)
            values.append(f"{match['achieved']} {match['verdict']}" if match else "")
        row(f"{clock}, {'/'.join(sorted(targets))} MHz", values)
    row("hold", [results[seed]["hold"] or "" for seed in seeds])
    labels = list(dict.fromkeys(label for result in results.values() for label in result["utilization"]))
    for label in labels:
        row(label, [results[seed]["utilization"].get(label, "") for seed in seeds])
    row("global networks", [f"{result['globals']['nets']} nets, {result['globals']['faults']} faults"
                            if (result := results[seed])["globals"] else "" for seed in seeds])
    networks = sorted({network for result in results.values() for network in result["global"]})
    for network in networks:
        row(f"global {network}", [results[seed]["global"].get(network, "") for seed in seeds])
    row("crossings", [crossings_text(results[seed]) for seed in seeds])
    names = list(dict.fromkeys(name for result in results.values() for name in result["results"]))
    for name in names:
        row(f"budget {name}", [results[seed]["results"].get(name, "") for seed in seeds])
    row("budgets", [f"{result['budgets']} failed" if (result := results[seed])["budgets"] is not None
                    else result["budgets_problem"] for seed in seeds])
    row("bitstream", [f"{result['bitstream']:,} bytes" if (result := results[seed])["bitstream"] is not None
                      else "NOT packed" for seed in seeds])
    row("placement", [results[seed]["placement"] or "" for seed in seeds])
    row("routing", [results[seed]["routing"] or "" for seed in seeds])
    row("every clock and hold", ["met" if met[seed] else "NOT met" for seed in seeds])


def main():
    if len(sys.argv) < 3:
        print("usage: seeds.py BUILD COMMITTED_SEED OTHER_SEED OTHER_SEED OTHER_SEED")
        return 2
    build = Path(sys.argv[1])
    committed = sys.argv[2]
    others = sys.argv[3:]
    if len(set(others)) != 3 or committed in others:
        print(f"seeds: {' '.join(others)} are not three seeds distinct from the committed seed {committed}")
        return 2
    seeds = [committed] + others
    results = {seed: read_seed(build, seed) for seed in seeds}
    met = {seed: seed_met(results[seed]) for seed in seeds}
    table(seeds, results, met)
    for seed in seeds:
        for problem in results[seed]["problems"]:
            print(f"seed {seed} {problem}")
        for step in ("crossings", "budgets", "pack"):
            if results[seed][f"{step}_problem"]:
                print(f"seed {seed} {step} FAILED: {results[seed][f'{step}_problem']}")

    picture = build / f"seed_{committed}" / "placed.png"
    print(f"placement picture of the committed seed: {picture if picture.is_file() else 'missing'}")
    met_others = sum(met[seed] for seed in others)
    failed_steps = [seed for seed in seeds if not steps_met(results[seed])]
    print(f"seeds: committed seed {committed} {'met' if met[committed] else 'NOT met'}, "
          f"{met_others} of {len(others)} other seeds met, crossings, budgets and bitstream "
          + (f"NOT met on seed {', '.join(failed_steps)}" if failed_steps else "met on every seed"))
    return 0 if met[committed] and met_others > 0 and not failed_steps and picture.is_file() else 1


if __name__ == "__main__":
    sys.exit(main())
