#!/usr/bin/env python3
"""Reads the log of a full-device nextpnr run and says whether it routed and
whether every clock met its constraint.

usage: pnr_status.py EXIT_CODE PNR_LOG STATUS_OUT [--explore]

nextpnr exits with 1 when a clock misses its frequency, and with 1 on every
other error as well. A run counts as routed with missed timing only when the
log says routing completed and every ERROR line is a missed clock. Anything
else (a crash, another error, no routing, no frequency line for a clock of
the design, a clock timed at another frequency than its constraint) makes
this script exit non-zero.

The status file lists, for every clock, the frequency after routing and the
constraint, then one line: "timing met" or "timing missed". A missed clock
is written to the status file and then fails the script as well, unless
--explore is given, in which case the run is only recorded.
"""
import re
import sys

# Clocks that the image must report after routing, with their frequencies in
# MHz, so that a run whose constraints were lost (nextpnr falls back to 12 MHz)
# is not taken for a result. The receive clocks are constrained too and
# appear only while logic runs on them.
REQUIRED = {"clk_tx": 125.0, "clk_core": 62.5, "usb_clk": 60.0}

FMAX = re.compile(r"^(Info|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")


class StatusError(Exception):
    pass


def read_clocks(code, log_path):
    """Frequency and verdict of every clock after routing: name -> (achieved, target, PASS or FAIL)."""
    try:
        lines = open(log_path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise StatusError(f"cannot read {log_path}: {error}")

    routed = [i for i, line in enumerate(lines) if line.strip() == "Info: Routing complete."]
    if not routed:
        raise StatusError(f"{log_path} has no 'Routing complete' line (exit code {code})")

    # The frequency lines after routing are the result; the placer prints its own earlier.
    clocks = {}
    for line in lines[routed[-1]:]:
        match = FMAX.match(line)
        if match:
            _, clock, achieved, verdict, target = match.groups()
            if (float(achieved) >= float(target)) != (verdict == "PASS"):
                raise StatusError(f"verdict does not follow from the figures: {line}")
            clocks[clock] = (float(achieved), float(target), verdict)

    errors = [line for line in lines if line.startswith("ERROR:")]
    other_errors = [line for line in errors if not (FMAX.match(line) and "FAIL" in line)]
    if other_errors:
        raise StatusError("errors other than missed clocks:\n" + "\n".join(other_errors))
    if code not in (0, 1) or (code == 1 and not errors) or (code == 0 and errors):
        raise StatusError(f"exit code {code} does not match the {len(errors)} ERROR lines of {log_path}")

    for name, frequency in REQUIRED.items():
        targets = [target for clock, (_, target, _) in clocks.items() if re.search(rf"\b{name}\b", clock)]
        if not targets:
            raise StatusError(f"no frequency after routing for {name}")
        if any(abs(target - frequency) > 0.01 for target in targets):
            raise StatusError(f"{name} was timed at {targets} MHz, not at its constraint of {frequency} MHz")
    return clocks


def main():
    arguments = sys.argv[1:]
    explore = "--explore" in arguments
    arguments = [argument for argument in arguments if argument != "--explore"]
    if len(arguments) != 3 or not re.fullmatch(r"-?[0-9]+", arguments[0]):
        sys.exit(__doc__)
    code = int(arguments[0])
    log_path, status_path = arguments[1], arguments[2]
    try:
        clocks = read_clocks(code, log_path)
    except StatusError as error:
        sys.exit(f"pnr_status: {error}")

    missed = sorted(clock for clock, (_, _, verdict) in clocks.items() if verdict != "PASS")
    with open(status_path, "w") as out:
        for clock in sorted(clocks):
            achieved, target, verdict = clocks[clock]
            out.write(f"{clock}: {achieved:.2f} MHz against {target:.2f} MHz, {verdict}\n")
        out.write("timing missed\n" if missed else "timing met\n")
    print(open(status_path).read(), end="")

    if missed and not explore:
        sys.exit(f"pnr_status: {', '.join(missed)} missed {'its' if len(missed) == 1 else 'their'} constraint")


if __name__ == "__main__":
    main()
