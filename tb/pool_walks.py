#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tb"))
import run_cases  # noqa: E402
from refmodel import frames, kinds  # noqa: E402

OCCUPANCY = re.compile(r"pool occupancy over (\d+) cycles: (\d+) windows .* \(sum ([\d.]+)\), contexts busy ([\d.]+)")
LATENCY = re.compile(r"latency max (\d+) cycles")
SHORT_SLOTS = 3 * 33.6

# name, kind, options, band row of the load table
WALKS = [
    ("tags10", "vlan3", {"tags": 10, "inner": "other"}, True),
    ("tags26", "vlan3", {"tags": 26, "inner": "other"}, True),
    ("tags42", "vlan3", {"tags": 42, "inner": "other"}, True),
    ("tags60", "vlan3", {"tags": 60, "inner": "other"}, True),
    ("tags61", "vlan3", {"tags": 61, "inner": "other"}, False),
    ("vlan3_udp", "vlan3", {"tags": 3, "inner": "ipv4", "inner_transport": "udp"}, False),
    ("mpls4", "mpls", {"labels": 4, "inner": "ipv4", "inner_transport": "udp", "tags": 0}, True),
    ("mpls20", "mpls", {"labels": 20, "inner": "ipv4", "inner_transport": "udp", "tags": 0}, True),
    ("mpls36", "mpls", {"labels": 36, "inner": "ipv4", "inner_transport": "udp", "tags": 0}, True),
    ("mpls53", "mpls", {"labels": 53, "inner": "ipv4", "inner_transport": "udp", "tags": 0}, False),
    ("mpls54", "mpls", {"labels": 54, "inner": "ipv4", "inner_transport": "udp", "tags": 0}, True),
    ("ext8", "ipv6_ext", {"chain": [[60, 0]] * 8, "transport": "none", "tags": 0}, False),
    ("ext16", "ipv6_ext", {"chain": [[60, 0]] * 16, "transport": "none", "tags": 0}, False),
    ("ext25", "ipv6_ext", {"chain": [[60, 0]] * 25, "transport": "none", "tags": 0}, False),
    ("gre_bits", "gre", {"over": "ipv6", "inner": "ipv6", "inner_transport": "tcp", "bits": 7, "tags": 2}, False),
    ("nested3", "nested", {"depth": 3, "tags": 0}, False),
    ("vxlan", "vxlan", {"over": "ipv4", "inner": "ipv4", "inner_transport": "udp", "inner_tags": 0, "tags": 0}, False),
    ("geneve_ethernet", "geneve", {"over": "ipv4", "inner": "ethernet", "inner_payload": "ipv4",
                                   "inner_transport": "udp", "inner_tags": 0, "opt_len": 0, "critical": False,
                                   "tags": 0}, False),
    ("geneve", "geneve", {"over": "ipv4", "inner": "ipv4", "inner_transport": "udp", "opt_len": 0,
                          "critical": False, "tags": 0}, False),
    ("geneve_options", "geneve", {"over": "ipv4", "inner": "ipv4", "inner_transport": "udp", "opt_len": 2,
                                  "critical": False, "tags": 0}, False),
    ("geneve_ipv6_104", "geneve", {"over": "ipv6", "inner": "ipv6", "inner_transport": "tcp", "opt_len": 26,
                                   "critical": True, "tags": 2}, False),
    ("geneve_in_vxlan", "geneve", {"over": "ipv4", "within": "vxlan", "inner": "ipv4", "inner_transport": "tcp",
                                   "opt_len": 20, "critical": False, "tags": 0}, False),
    ("geneve_tags", "geneve", {"over": "ipv4", "inner": "ethernet", "inner_payload": "ipv4",
                               "inner_transport": "udp", "inner_tags": 32, "opt_len": 4, "critical": True,
                               "tags": 2}, False),
]


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, str):
        return '"%s"' % value
    return repr(value)


