#!/usr/bin/env python3
"""The top's copy of a lane timing view: the clock insertion of the lane's port registers, and
setup arcs no looser than the lane's own latest-arrival budgets."""
import argparse
import re

BUDGET = re.compile(r"^set_input_delay (\S+) -clock \[get_clocks \{clk\}\] -max -add_delay "
                    r"-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$")


def read_budgets(path):
    """Latest input budgets (ps), the period and setup uncertainty (ps) and the reference pin
    from the lane's constraints as its sign-off read them."""
    budgets, references = {}, set()
    period = uncertainty = None
    for line in open(path):
        line = line.strip()
        if line.startswith("create_clock -name clk "):
            period = 1000.0 * float(re.search(r"-period (\S+)", line).group(1))
        elif line.startswith("set_clock_uncertainty -setup "):
            uncertainty = 1000.0 * float(line.split()[2])
        elif line.startswith("set_input_delay") and " -max " in line:
            match = BUDGET.match(line)
            if not match:
                raise SystemExit(f"{path}: unread budget: {line}")
            budgets[match.group(3)] = 1000.0 * float(match.group(1))
            references.add(match.group(2))
    if period is None or uncertainty is None or not budgets or len(references) != 1:
        raise SystemExit(f"{path}: no clock, setup uncertainty, budget or single reference pin")
    return budgets, period, uncertainty, references.pop()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the lane's view of one corner")
    parser.add_argument("--insertion", required=True,
                        help="measured latencies, one 'corner ps count reference_early reference_late' a line")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--extra", type=float, default=0.0,
                        help="ps of latency added to the measured one at the slow corner")
    parser.add_argument("--budgets", required=True, help="the lane's constraints as its sign-off read them")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    measured = {}
    for line in open(args.insertion):
        corner, latency, _, _, reference_late = line.split()
        measured[corner] = (float(latency), float(reference_late))
    if args.corner not in measured or "slow" not in measured:
        raise SystemExit(f"{args.insertion}: no latency for the {args.corner} and slow corners")
    latency, reference_late = measured[args.corner]
    # The extra latency scales with the tree from corner to corner, as the insertion does.
    target = latency + args.extra * latency / measured["slow"][0]

    # The view gives the latency of the lane's earliest and latest registers, and the
    # tree builder would balance the top's registers to the latest. Each table of both
    # arcs is moved so that its first entry is the mean latency of the port registers.
    text = open(args.lib).read()
    tables = 0

    def shift(match):
        nonlocal tables
        values = [float(value) for value in match.group(2).split(",")]
        tables += 1
        moved = [value - values[0] + target for value in values]
        return match.group(1) + ",".join(f"{value:.2f}" for value in moved) + match.group(3)

    def arc(match):
        return re.sub(r'(values\(")([^"]*)("\))', shift, match.group(0))

    text = re.sub(r"timing_type : (?:min|max)_clock_tree_path;.*?\n\s*\}\s*\n\s*\}", arc, text, flags=re.S)
    if tables == 0:
        raise SystemExit(f"{args.lib}: clk has no clock tree path tables")

    # The lane was closed on its budgets, and its own paths from a pin are often far shorter
    # than the budget leaves them, so the view alone lets the top deliver later than the
    # budget. Each setup arc asks at least for the budget: an arrival no later than the
    # latest budget after the late clock at the reference register, less the uncertainty
    # that the top's check adds.
    budgets, period, uncertainty, _ = read_budgets(args.budgets)
    raised = pins = 0

    def setup_arc(match, floor):
        nonlocal raised

        def table(values):
            nonlocal raised
            numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(2))]
            if min(numbers) < floor:
                raised += 1
            rows = [row for row in values.group(2).split('"') if row.strip(", \\\n")]
            new_rows = ['"' + ",".join(f"{max(float(value), floor):.2f}" for value in row.split(",")) + '"'
                        for row in rows]
            return values.group(1) + ", \\\n ".join(new_rows) + values.group(3)

        return re.sub(r"(values\()(.*?)(\);)", table, match.group(0), flags=re.S)

    def pin(match):
        nonlocal pins
        name = match.group(1)
        if name not in budgets:
            return match.group(0)
        pins += 1
        floor = period - uncertainty - reference_late - budgets[name]
        return re.sub(r"timing_type : setup_rising;.*?\n\s*\}\s*\n\s*\}", lambda arc: setup_arc(arc, floor),
                      match.group(0), flags=re.S)

    text = re.sub(r'pin\("([^"]+)"\) \{.*?\n    \}\n', pin, text, flags=re.S)
    missing = set(budgets) - set(re.findall(r'pin\("([^"]+)"\)', text))
    if missing or pins != len(budgets):
        raise SystemExit(f"{args.lib}: {len(budgets) - pins} budgeted pins without a pin group, "
                         f"such as {sorted(missing)[:3]}")
    open(args.output, "w").write(text)
    print(f"lane_views: {args.corner} view, {tables} clock tree path tables moved to {target:.1f} ps, "
          f"{raised} setup tables of {pins} pins raised to their budgets")


if __name__ == "__main__":
    main()
