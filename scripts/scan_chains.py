#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist, NetlistError, cell_outputs

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SPARE = re.compile(r"^\\?spare_")
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


# TRACING
# The stitch drives each scan_out through an AND gate with scan_mode, which
# is followed like a buffer when its other input comes from scan_mode.
AND_GATE = re.compile(r"^sg13g2_and2_\d+$")
_drivers = {}


def driver_of(netlist, outputs, net):
    if not _drivers:
        for name, instance in netlist.instances.items():
            for output in outputs.get(instance.cell, ()):
                if instance.pins.get(output):
                    _drivers[instance.pins[output]] = name
    return _drivers.get(net)


def from_port(netlist, outputs, net, port):
    inverted = False
    for _ in range(64):
        if net == port:
            return not inverted
        sources = [right for left, right in netlist.assigns if left == net]
        if sources:
            net = sources[0]
            continue
        name = driver_of(netlist, outputs, net)
        if name is None:
            return False
        instance = netlist.instances[name]
        if INVERTER.match(instance.cell):
            inverted = not inverted
        elif not BUFFER.match(instance.cell):
            return False
        net = instance.pins.get("A")
    return False


# From a net, buffers, delay cells, inverters and assigns are followed to the
# scan inputs of flops and to the scan_out ports. Other loads are functional.
def scan_sinks(netlist, outputs, net, inverted):
    sinks = []
    stack = [(net, inverted)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            sinks.append(("port", net, inverted))
        for kind, name, pin in netlist.loads.get(net, []):
            if kind == "assign":
                stack.append((netlist.assigns[name][0], inverted))
                continue
            instance = netlist.instances[name]
            if SCAN_FLOP.match(instance.cell) and pin == "SCD":
                sinks.append(("flop", name, inverted))
            elif AND_GATE.match(instance.cell) and pin in ("A", "B"):
                other = instance.pins.get("B" if pin == "A" else "A")
                if other and from_port(netlist, outputs, other, "scan_mode"):
                    stack.append((instance.pins["X"], inverted))
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                (output,) = outputs[instance.cell]
                if instance.pins.get(output):
                    stack.append((instance.pins[output], inverted ^ bool(INVERTER.match(instance.cell))))
    return sinks


def trace_chain(netlist, outputs, chain):
    port = f"scan_in[{chain}]"
    if netlist.ports.get(port) != "input":
        raise NetlistError(f"the netlist has no input {port}")
    members = []
    seen = set()
    sinks = scan_sinks(netlist, outputs, port, False)
    while True:
        where = f"after {plain(members[-1][0])} (flop {len(members)})" if members else f"at {port}"
        if not sinks:
            raise NetlistError(f"chain {chain} is open {where}")
        if len(sinks) > 1:
            names = ", ".join(plain(name) for _, name, _ in sinks[:4])
            raise NetlistError(f"chain {chain} forks {where}: {names}")
        kind, name, inverted = sinks[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends on {name}")
            return members, inverted
        if name in seen:
            raise NetlistError(f"chain {chain} loops at {plain(name)}")
        seen.add(name)
        members.append((name, inverted))
        instance = netlist.instances[name]
        sinks = []
        for pin, flip in (("Q", False), ("Q_N", True)):
            if instance.pins.get(pin):
                sinks += scan_sinks(netlist, outputs, instance.pins[pin], inverted ^ flip)


# A spare register stays off the chains while its SCE and D are still on
# tie cells; the clock tree may already clock it. Once a metal change
# stitches it or gives it data, it counts like any other scan flop.
def tied(netlist, net):
    driver = netlist.driver.get(net) if net else None
    return driver is not None and driver[0] == "cell" and netlist.instances[driver[1]].cell in TIE_CELLS


def unused_spare(netlist, name):
    instance = netlist.instances[name]
    return SPARE.match(name) is not None and all(tied(netlist, instance.pins.get(pin)) for pin in ("SCE", "D"))


# A register that a metal change leaves off the chains is named with
# --off-chain. It must hold SCE on a tie and be on no chain.
def trace_all(netlist, outputs, count, off_chain=()):
    chains = [trace_chain(netlist, outputs, chain) for chain in range(count)]
    on_chains = {name for members, _ in chains for name, _ in members}
    by_plain = {plain(name): name for name in netlist.instances}
    for name in off_chain:
        if name not in by_plain or not SCAN_FLOP.match(netlist.instances[by_plain[name]].cell):
            raise NetlistError(f"off-chain register {name} is no scan flop of the netlist")
        if by_plain[name] in on_chains:
            raise NetlistError(f"off-chain register {name} is on a chain")
        if not tied(netlist, netlist.instances[by_plain[name]].pins.get("SCE")):
            raise NetlistError(f"off-chain register {name} has SCE on a net that no tie drives")
    left = [plain(name) for name, instance in netlist.instances.items()
            if SCAN_FLOP.match(instance.cell) and name not in on_chains and not unused_spare(netlist, name)
            and plain(name) not in off_chain]
    if left:
        raise NetlistError(f"{len(left)} scan flops are on no chain, e.g. {', '.join(left[:4])}")
    return chains


# STITCH LOG
def stitch_lengths(path):
    lengths = {}
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            for line in handle:
                match = re.match(r"scan chain (\d+): (\d+) flops", line)
                if match:
                    lengths[int(match.group(1))] = int(match.group(2))
    except OSError as error:
        raise NetlistError(f"cannot read the stitch log {path}: {error}")
    if not lengths:
        raise NetlistError(f"no chain lengths in the stitch log {path}")
    return lengths


# COMMANDS
def command_trace(arguments, netlist, outputs):
    chains = trace_all(netlist, outputs, arguments.chains, arguments.off_chain)
    problems = []
    if arguments.stitch_log:
        logged = stitch_lengths(arguments.stitch_log)
        for chain, (members, _) in enumerate(chains):
            if logged.get(chain) != len(members):
                problems.append(f"chain {chain}: {len(members)} flops in the netlist, "
                                f"{logged.get(chain, 'none')} in the stitch log")
    lengths = [len(members) for members, _ in chains]
    if arguments.balance is not None:
        balance = max(lengths) / min(lengths)
        if balance > arguments.balance:
            problems.append(f"chain balance: {min(lengths)} to {max(lengths)} flops, "
                            f"{balance:.3f} (limit {arguments.balance:g})")

    lines = [f"netlist {arguments.netlist}", "",
             f"{'chain':>5} {'flops':>6} {'inverted':>8}  first flop / last flop"]
    for chain, (members, inverted) in enumerate(chains):
        lines.append(f"{chain:>5} {len(members):>6} {'yes' if inverted else 'no':>8}  "
                     f"{plain(members[0][0])} / {plain(members[-1][0])}")
    lines.append(f"{'total':>5} {sum(lengths):>6}")
    if arguments.balance is not None:
        lines.append(f"longest to shortest {max(lengths) / min(lengths):.3f}, limit {arguments.balance:g}")
    lines += [f"FAIL  {problem}" for problem in problems]
    report = "\n".join(lines) + "\n"
    print(report, end="")
    with open(arguments.report, "w", encoding="utf-8") as handle:
        handle.write(report)

    with open(arguments.plusargs, "w", encoding="utf-8") as handle:
        for chain, (members, inverted) in enumerate(chains):
            handle.write(f"+chain_length_{chain}={len(members)}\n+chain_inverted_{chain}={int(inverted)}\n")
    if arguments.order:
        with open(arguments.order, "w", encoding="utf-8") as handle:
            for chain, (members, _) in enumerate(chains):
                for position, (name, inverted) in enumerate(members, 1):
                    handle.write(f"{chain} {position} {plain(name)}{' inverted' if inverted else ''}\n")
    return 1 if problems else 0


def command_cut(arguments, netlist, outputs):
    members, _ = trace_chain(netlist, outputs, arguments.chain)
    if arguments.position is None:
        arguments.position = (len(members) + 1) // 2
    if not 1 <= arguments.position <= len(members):
        raise NetlistError(f"chain {arguments.chain} has {len(members)} flops, no flop {arguments.position}")
    name = members[arguments.position - 1][0]
    instance = netlist.instances[name]
    statement = netlist.statement(name)
    changed, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(1'b0)", statement)
    if count != 1:
        raise NetlistError(f"{plain(name)} has {count} SCD connections")
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(netlist.text[:instance.start] + changed + netlist.text[instance.end:])
    print(f"chain {arguments.chain} cut at flop {arguments.position} of {len(members)}: "
          f"{plain(name)}.SCD tied low (was {instance.pins['SCD']})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist, or cut one.")
    parser.add_argument("--cells", action="append", required=True, help="cell models (Verilog)")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("--chains", type=int, required=True)
    trace.add_argument("--stitch-log", help="stitch log whose chain lengths must agree")
    trace.add_argument("--report", required=True)
    trace.add_argument("--plusargs", required=True, help="chain lengths for the testbench")
    trace.add_argument("--order", help="every flop with its chain and position")
    trace.add_argument("--off-chain", action="append", default=[],
                       help="scan flop that a metal change leaves off the chains, repeated")
    trace.add_argument("--balance", type=float, help="largest ratio of the longest chain to the shortest")

    cut = commands.add_parser("cut")
    cut.add_argument("netlist")
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--position", type=int,
                     help="flop whose scan input is tied low, counted from 1 at scan_in (default: the middle one)")
    cut.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        outputs = cell_outputs(arguments.cells)
        netlist = Netlist(arguments.netlist, outputs)
        if arguments.command == "trace":
            return command_trace(arguments, netlist, outputs)
        return command_cut(arguments, netlist, outputs)
    except NetlistError as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