def case_text(kind, options, mode):
    # alone: one port with long gaps, so every window has an engine to itself; burst: the eight
    # windows of a lockstep round share the four engines
    if mode == "alone":
        lines = ["seed = 7", "check_latency = 1", "ports = [0]", "frames = 40", 'size = "tight"', "gap = [400, 400]"]
    else:
        lines = ["seed = 7", "check_latency = 1", "ports = [0, 1, 2, 3, 4, 5, 6, 7]", "frames = 512",
                 'size = "tight"', 'gap = "line"', "deep_share = 0.25", "lockstep = true", "start_ns = 150000",
                 "", "[mix]", "l2 = 1", "ipv4_udp = 1"]
    lines += ["", "[mix.%s]" % kind, "weight = 1"]
    lines += ["%s = %s" % (key, toml_value(value)) for key, value in options.items()]
    return "\n".join(lines) + "\n"


def frame_size(kind, options):
    return max(64, frames.header_length(kinds.build(kind, random.Random(7), options)) + 4)


def probe(folder, name, kind, options, mode):
    case = "walk_%s_%s" % (name, mode)
    path = os.path.join(folder, "walks", case + ".toml")
    with open(path, "w") as handle:
        handle.write(case_text(kind, options, mode))
    generated = subprocess.run([sys.executable, "-m", "refmodel", "gen", path, os.path.join(run_cases.CASES_OUT, case)],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if generated.returncode != 0:
        return None, "FAIL %s: reference model: %s" % (case, generated.stdout.strip().splitlines()[-1:])
    good, line = run_cases.run_case(case, 900)
    with open(os.path.join(run_cases.LOGS, case + ".log"), errors="replace") as handle:
        text = handle.read()
    occupancy = OCCUPANCY.search(text)
    latency = LATENCY.search(text)
    if not good or not occupancy or not latency:
        return None, line if not good else "FAIL %s: no pool occupancy or latency line" % case
    span, windows, busy, _ = occupancy.groups()
    return (float(busy) * int(span) / int(windows), int(latency.group(1))), line


def main():
    parser = argparse.ArgumentParser(description="engine cycles per deep window for the longest walks")
    parser.add_argument("--build", default=os.path.join("build", "walks"))
    parser.add_argument("-j", "--jobs", type=int, default=5)
    parser.add_argument("walks", nargs="*", help="names of walks to measure, all by default")
    options = parser.parse_args()
    os.chdir(ROOT)
    run_cases.use_build_folder(options.build)
    os.makedirs(run_cases.LOGS, exist_ok=True)
    os.makedirs(os.path.join(options.build, "walks"), exist_ok=True)

    chosen = [walk for walk in WALKS if not options.walks or walk[0] in options.walks]
    unknown = set(options.walks) - {walk[0] for walk in WALKS}
    if unknown or not chosen:
        print("unknown walk: %s" % " ".join(sorted(unknown)))
        return 1
    if not run_cases.build():
        return 1

    jobs = [(name, kind, walk_options, mode) for name, kind, walk_options, _ in chosen for mode in ("alone", "burst")]
    results = {}
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {pool.submit(probe, options.build, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, _, _, mode = futures[future]
            found, line = future.result()
            if found is None:
                print(line, flush=True)
                failed += 1
            results[name, mode] = found

    # load with every frame of the size, and with minimum short frames around the deep ones
    print("walk size alone burst latency_alone latency_burst windows engines_burst engines_alone "
          "mixed_windows mixed_engines_burst mixed_contexts")
    for name, kind, walk_options, band in chosen:
        alone, burst = results.get((name, "alone")), results.get((name, "burst"))
        if alone is None or burst is None:
            continue
        size = frame_size(kind, walk_options)
        windows = 8 / (0.4 * (size + 20)) / 4
        mixed = 8 / (SHORT_SLOTS + 0.4 * (size + 20))
        print("%s%s %d %.1f %.1f %d %d %.4f %.2f %.2f %.4f %.2f %.2f" % (
            name, "*" if band else "", size, alone[0], burst[0], alone[1], burst[1], windows, windows * burst[0],
            windows * alone[0], mixed, mixed * burst[0], mixed * alone[0]))
    print("%d probes, %d failed" % (len(jobs), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
