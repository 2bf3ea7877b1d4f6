import argparse
import sys

from . import eyescan, protocol, readback
from .device import Device, DeviceError

NO_CLEAN_STEP = 2


def number(text):
    return int(text, 0)


def mask(text, names):
    """A bit mask from a comma-separated list of bit numbers or names."""
    value = 0
    for item in filter(None, (part.strip() for part in text.split(","))):
        lowered = [name.lower() for name in names]
        if item.lower() in lowered:
            value |= 1 << lowered.index(item.lower())
        elif item.isdigit() and int(item) < 8:
            value |= 1 << int(item)
        else:
            raise argparse.ArgumentTypeError("%r is not one of %s or 0 to 7" % (item, ", ".join(names)))
    return value


def parse_arguments(argv):
    parser = argparse.ArgumentParser(prog="python3 -m parser_host",
                                     description="Register and trace access through the USB FIFO bridge.",
                                     epilog="status begins with the image's VERSION and the release it names. "
                                            "Class code 7 is decoded as L2ctrl whatever the version, "
                                            "because images before release 1.1 never send it.")
    parser.add_argument("--device", help="USB FIFO device file")
    parser.add_argument("--timeout", type=float, default=2.0, help="seconds to wait for a response")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("registers", help="print the register map")
    one = commands.add_parser("read", help="read a register by name, STAT[p][n] or address")
    one.add_argument("register")
    one = commands.add_parser("write", help="write a register")
    one.add_argument("register")
    one.add_argument("value", type=number)
    one = commands.add_parser("echo", help="send one byte and check that it comes back")
    one.add_argument("byte", type=number)
    one = commands.add_parser("arm", help="configure and arm the trace")
    one.add_argument("--ports", default="", help="port list of the trigger match, such as 0,3")
    one.add_argument("--classes", default="", help="class list, such as IPv4,Deep")
    one.add_argument("--flags", default="", help="flag list, such as fcs,ecc; empty matches any record")
    one.add_argument("--pretrigger", type=number)
    one.add_argument("--depth", type=number, help="the ring holds 2^depth records, 4 to 22")
    one.add_argument("--stop-when-full", action="store_true")
    one.add_argument("--trigger-now", action="store_true", help="the first record fires the trigger")
    commands.add_parser("status", help="image version, trace status, indices, drops, valid count, order errors "
                                       "and clock gates")
    one = commands.add_parser(
        "dump", help="read trace records and print them decoded, or lost",
        description="A record is printed as lost, with the reason, when the valid count, the memory reset bit or "
                    "the write index changed during the dump (changed), when it lies outside the valid range "
                    "(invalid), or when it arrived as eight zero bytes (zero). A range read while ORDER_ERRORS "
                    "moved is read again with paced writing, which stays on.")
    one.add_argument("first", type=number)
    one.add_argument("count", type=number)
    one = commands.add_parser("stats", help="statistics counters of one port")
    one.add_argument("port", type=int)
    one = commands.add_parser("rx-delay", help="read the receive delay of a port, or move it to a tap count")
    one.add_argument("port", type=int)
    one.add_argument("count", type=number, nargs="?", help="target tap count, 0 to 127")
    one.add_argument("--busy-timeout", type=float, default=0.1, help="seconds to wait for the move to end")
    one = commands.add_parser(
        "eye-scan", help="step the receive delay of a port and pick the centre of the widest clean run",
        description="At every count the port's counters of good frames, FCS errors, receive errors, runts and "
                    "lost starts are cleared and read after the dwell. A step is clean when it has no error or "
                    "lost start and at least FRACTION of the best step's good frames. The centre of the widest "
                    "run of clean steps is chosen, the lower middle on an even run and the lowest run on a tie. "
                    "With --write the centre is left in the port, otherwise the count before the scan is "
                    "restored. Exit status 2 means no clean step.")
    one.add_argument("port", type=int)
    one.add_argument("--from", dest="first", type=number, default=0)
    one.add_argument("--to", dest="last", type=number, default=protocol.TAPS - 1)
    one.add_argument("--step", type=number, default=4)
    one.add_argument("--dwell", type=float, default=0.1, help="seconds of traffic counted at each step")
    one.add_argument("--settle", type=float, default=1e-3,
                     help="seconds between the end of a move and the counter clear, for frames cut by the move")
    one.add_argument("--fraction", type=float, default=eyescan.CLEAN_FRACTION)
    one.add_argument("--busy-timeout", type=float, default=0.1, help="seconds to wait for each move to end")
    one.add_argument("--write", action="store_true", help="leave the centre in the port")
    return parser, parser.parse_args(argv)


def print_registers(out):
    out.write("%-7s %-20s %-16s %s\n" % ("address", "name", "access", "reset"))
    for register in protocol.REGISTERS:
        out.write("0x%04x  %-20s %-16s 0x%08x\n" % (register.address, register.name, register.access,
                                                   register.reset))
    out.write("0x%04x  %-20s %-16s 0x%08x, p 0 to 7; write bits 6:0 target, read 6:0 count, 14:8 target, "
              "16 busy\n" % (protocol.RX_DELAY_BASE, "RX_DELAY[p]", "RW", protocol.RX_DELAY_RESET))
    out.write("0x%04x  %-20s %-16s 0, p 0 to 7 at a stride of %d, n 0 to %d (%s)\n" % (
        protocol.STAT_BASE, "STAT[p][n]", protocol.WRITE_CLEARS, protocol.STAT_STRIDE,
        len(protocol.STAT_COUNTERS) - 1, ", ".join(protocol.STAT_COUNTERS)))


