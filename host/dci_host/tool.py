# =============================================================================
#  tool.py : dci-host command-line tool
# =============================================================================

import argparse
import sys

from dci_model import records as rec

from . import registers as regs
from .engine import Engine, EngineError, LostCommand, replay_trace
from .link import CosimLink, DeviceLink, LinkError
from .protocol import ProtocolError
from .responder import ResponderControl, ResponderError
from .workload import WorkloadError, check_payload, pattern_bytes, read_workload, run_workload

EXIT_PASS       = 0
EXIT_FAIL       = 1
EXIT_INCOMPLETE = 2


def number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is not a number") from None

# -----------------------------------------------------------------------------
#  Arguments
# -----------------------------------------------------------------------------

def parser():
    top = argparse.ArgumentParser(prog="dci-host",
                                  description="Drive the initiator engine prototype.")
    link = top.add_mutually_exclusive_group()
    link.add_argument("--cosim", metavar="SOCKET", help="co-simulation socket")
    link.add_argument("--device", metavar="PATH", help="bridge character device")
    top.add_argument("--responder", metavar="SOCKET", help="responder control socket")
    top.add_argument("--timeout-us", type=int, metavar="US",
                     help="time-out of one wait, in microseconds of design time")
    commands = top.add_subparsers(dest="command", required=True)

    commands.add_parser("status", help="read and decode the status registers")

    read = commands.add_parser("read", help="read a register")
    read.add_argument("register", help="name or address")

    write = commands.add_parser("write", help="write a register")
    write.add_argument("register", help="name or address")
    write.add_argument("value", type=number)

    reset = commands.add_parser("reset", help="reset the core and wait for it")
    reset.add_argument("--pin", action="store_true", help="use the reset pin (co-simulation)")

    configure = commands.add_parser("configure", help="write the transport settings")
    configure.add_argument("--enable", action=argparse.BooleanOptionalAction, default=None)
    configure.add_argument("--ports", type=number, metavar="MASK")
    configure.add_argument("--idle-us", type=number)
    configure.add_argument("--retransmit-us", type=number)
    configure.add_argument("--retry-limit", type=number)
    configure.add_argument("--prefix", type=number, metavar="WORD",
                           help="DESTINATION_PREFIX")
    configure.add_argument("--source", type=number, metavar="MAC", help="48-bit source address")

    load = commands.add_parser("load", help="load host memory")
    load.add_argument("address", type=number)
    source = load.add_mutually_exclusive_group(required=True)
    source.add_argument("--file")
    source.add_argument("--pattern", help="address, zero, ones or a byte value")
    load.add_argument("--length", type=number, help="bytes of the pattern")
    load.add_argument("--verify", action="store_true", help="read the range back")

    dump = commands.add_parser("dump", help="read host memory")
    dump.add_argument("address", type=number)
    dump.add_argument("length", type=number)
    dump.add_argument("--output", help="write the bytes to a file")

    post = commands.add_parser("post", help="post one work request and ring the doorbell")
    post.add_argument("--tag", type=number, default=0)
    post.add_argument("--key", type=number, required=True)
    post.add_argument("--host-address", type=number, required=True)
    post.add_argument("--length", type=number, required=True)
    post.add_argument("--remote-address", type=number, default=0)
    post.add_argument("--no-wait", action="store_true")

    run = commands.add_parser("run", help="run a workload file")
    run.add_argument("workload")
    run.add_argument("--check", action="store_true",
                     help="compare the responder's image with host memory")

    trace = commands.add_parser("trace", help="arm the trace or read it back")
    actions = trace.add_subparsers(dest="action", required=True)
    arm = actions.add_parser("arm")
    arm.add_argument("--classes", default="all",
                     help="comma-separated: " + ", ".join(regs.TRACE_CLASSES) + ", or all")
    arm.add_argument("--trigger", choices=sorted(regs.TRACE_SOURCES), default="arm")
    arm.add_argument("--kind", help="record kind of a kind trigger")
    actions.add_parser("force")
    back = actions.add_parser("read")
    back.add_argument("file")
    back.add_argument("--running", action="store_true", help="leave the capture armed")

    replay = commands.add_parser("replay", help="replay a trace file in the model")
    replay.add_argument("file")
    replay.add_argument("--from-reset", action="store_true")
    replay.add_argument("--contexts", type=int)
    replay.add_argument("--live", type=number, default=0, metavar="MASK")
    replay.add_argument("--complete", action="store_true",
                        help="the trace ends after traffic has drained")

    phy = commands.add_parser("phy", help="set a PHY control (co-simulation)")
    phy.add_argument("port", type=int)
    phy.add_argument("control", type=int)
    phy.add_argument("value", type=int)

    advance = commands.add_parser("advance", help="let design time run")
    advance.add_argument("microseconds", type=float)
    return top

# -----------------------------------------------------------------------------
#  Commands
# -----------------------------------------------------------------------------

def classes_mask(text):
    if text == "all":
        return 0x3F
    mask = 0
    for name in text.split(","):
        if name not in regs.TRACE_CLASSES:
            raise EngineError(f"unknown trace class {name}")
        mask |= 1 << regs.TRACE_CLASSES[name]
    return mask


def show_register(name, value):
    fields = " ".join(f"{field}={value_}" for field, value_ in regs.decode(name, value).items())
    address = regs.address_of(name)
    print(f"{name:<20} 0x{address:04x}  0x{value:08x}  {fields}".rstrip())


