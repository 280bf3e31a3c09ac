#!/usr/bin/env python3
# ============================================================================
# top_sdc.py  Standalone constraints of the block for the top
# ============================================================================

import argparse
import collections
import csv
import re
import sys

# What the top must see: clocks, mode, port budgets and exceptions
KEPT = ["create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
        "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
        "set_multicycle_path", "set_clock_groups"]
EXCEPTIONS = ["set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups"]

# The block's own environment and sign-off methods, which the top sets for
# itself
DROPPED = {
    "current_design": "the top's design is its own",
    "set_timing_derate": "OCV and aging derates of the block's sign-off",
    "set_load": "5 fF assumed on every output",
    "set_driving_cell": "BUFx4_ASAP7_75t_R assumed on every input",
    "set_max_transition": "transition limits, given in the integration notes",
}

# Written reason of each exception, matched on its evaluated text
REASONS = [
    (r"^set_max_delay -ignore_clock_latency -from \[get_clocks \{core_clk\}\] -to \[get_clocks \{ring_clk\}\]",
     "Core to ring crossings end on synchronizers or on result data held until\n"
     "# its toggle has crossed, so each is bounded in delay only."),
    (r"^set_max_delay -ignore_clock_latency -from \[get_clocks \{ring_clk\}\] -to \[get_clocks \{core_clk\}\]",
     "Ring to core crossings end on synchronizers or on command data held until\n"
     "# its toggle has crossed, so each is bounded in delay only."),
    (r"^set_false_path -hold -from \[get_clocks \{(core|ring)_clk\}\] -to \[get_clocks \{(core|ring)_clk\}\]",
     "The clocks are asynchronous, and the receiving side samples a crossing\n"
     "# only through a synchronizer or after one, so there is no hold check."),
    (r"^set_(max_delay -ignore_clock_latency|false_path -hold) -from \[list \[get_ports \{core_rst_n\}\] \[get_ports \{ring_rst_n\}\]\]",
     "Both resets are asserted asynchronously and enter through synchronizers\n"
     "# in each domain, so their paths are bounded in delay without a hold check."),
]


def fail(message):
    print(f"FAIL top_sdc: {message}")
    sys.exit(1)


def commands(path):
    """Commands of a write_sdc file, continuation lines joined and spacing normalized."""
    found, pending = [], ""
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("#") and not pending:
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = " ".join((pending + line).split())
        pending = ""
        if text:
            found.append(text)
    if pending:
        fail(f"{path} ends inside a command")
    return found


def split_port(command):
    """A port delay without its port, and the port."""
    match = re.fullmatch(r"(.*) \[get_ports \{(\S+)\}\]", command)
    if not match:
        fail(f"unparsed port delay: {command}")
    return match.group(1), match.group(2)


def port_list(names, buses):
    """Port names with every complete bus written as BUS[*]."""
    by_bus = collections.defaultdict(set)
    words = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match:
            by_bus[match.group(1)].add(int(match.group(2)))
        else:
            words.append(name)
    for bus, bits in by_bus.items():
        if bits == buses.get(bus):
            words.append(f"{bus}[*]")
        else:
            words += [f"{bus}[{bit}]" for bit in sorted(bits)]
    return " ".join(sorted(words))


def generate(args):
    evaluated = commands(args.effective)
    buses = collections.defaultdict(set)
    with open(args.pins) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row["bit"] != "":
                buses[row["bus"]].add(int(row["bit"]))

    clocks, modes, exceptions = [], [], []
    delays = collections.OrderedDict()
    dropped = collections.Counter()
    for command in evaluated:
        name = command.split()[0]
        if name in DROPPED:
            dropped[name] += 1
        elif name not in KEPT:
            fail(f"no rule for {name}: add it to KEPT or DROPPED in flow/views/top_sdc.py")
        elif name in ("set_input_delay", "set_output_delay"):
            key, port = split_port(command)
            delays.setdefault(key, []).append(port)
        elif name in EXCEPTIONS:
            if re.search(r"get_(pins|cells|nets)", command):
                fail(f"an exception on the block's inside cannot be seen from the top: {command}")
            reason = next((text for pattern, text in REASONS if re.match(pattern, command)), None)
            if reason is None:
                fail(f"no written reason for: {command}")
            exceptions.append((reason, command))
        elif name == "set_case_analysis":
            modes.append(command)
        else:
            clocks.append(command)

    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{(\S+)\}\]", " ".join(delays))))
    lines = [
        "# " + "=" * 76,
        "# pcu_top.sdc  Functional constraints of the PCU for the top",
        "# " + "=" * 76,
        f"# Generated by flow/views/top_sdc.py from {args.source}, as OpenSTA",
        f"# evaluated it at {args.corner} on {args.odb}. make views writes it again;",
        "# do not edit.",
        "#",
        "# Port delays count from the clock's arrival at the reference pin, the",
        f"# register whose latency lies nearest the clock's mean at {args.corner}:",
    ]
    lines += [f"#   {pin}" for pin in references]
    lines += ["#", "# Left out, since the top sets them for itself:"]
    lines += [f"#   {name:<20} {DROPPED[name]} ({count})" for name, count in sorted(dropped.items())]
    lines += ["", "set_units -time ps -capacitance fF"]
    lines += ["", "# " + "-" * 76, "# Clocks", "# " + "-" * 76, ""] + clocks
    lines += ["", "# " + "-" * 76, "# Mode", "# " + "-" * 76, "", "# Functional mode, scan enable low"] + modes
    lines += ["", "# " + "-" * 76, "# Port budgets", "# " + "-" * 76, ""]
    for key, ports in delays.items():
        lines.append(f"{key} [get_ports {{{port_list(ports, buses)}}}]")
    lines += ["", "# " + "-" * 76, "# Exceptions", "# " + "-" * 76]
    for reason, command in exceptions:
        lines += ["", f"# {reason}", command]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"top_sdc: {len(clocks)} clock, {len(modes)} mode, {len(delays)} port delay and "
          f"{len(exceptions)} exception commands; {sum(dropped.values())} commands left out")


