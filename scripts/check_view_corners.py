#!/usr/bin/env python3
"""Clock-to-output of the slow and fast timing models"""

import argparse
import re
import sys

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.+?)\s*;\s*$")
VALUES = re.compile(r"^\s*values\s*\(\s*\"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")
SHOWN = ("quad_ready", "fill_ready", "drain_valid", "ring_out_valid")


class LibertyError(Exception):
    pass


def log(text):
    print(f"check_view_corners: {text}", flush=True)


def read_model(path):
    """Nominal voltage and the clock-to-output of each output pin in ps, the latest of its arcs at the least load"""
    voltage = None
    clock_to_output = {}
    stack = []
    pin = direction = timing_type = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("/*"):
                continue
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "pin":
                    pin, direction = name, None
                elif kind == "timing":
                    timing_type = None
                continue
            if stripped == "}":
                if not stack:
                    raise LibertyError(f"line {number}: a brace closes no group")
                kind = stack.pop()
                if kind == "pin":
                    pin = None
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute:
                key, value = attribute.groups()
                if key == "nom_voltage" and stack == ["library"]:
                    voltage = float(value)
                elif key == "direction" and stack and stack[-1] == "pin":
                    direction = value
                elif key == "timing_type" and stack and stack[-1] == "timing":
                    timing_type = value
                continue
            values = VALUES.match(line)
            if values and stack and stack[-1] in ("cell_rise", "cell_fall"):
                if pin and direction == "output" and timing_type == "rising_edge":
                    delay = float(values.group(1))
                    clock_to_output[pin] = max(delay, clock_to_output.get(pin, delay))
    if stack or voltage is None:
        raise LibertyError("the library is cut short or has no nom_voltage")
    if not clock_to_output:
        raise LibertyError("no output has a clock-to-output arc")
    return voltage, clock_to_output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="timing model at the slow corner")
    parser.add_argument("--fast", required=True, help="timing model at the fast corner")
    arguments = parser.parse_args()

    models = {}
    for corner in ("slow", "fast"):
        path = getattr(arguments, corner)
        try:
            models[corner] = read_model(path)
        except FileNotFoundError:
            log(f"FAIL no such file {path}")
            return 1
        except (OSError, ValueError, LibertyError) as error:
            log(f"FAIL cannot read the {corner} model {path}: {error}")
            return 1
        log(f"{corner} model {path}: {models[corner][0]:g} V, {len(models[corner][1])} outputs with clock-to-output")
    (slow_voltage, slow), (fast_voltage, fast) = models["slow"], models["fast"]

    problems = []
    if fast_voltage <= slow_voltage:
        problems.append(f"the fast model is at {fast_voltage:g} V, no higher than the slow one's {slow_voltage:g} V")
    if set(slow) != set(fast):
        problems.append(f"the models time different outputs: {len(set(slow) ^ set(fast))} differ")
    common = sorted(set(slow) & set(fast))
    slower = [pin for pin in common if fast[pin] >= slow[pin]]
    if slower:
        problems.append(f"{len(slower)} outputs are no faster in the fast model, first {slower[0]} "
                        f"({fast[slower[0]]:.1f} ps against {slow[slower[0]]:.1f} ps)")

    # Show a few outputs and the closest pair
    for pin in [name for name in SHOWN if name in common] or common[:3]:
        log(f"{pin}: clock-to-output {slow[pin]:.1f} ps slow, {fast[pin]:.1f} ps fast")
    if common:
        closest = max(common, key=lambda name: fast[name] / slow[name])
        log(f"closest: {closest} at {100 * fast[closest] / slow[closest]:.0f}% of its slow clock-to-output")
    if problems:
        for problem in problems:
            log(f"FAIL {problem}")
        return 1
    log(f"PASS every one of {len(common)} outputs has a faster clock-to-output in the fast model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