def command_replay(arguments):
    options = {"from_reset": arguments.from_reset, "live_ports": arguments.live,
               "complete": arguments.complete}
    if arguments.contexts is not None:
        options["contexts"] = arguments.contexts
    result = replay_trace(arguments.file, **options)
    if not result.passed:
        print(f"replay: FAIL {arguments.file}")
        print(result.message)
        return EXIT_FAIL
    if not result.complete:
        print(f"replay: INCOMPLETE {arguments.file}: {result.message}")
        for line, text in result.gaps:
            print(f"  line {line}: {text}")
        return EXIT_INCOMPLETE
    print(f"replay: PASS {arguments.file}: {result.replayed} records")
    return EXIT_PASS


def open_engine(arguments):
    if arguments.cosim:
        link = CosimLink(arguments.cosim)
    elif arguments.device:
        link = DeviceLink(arguments.device)
    else:
        raise LinkError("no link: give --cosim SOCKET or --device PATH")
    responder = ResponderControl(arguments.responder) if arguments.responder else None
    return Engine(link, responder, timeout_us=arguments.timeout_us)


def dispatch(engine, arguments):
    command = arguments.command
    if command == "status":
        values = engine.status()
        for name, value in values.items():
            show_register(name, value)
        return EXIT_PASS

    if command == "read":
        address = regs.address_of(arguments.register)
        show_register(regs.name_of(address), engine.read_register(address))
        return EXIT_PASS

    if command == "write":
        engine.write_register(arguments.register, arguments.value)
        try:
            engine.fence()
        except LostCommand:
            # a write of the bridge or core bit ends the session behind it
            engine.fence()
        return EXIT_PASS

    if command == "reset":
        engine.reset(by_pin=arguments.pin)
        print(f"core reset: {engine.contexts} contexts free, {engine.credits} credits")
        return EXIT_PASS

    if command == "configure":
        engine.configure(enable=arguments.enable, ports=arguments.ports,
                         idle_us=arguments.idle_us, retransmit_us=arguments.retransmit_us,
                         retry_limit=arguments.retry_limit,
                         destination_prefix=arguments.prefix, source_address=arguments.source)
        return EXIT_PASS

    if command == "load":
        if arguments.file:
            with open(arguments.file, "rb") as file:
                data = file.read()
        else:
            if arguments.length is None:
                raise EngineError("a pattern needs --length")
            data = pattern_bytes(arguments.pattern, arguments.address, arguments.length)
        loaded = engine.load(arguments.address, data, verify=arguments.verify)
        print(f"loaded {loaded} bytes at 0x{arguments.address:x}")
        return EXIT_PASS

    if command == "dump":
        data = engine.read_memory(arguments.address, arguments.length)
        if arguments.output:
            with open(arguments.output, "wb") as file:
                file.write(data)
        else:
            for offset in range(0, len(data), 16):
                print(f"{arguments.address + offset:08x}  {data[offset:offset + 16].hex(' ')}")
        return EXIT_PASS

    if command == "post":
        engine.post(arguments.tag, arguments.key, arguments.host_address, arguments.length,
                    arguments.remote_address)
        engine.doorbell()
        if arguments.no_wait:
            engine.fence()
            return EXIT_PASS
        engine.wait(tags=[arguments.tag])
        outcome = engine.outcome(arguments.tag)
        print(f"tag {arguments.tag}: {outcome}")
        return EXIT_PASS if outcome == "delivered" else EXIT_FAIL

    if command == "run":
        workload = read_workload(arguments.workload)
        result = run_workload(engine, workload, arguments.timeout_us)
        counts = ", ".join(f"{count} {outcome}" for outcome, count in sorted(result.summary.items()))
        elapsed = (result.end_ps - result.start_ps) / 1e6
        print(f"{len(result.requests)} requests: {counts}; {elapsed:.1f} us, "
              f"{result.rate:,.0f} requests a second")
        code = EXIT_PASS if result.summary.get("delivered", 0) == len(result.requests) else EXIT_FAIL
        if arguments.check:
            if engine.responder is None:
                raise EngineError("--check needs --responder")
            checked, problems = check_payload(workload, result, engine.responder)
            print(f"payload: {checked} requests compared, {len(problems)} differ")
            for problem in problems:
                print(f"  {problem}")
            if problems or not checked:
                code = EXIT_FAIL
        return code

    if command == "trace":
        if arguments.action == "arm":
            kind = None
            if arguments.kind:
                kind = rec.kind_number(arguments.kind.upper())
            control = engine.arm_trace(classes_mask(arguments.classes), arguments.trigger, kind)
            print(f"armed, TRACE_CONTROL 0x{control | regs.TRACE_ARM:08x}")
            return EXIT_PASS
        if arguments.action == "force":
            engine.force_trigger()
            return EXIT_PASS
        result = engine.read_trace(arguments.file, stop=not arguments.running)
        print(f"{len(result.values)} records to {arguments.file}, {result.lost} lost in capture")
        for gap in result.gaps:
            print(f"  gap after record {gap.after}: {gap.reason}")
        return EXIT_PASS if result.complete else EXIT_INCOMPLETE

    if command == "phy":
        engine.link.phy(arguments.port, arguments.control, arguments.value)
        return EXIT_PASS

    if command == "advance":
        engine.run(arguments.microseconds)
        return EXIT_PASS
    raise EngineError(f"unknown command {command}")


def main(argv=None):
    arguments = parser().parse_args(argv)
    if arguments.command == "replay":
        return command_replay(arguments)

    engine = None
    try:
        engine = open_engine(arguments)
        code = dispatch(engine, arguments)
        for note in engine.events:
            print(f"note: {note}", file=sys.stderr)
        return code
    except (LinkError, EngineError, ProtocolError, ResponderError, WorkloadError,
            rec.RecordError, OSError) as error:
        print(f"dci-host: {error}", file=sys.stderr)
        return EXIT_FAIL
    finally:
        if engine is not None:
            engine.close()


if __name__ == "__main__":
    sys.exit(main())