def latencies(path):
    """{clock: {pin: ps}} of the register clock pins, and {clock: mean}."""
    pins = collections.defaultdict(dict)
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["figure"] == "latency":
                pins[row["clock"]][row["pin"]] = float(row["ps"])
    if not pins:
        fail(f"no register latencies in {path}")
    return pins, {clock: sum(values.values()) / len(values) for clock, values in pins.items()}


def corner_references(path):
    """{clock: {pin}} of the reference pins that a corner's constraints give their port delays."""
    found = collections.defaultdict(set)
    for command in commands(path):
        match = re.search(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]", command)
        if match:
            found[match.group(1)].add(match.group(2))
    return found


def check(args):
    """The file, read back alone, must give the kept part of the flow's constraints at its corner, and the same
    apart from the reference pins at the other corners, whose arrival must stay near that of each corner's own."""
    def kept(path, anonymous=False):
        found = collections.Counter()
        for command in commands(path):
            if command.split()[0] in KEPT:
                found[re.sub(r"-reference_pin \[get_pins \{\S+\}\]", "-reference_pin PIN", command) if anonymous else command] += 1
        return found

    have = kept(args.readback)
    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{(\S+)\}\]", " ".join(have))))
    for corner in [args.corner] + args.others:
        want = kept(f"{args.work}/func_{corner}.sdc", corner != args.corner)
        found = kept(args.readback, corner != args.corner)
        missing, extra = want - found, found - want
        for command in list(missing.elements())[:5]:
            print(f"  missing at {corner}: {command}")
        for command in list(extra.elements())[:5]:
            print(f"  extra at {corner}:   {command}")
        if missing or extra:
            fail(f"read back alone, {args.top} gives {sum(missing.values())} commands fewer and "
                 f"{sum(extra.values())} more than the flow's constraints at {corner}")

        pins, means = latencies(f"{args.work}/clocks_{corner}.tsv")
        own = corner_references(f"{args.work}/func_{corner}.sdc")
        for pin in references:
            clock = next((clock for clock in pins if pin in pins[clock]), None)
            if clock is None:
                fail(f"reference pin {pin} is no register clock pin at {corner}")
            if len(own.get(clock, ())) != 1:
                fail(f"the constraints at {corner} give {len(own.get(clock, ()))} reference pins for {clock}, not one")
            chosen = next(iter(own[clock]))
            if chosen not in pins[clock]:
                fail(f"the reference pin {chosen} of {clock} at {corner} is no register clock pin")
            offset = pins[clock][pin] - means[clock]
            error = pins[clock][pin] - pins[clock][chosen]
            print(f"top_sdc: {corner} {clock} reference {pin} {pins[clock][pin]:.1f} ps, mean {means[clock]:.1f} ps "
                  f"(offset {offset:+.1f} ps), the corner's own reference {chosen} {pins[clock][chosen]:.1f} ps "
                  f"(difference {error:+.1f} ps)")
            # The block's constraints take at each corner the register nearest the mean as reference. The
            # top takes the SS one everywhere, and is off by the difference between the two.
            if abs(error) > args.limit:
                fail(f"the reference pin of {clock} arrives {error:+.1f} ps from the reference that the block's "
                     f"constraints take at {corner}, more than {args.limit} ps")
    print(f"PASS top_sdc: {args.top} read alone gives the flow's {sum(have.values())} clock, mode, port and "
          f"exception commands at {args.corner}, and at {', '.join(args.others)} with reference pins within "
          f"{args.limit} ps of those that the block's constraints take there")


def main():
    parser = argparse.ArgumentParser(description="Standalone constraints of the block for the top.")
    commands_parser = parser.add_subparsers(dest="action", required=True)

    writer = commands_parser.add_parser("generate", help="write the top's constraints from the evaluated ones")
    writer.add_argument("--effective", required=True, help="write_sdc output of the flow's constraints")
    writer.add_argument("--pins", required=True, help="pin order view, for the bus widths")
    writer.add_argument("--source", required=True, help="the flow's constraint file, for the header")
    writer.add_argument("--odb", required=True, help="the database it was evaluated on, for the header")
    writer.add_argument("--corner", required=True)
    writer.add_argument("output")

    checker = commands_parser.add_parser("check", help="compare the top's constraints, read back, with the flow's")
    checker.add_argument("--readback", required=True, help="write_sdc output after reading the top's file alone")
    checker.add_argument("--top", required=True)
    checker.add_argument("--work", required=True, help="folder with func_CORNER.sdc and clocks_CORNER.tsv")
    checker.add_argument("--corner", required=True, help="corner the file was evaluated at")
    checker.add_argument("--others", nargs="*", default=[], help="corners compared apart from the reference pins")
    checker.add_argument("--limit", type=float, required=True, help="largest offset of a reference pin, ps")

    args = parser.parse_args()
    generate(args) if args.action == "generate" else check(args)


if __name__ == "__main__":
    main()