def trace_status(device, out, version):
    status = device.read(protocol.address_of("TRACE_STATUS"))
    bits = [name for bit, name in enumerate(protocol.TRACE_STATUS_NAMES) if status >> bit & 1]
    out.write("status %s\n" % (" ".join(bits) or "idle"))
    names = ["TRACE_WRITE_INDEX", "TRACE_TRIGGER_INDEX", "TRACE_DROPS", "TRACE_DEPTH"]
    if protocol.has_validity(version):
        names += ["TRACE_VALID", "ORDER_ERRORS"]
    for name in names:
        out.write("%-20s %d\n" % (name.lower().removeprefix("trace_"), device.read(protocol.address_of(name))))


def run(arguments, device, out, errors=None):
    errors = errors or sys.stderr
    command = arguments.command
    if command == "read":
        address = protocol.address_of(arguments.register)
        out.write("%s 0x%08x\n" % (protocol.name_of(address), device.read(address)))
    elif command == "write":
        address = protocol.address_of(arguments.register)
        device.write(address, arguments.value)
        out.write("%s <- 0x%08x\n" % (protocol.name_of(address), arguments.value & 0xFFFFFFFF))
    elif command == "echo":
        response = device.transact(protocol.echo(arguments.byte))
        if response.byte != arguments.byte & 0xFF:
            raise DeviceError("echo returned 0x%02x for 0x%02x" % (response.byte, arguments.byte & 0xFF))
        out.write("echo 0x%02x\n" % response.byte)
    elif command == "arm":
        classes = list(protocol.CLASS_NAMES.values())
        flags = list(protocol.TRACE_FLAG_NAMES)
        ports = mask(arguments.ports, [str(port) for port in range(8)])
        device.write("TRACE_CONTROL", 0)
        if arguments.depth is not None:
            device.write("TRACE_DEPTH", arguments.depth)
        if arguments.pretrigger is not None:
            device.write("TRACE_PRETRIGGER", arguments.pretrigger)
        device.write("TRACE_MATCH", protocol.match_word(ports, mask(arguments.classes, classes),
                                                        mask(arguments.flags, flags)))
        control = protocol.CONTROL_ARM
        control |= protocol.CONTROL_STOP_WHEN_FULL if arguments.stop_when_full else 0
        control |= protocol.CONTROL_TRIGGER_NOW if arguments.trigger_now else 0
        device.write("TRACE_CONTROL", control)
        trace_status(device, out, device.read(protocol.address_of("VERSION")))
    elif command == "status":
        version = device.read(protocol.address_of("VERSION"))
        out.write("version 0x%08x release %s\n" % (version, protocol.release_of(version)))
        trace_status(device, out, version)
        if protocol.has_gates(version):
            gates = protocol.GateStatus.decode(device.read(protocol.address_of("GATE_STATUS")))
            out.write("".join(line + "\n" for line in gates.lines()))
    elif command == "dump":
        lines = readback.dump(device, arguments.first, arguments.count, errors)
        for line in lines:
            out.write(line.describe() + "\n")
        out.write(readback.summary(lines))
    elif command == "stats":
        version = device.read(protocol.address_of("VERSION"))
        for counter, name in enumerate(protocol.stat_counters(version)):
            value = device.read(protocol.stat_address(arguments.port, counter))
            out.write("%2d %-16s %d\n" % (counter, name, value))
    elif command == "rx-delay":
        if arguments.count is None:
            state = eyescan.read_state(device, arguments.port)
        else:
            state = eyescan.move(device, arguments.port, arguments.count, arguments.busy_timeout)
        out.write("RX_DELAY[%d] %s\n" % (arguments.port, state.describe()))
    elif command == "eye-scan":
        if not 0 < arguments.fraction <= 1:
            raise ValueError("fraction %g outside 0 to 1" % arguments.fraction)
        counts = eyescan.counts_of(arguments.first, arguments.last, arguments.step)
        eye = eyescan.scan(device, arguments.port, counts, arguments.settle, arguments.dwell,
                           arguments.busy_timeout, arguments.fraction, arguments.write)
        out.write(eyescan.summary(arguments.port, eye, arguments.fraction))
        if eye.centre is None:
            raise eyescan.NoCleanStep("port %d: no clean step, nothing written" % arguments.port)


def main(argv=None, out=sys.stdout, errors=None, device=None):
    """device replaces the device file, for a simulated bridge."""
    errors = errors or sys.stderr
    parser, arguments = parse_arguments(argv)
    if arguments.command == "registers":
        print_registers(out)
        return 0
    if not arguments.device and device is None:
        parser.error("--device is needed for %s" % arguments.command)
    try:
        if device is None:
            with Device.open(arguments.device, arguments.timeout) as opened:
                run(arguments, opened, out, errors)
        else:
            run(arguments, device, out, errors)
    except eyescan.NoCleanStep as error:
        print("error: %s" % error, file=errors)
        return NO_CLEAN_STEP
    except (DeviceError, eyescan.ScanError, readback.OrderError, ValueError) as error:
        print("error: %s" % error, file=errors)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
