#!/usr/bin/env python3
"""The top's copy of a lane timing view: the clock insertion of the lane's port registers, setup
arcs no looser than the lane's own latest-arrival budgets and, with --output-budgets, clock-to-output
arcs no earlier than the lane's output budgets allow."""
import argparse
import re

BUDGET = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{clk\}\] -max -add_delay "
                    r"-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$")


def read_budgets(path):
    """Latest input budgets and output budgets (ps), the period and setup uncertainty (ps) and
    the reference pin from the lane's constraints as its sign-off read them."""
    budgets = {"input": {}, "output": {}}
    references = set()
    period = uncertainty = None
    for line in open(path):
        line = line.strip()
        if line.startswith("create_clock -name clk "):
            period = 1000.0 * float(re.search(r"-period (\S+)", line).group(1))
        elif line.startswith("set_clock_uncertainty -setup "):
            uncertainty = 1000.0 * float(line.split()[2])
        elif line.startswith(("set_input_delay", "set_output_delay")) and " -max " in line:
            match = BUDGET.match(line)
            if not match:
                raise SystemExit(f"{path}: unread budget: {line}")
            budgets[match.group(1)][match.group(4)] = 1000.0 * float(match.group(2))
            references.add(match.group(3))
    if period is None or uncertainty is None or not budgets["input"] or len(references) != 1:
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
    parser.add_argument("--output-budgets", action="store_true",
                        help="hold the clock-to-output arcs of every budgeted output to its budget too")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    measured = {}
    for line in open(args.insertion):
        corner, latency, _, reference_early, reference_late = line.split()
        measured[corner] = (float(latency), float(reference_early), float(reference_late))
    if args.corner not in measured or "slow" not in measured:
        raise SystemExit(f"{args.insertion}: no latency for the {args.corner} and slow corners")
    latency, reference_early, reference_late = measured[args.corner]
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
    inputs = budgets["input"]
    outputs = budgets["output"] if args.output_budgets else {}
    if args.output_budgets and not outputs:
        raise SystemExit(f"{args.budgets}: no output budget")
    raised = pins = 0

    def floored(values, floor):
        """A table's values( ... ) with every entry no lower than floor, and whether any was."""
        numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(2))]
        rows = [row for row in values.group(2).split('"') if row.strip(", \\\n")]
        new_rows = ['"' + ",".join(f"{max(float(value), floor):.2f}" for value in row.split(",")) + '"'
                    for row in rows]
        return values.group(1) + ", \\\n ".join(new_rows) + values.group(3), min(numbers) < floor

    def setup_arc(match, floor):
        def table(values):
            nonlocal raised
            text, lower = floored(values, floor)
            raised += lower
            return text

        return re.sub(r"(values\()(.*?)(\);)", table, match.group(0), flags=re.S)

    # An output budget is the top's share of the cycle after the pin, counted from the early
    # clock at the reference register, as the lane's sign-off and flat timing take it. Each
    # clock-to-output arc of a budgeted output gains a copy whose delays leave the pin no
    # earlier than the period less the uncertainty and the budget after that clock, so the
    # top's own repair gives its path from the pin no more than the budget. Static timing
    # takes the latest of parallel arcs for setup and the earliest for hold, so hold still
    # reads the lane's own arcs. The early clock at the top's copy of the pin comes before
    # the late one that launches the arc, so the top keeps the budget with the spread of its
    # own tree to the pin to spare.
    output_raised = output_pins = 0

    def output_arcs(body, floor):
        nonlocal output_raised
        copies = []
        for arc in re.findall(r"\n      timing\(\) \{\n.*?\n      \}", body, flags=re.S):
            if "timing_type : rising_edge;" not in arc:
                continue
            # Static timing keeps one of the arcs of a pin that share a type and a condition,
            # so each copy takes a condition of its own.
            copy = re.sub(r"\n\s*sdf_cond : [^\n]*", "", arc)
            copy = copy.replace("timing_type : rising_edge;",
                                f'timing_type : rising_edge;\n        sdf_cond : "output_budget_{len(copies)}";')

            def delay_table(values):
                nonlocal output_raised
                text, lower = floored(values, floor)
                output_raised += lower
                return text

            copies.append(re.sub(r"(cell_(?:rise|fall)\(\w*\) \{\n\s*values\()(.*?)(\);)", delay_table, copy,
                                 flags=re.S))
        if not copies:
            raise SystemExit(f"{args.lib}: a budgeted output has no clock-to-output arc")
        return "".join(copies)

    def pin(match):
        nonlocal pins, output_pins
        name = match.group(1)
        if name in inputs:
            pins += 1
            floor = period - uncertainty - reference_late - inputs[name]
            return re.sub(r"timing_type : setup_rising;.*?\n\s*\}\s*\n\s*\}", lambda arc: setup_arc(arc, floor),
                          match.group(0), flags=re.S)
        if name in outputs:
            output_pins += 1
            floor = reference_early + period - uncertainty - outputs[name]
            body = match.group(0)
            closing = "\n    }\n"
            return body[:-len(closing)] + output_arcs(body, floor) + closing
        return match.group(0)

    text = re.sub(r'pin\("([^"]+)"\) \{.*?\n    \}\n', pin, text, flags=re.S)
    names = set(re.findall(r'pin\("([^"]+)"\)', text))
    missing = (set(inputs) | set(outputs)) - names
    if missing or pins != len(inputs) or output_pins != len(outputs):
        raise SystemExit(f"{args.lib}: {len(inputs) + len(outputs) - pins - output_pins} budgeted pins without a "
                         f"pin group, such as {sorted(missing)[:3]}")
    open(args.output, "w").write(text)
    print(f"lane_views: {args.corner} view, {tables} clock tree path tables moved to {target:.1f} ps, "
          f"{raised} setup tables of {pins} pins raised to their budgets"
          + (f", {output_raised} delay tables of {output_pins} outputs raised to theirs" if args.output_budgets else ""))


if __name__ == "__main__":
    main()
