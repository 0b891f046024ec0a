#!/usr/bin/env python3
"""Stand-alone constraints with the port budgets as plain delays"""

import argparse
import pathlib
import re
import sys
import textwrap

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
REFERENCE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")
BOUND = re.compile(r"-(max|min)\s+([-+]?\d+(?:\.\d*)?)\s+")
LEFTOVER = re.compile(r"\{\*\}\$|at_mean_arrival|mean_clock_arrival|clock_tree_built|/opt/signoff")
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
CLOCK_LINE = re.compile(rf"^clock\s+(\S+)\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
SLACK_LINE = re.compile(rf"^slack\s+(inputs|outputs)\s+(max|min)\s+({NUMBER})$")


class InputError(Exception):
    pass


def log(text):
    print(f"plain_sdc: {text}", flush=True)


def read_latency(path):
    """Return {clock: (early, late)} in ps from the latency file"""
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or SLACK_LINE.match(line):
                continue
            match = CLOCK_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line {line[:80]!r}")
            name, early, late, _ = match.groups()
            clocks[name] = (float(early), float(late))
    if not clocks:
        raise InputError(f"{path} gives no clock")
    return clocks


def delay_value(command, bound, budget, early, late):
    """Delay from the clock edge at the port for a budget that counts from the mean register arrival"""
    if command == "set_input_delay":
        return budget + (late if bound == "max" else early)
    return budget - (early if bound == "max" else late)


def latency_comment(clocks, used, corner):
    """Comment lines that state the latency that the plain delays assume"""
    parts = [f"{early:.1f} ps (early) to {late:.1f} ps (late) after the {name} port"
             for name, (early, late) in clocks.items() if name in used]
    text = (f"On this layout at {corner}, that arrival is {' and '.join(parts)}. Each delay below counts from "
            "the clock edge at the port, so an input adds that latency to its budget and an output takes it off.")
    return ["# " + line for line in textwrap.wrap(text, 106)]


def convert(lines, clocks, corner):
    """Return the stand-alone lines"""
    references = {}
    for line in lines:
        match = REFERENCE.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in clocks:
                raise InputError(f"no latency for the clock {clock}")
            references[variable] = clock
    if not references:
        raise InputError("no port budget counts from the mean clock arrival")

    output = []
    last_clock_line = None
    delays = 0
    for number, line in enumerate(lines, 1):
        if REFERENCE.match(line):
            continue
        source = SOURCE.match(line)
        if source:
            if not source.group(1).endswith("/sdc.tcl"):
                raise InputError(f"line {number}: sources {source.group(1)}, which the chip owner does not have")
            output += latency_comment(clocks, set(references.values()), corner)
            continue
        match = DELAY.match(line)
        if match:
            indent, command, variable, rest = match.groups()
            if variable not in references:
                raise InputError(f"line {number}: ${variable} is no reference of a clock")
            clock = references[variable]
            early, late = clocks[clock]
            bounds = BOUND.findall(rest + " ")
            if len(bounds) != 1:
                raise InputError(f"line {number}: expected one -max or -min budget in {line.strip()[:80]!r}")
            bound, budget = bounds[0]
            target = BOUND.sub("", rest + " ", count=1).strip()
            value = delay_value(command, bound, float(budget), early, late)
            output.append(f"{indent}{command} -clock {clock} -{bound} {value:.1f} {target}")
            delays += 1
            continue
        if LEFTOVER.search(line):
            raise InputError(f"line {number}: unparsed use of the mean clock arrival in {line.strip()[:80]!r}")
        output.append(line)
        if re.match(r"^(create_clock|set_clock_uncertainty)\b", line):
            last_clock_line = len(output)
    if last_clock_line is None:
        raise InputError("no clock is created")

    # Clock the budgets through the routed tree
    output.insert(last_clock_line, "set_propagated_clock [all_clocks]")
    return output, delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="the mode's constraints")
    parser.add_argument("--latency", required=True, help="clock latencies of the routed layout at one corner")
    parser.add_argument("--corner", required=True, help="name of the corner, for the comments")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        clocks = read_latency(arguments.latency)
        lines = pathlib.Path(arguments.sdc).read_text().splitlines()
        output, delays = convert(lines, clocks, arguments.corner)
    except (OSError, InputError) as error:
        log(f"FAIL {error}")
        return 1

    # Name the generator, then keep the mode's title with the corner
    source = pathlib.Path(arguments.sdc)
    title = output.pop(0) if output and output[0].startswith("#") else "# rop"
    header = [f"# Generated by make views from {source.parent.name}/{source.name} and the routed layout; "
              "regenerate, do not edit",
              f"{title}, stand-alone, {arguments.corner}"]
    pathlib.Path(arguments.out).write_text("\n".join(header + output) + "\n")
    for name, (early, late) in clocks.items():
        log(f"{name} latency {early:.1f} ps early, {late:.1f} ps late at {arguments.corner}")
    log(f"PASS wrote {arguments.out} with {delays} port delays as plain numbers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
