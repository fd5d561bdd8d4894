#!/usr/bin/env python3
# Scan chain shift check

import argparse
import collections
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

NAME = "scan_chains"
THREADS = 4
CHAINS = 16
BENCH = "tests/scan_shift_tb.sv"
MACRO_MODELS = "tb/models"
REPORT_LINE = re.compile(r"chain\s+(\d+)\s+length\s+(\d+)\s+(?:gate\s+changes\s+\d+\s+)?clocks\s+(\S+)\s+first\s+(\S+)\s+last\s+(\S+)")
INSTANCE = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|\{[^{}]*\}|[^(){}\s]*)\s*\)")
SCAN_FLOP = re.compile(r"SDF[HL]x\d")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def say(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = REPORT_LINE.fullmatch(line.strip())
            if not match:
                fail(f"{path} line {number} not understood: {line.strip()}")
            chain = int(match.group(1))
            if chain in lengths:
                fail(f"{path} lists chain {chain} twice")
            lengths[chain] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return [lengths[chain] for chain in range(CHAINS)]


def base_name(net):
    return net.split()[0] if net.startswith("\\") else re.match(r"[A-Za-z_][\w$]*", net).group(0)


def connected_nets(expression):
    if not expression:
        return []
    if expression.startswith("{"):
        return [item.strip() for item in expression.strip("{}").split(",") if item.strip()]
    return [expression]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    end = text.rfind("endmodule")
    if end < 0:
        fail(f"{path} has no endmodule")
    netlist = {"modules": re.findall(r"^\s*module\s+(\w+)", text, re.M), "ports": [], "wires": {},
               "assigns": [], "instances": []}
    for piece in text[:end].split(";"):
        statement = piece.strip()
        if not statement:
            continue

        # Escaped names end in a space, so declarations keep theirs
        keyword = statement.split()[0]
        if keyword in ("module", "input", "output", "inout"):
            netlist["ports"].append(piece.lstrip() + ";")
            continue
        if keyword == "wire":
            name = re.sub(r"^\[[^\]]*\]\s*", "", statement.split(None, 1)[1])
            netlist["wires"][base_name(name)] = piece.lstrip() + ";"
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s=]+)\s*", piece.strip() + " ")
            if not match:
                fail(f"{path}: assignment not understood: {statement[:120]}")
            netlist["assigns"].append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            fail(f"{path}: statement not understood: {statement[:120]}")
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = pin.group(2).strip() or None
        if PIN.sub("", match.group(3)).replace(",", "").strip():
            fail(f"{path}: pins of {match.group(2)} not understood")
        netlist["instances"].append((match.group(1), match.group(2).strip(), pins, statement))
    return netlist


# Liberty reading

def liberty_files(masters):
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(platform):
        fail(f"ASAP7 Liberty folder not found at {platform} (is FLOW_HOME set?)")
    thresholds = set()
    for master in masters:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if match:
            thresholds.add(match.group(1))
    files = []
    for suffix in sorted(thresholds):
        if suffix not in VT_NAMES:
            fail(f"no Liberty family for cell suffix _{suffix}")
        found = sorted(path for path in glob.glob(os.path.join(platform, f"asap7sc7p5t_*_{VT_NAMES[suffix]}_TT_nldm_*.lib*"))
                       if "FAKE" not in path)
        if not found:
            fail(f"no typical Liberty for {VT_NAMES[suffix]} cells in {platform}")
        files += found
    return files


def group_attributes(body):
    return dict(re.findall(r'^\s*(\w+)\s*:\s*"?([^";\n]*)"?\s*;', body, re.M))


def parse_cell(body):
    cell = {"pins": [], "sequential": [], "gating": None, "pin_roles": {}}
    gating = re.search(r"^\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?\s*;", body, re.M)
    if gating:
        cell["gating"] = gating.group(1)
    headers = list(re.finditer(r'^\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body, re.M))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
        segment = body[header.end():end]
        direction = re.search(r'^\s*direction\s*:\s*"?(\w+)"?\s*;', segment, re.M)
        function = re.search(r'^\s*(?:function|state_function)\s*:\s*"([^"]*)"', segment, re.M)
        role = re.search(r'^\s*(clock_gate_\w+_pin)\s*:\s*true\s*;', segment, re.M)
        if not direction:
            fail(f"pin {header.group(1)} has no direction")
        if direction.group(1) == "internal":
            continue
        cell["pins"].append((header.group(1), direction.group(1), function.group(1) if function else None))
        if role:
            cell["pin_roles"][role.group(1)] = header.group(1)
    for kind, state, inverse, text in re.findall(r'^\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}',
                                                 body, re.M):
        cell["sequential"].append((kind, state, inverse, group_attributes(text)))
    if re.search(r"^\s*(ff_bank|latch_bank)\s*\(", body, re.M):
        cell["unsupported"] = "bank group"
    if re.search(r"^\s*statetable\s*\(", body, re.M) and not cell["gating"]:
        cell["unsupported"] = "state table"
    return cell


def read_liberty(files, wanted):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        headers = list(re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M))
        for index, header in enumerate(headers):
            name = header.group(1)
            if name not in wanted or name in cells:
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            cells[name] = parse_cell(text[header.end():end])
    return cells


# Shift-mode netlist from Liberty functions

def verilog_expression(function, names):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|()]|\S", function)
    words = []
    operand_before = False
    for token in tokens:
        starts_operand = re.fullmatch(r"[A-Za-z_]\w*|[01]|[!(]", token) is not None
        if starts_operand and operand_before:
            words.append("&")
        if re.fullmatch(r"[A-Za-z_]\w*", token):
            if token not in names:
                raise ValueError(f"\"{function}\" names {token}, which is no pin or state")
            words.append(names[token])
        elif token in ("0", "1"):
            words.append(f"1'b{token}")
        elif token in "!*&+|()":
            words.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            raise ValueError(f"operator {token} in \"{function}\" is not supported")
        operand_before = re.fullmatch(r"[A-Za-z_]\w*|[01]|\)", token) is not None
    return " ".join(words)


def check_cell(cell):
    if "unsupported" in cell:
        raise ValueError(f"{cell['unsupported']} is not supported")
    if cell["gating"] and cell["gating"] not in ("latch_posedge_precontrol", "latch_posedge"):
        raise ValueError(f"clock gate type {cell['gating']} is not supported")
    if len(cell["sequential"]) > 1:
        raise ValueError("more than one ff or latch group")
    for pin, direction, function in cell["pins"]:
        if direction not in ("input", "output"):
            raise ValueError(f"pin {pin} is {direction}")
        if direction == "output" and function is None and not cell["gating"]:
            raise ValueError(f"output {pin} has no function")


def cell_logic(index, cell, nets, clocked):
    names = {}
    for pin, direction, _ in cell["pins"]:
        if direction == "input":
            names[pin] = nets.get(pin) or "1'b0"
    lines = []

    # Clock gate with its enable latched while the clock is low
    if cell["gating"]:
        roles = cell["pin_roles"]
        clock = names[roles["clock_gate_clock_pin"]]
        enables = [names[roles["clock_gate_enable_pin"]]]
        if "clock_gate_test_pin" in roles:
            enables.append(names[roles["clock_gate_test_pin"]])
        latch = f"sim_gate_{index}"
        lines.append(f"  reg {latch};")
        lines.append(f"  always @* if (!{clock} ) {latch} <= {' | '.join(enables)} ;")
        output = nets.get(roles["clock_gate_out_pin"])
        if output:
            lines.append(f"  assign {output} = {clock} & {latch} ;")
        return lines

    # Flip-flop or latch state
    for kind, state, inverse, attributes in cell["sequential"]:
        register = f"sim_state_{index}"
        names[state] = register
        names[inverse] = f"(~{register})"
        lines.append(f"  reg {register};")
        branches = []
        events = []
        for signal, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if signal in attributes:
                lines.append(f"  wire {register}_{signal} = {verilog_expression(attributes[signal], names)} ;")
                branches.append(f"if ({register}_{signal}) {register} <= {value};")
                events.append(f"posedge {register}_{signal}")
        edge = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", attributes.get("clocked_on", ""))
        if kind == "ff" and not events and edge and edge.group(2) in names:
            event = f"{'negedge' if edge.group(1) else 'posedge'} {names[edge.group(2)]} "
            clocked[event].append(f"{register} <= {verilog_expression(attributes['next_state'], names)} ;")
            continue
        if kind == "ff":
            lines.append(f"  wire {register}_clock = {verilog_expression(attributes['clocked_on'], names)} ;")
            branches.append(f"{register} <= {verilog_expression(attributes['next_state'], names)} ;")
            lines.append(f"  always @(posedge {register}_clock{''.join(' or ' + event for event in events)})")
        else:
            lines.append(f"  wire {register}_enable = {verilog_expression(attributes['enable'], names)} ;")
            branches.append(f"if ({register}_enable) {register} <= {verilog_expression(attributes['data_in'], names)} ;")
            lines.append("  always @*")
        lines.append("    " + " else ".join(branches))

    # Outputs
    for pin, direction, function in cell["pins"]:
        if direction == "output" and nets.get(pin):
            lines.append(f"  assign {nets[pin]} = {verilog_expression(function, names)} ;")
    return lines


def tied_pins(master, cell):
    if cell["gating"]:
        return {cell["pin_roles"]["clock_gate_enable_pin"]}
    if SCAN_FLOP.match(master):
        return {"D"}
    return set()


def shift_cone(netlist, cells, macros):

    # Macro pins carry no direction here, so a macro drives only the nets that no cell drives
    drivers = {}
    for index, (master, _, pins, _) in enumerate(netlist["instances"]):
        if master in macros:
            for expression in pins.values():
                for net in connected_nets(expression):
                    drivers.setdefault(net, index)
    for index, (master, _, pins, _) in enumerate(netlist["instances"]):
        if master in cells:
            for pin, direction, _ in cells[master]["pins"]:
                if direction == "output" and pins.get(pin):
                    drivers[pins[pin]] = index
    for target, source in netlist["assigns"]:
        drivers[target] = source

    # Walk back from every scan output through the pins that matter in shift mode
    kept = set()
    aliases = set()
    pending = [f"scan_out[{chain}]" for chain in range(CHAINS)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net]
        if isinstance(driver, str):
            aliases.add(net)
            pending.append(driver)
            continue
        if driver in kept:
            continue
        kept.add(driver)
        master, _, pins, _ = netlist["instances"][driver]
        if master in macros:
            for expression in pins.values():
                pending += connected_nets(expression)
            continue
        tied = tied_pins(master, cells[master])
        for pin, direction, _ in cells[master]["pins"]:
            if direction == "input" and pin not in tied and pins.get(pin):
                pending.append(pins[pin])
    return kept, aliases


def write_flat_netlist(path, source, netlist):
    instances = netlist["instances"]
    masters = collections.Counter(master for master, _, _, _ in instances)
    with_pins = {master for master, _, pins, _ in instances if any(pins.values())}
    macros = {master for master in masters if os.path.isfile(os.path.join(MACRO_MODELS, f"{master}.v"))}
    wanted = set(masters) - macros
    cells = read_liberty(liberty_files(wanted), wanted)
    for master in sorted(wanted):
        if master not in cells:
            if master in with_pins:
                fail(f"no Liberty cell or model for {master}")
            continue
        try:
            check_cell(cells[master])
        except (KeyError, ValueError) as error:
            fail(f"no model for {master}: {error}")
    kept, aliases = shift_cone(netlist, cells, macros)

    # Cells of the cone, written out
    body = []
    clocked = collections.defaultdict(list)
    used = set()
    unconnected = 0
    kept_macros = set()
    for index in sorted(kept):
        master, name, pins, statement = instances[index]
        for expression in pins.values():
            used.update(base_name(net) for net in connected_nets(expression) if not net[0].isdigit())
        if master in macros:
            body.append(f"  {statement};")
            kept_macros.add(master)
            continue
        cell = cells[master]
        tied = tied_pins(master, cell)
        nets = {pin: ("1'b0" if pin in tied else pins.get(pin)) for pin in pins}
        unconnected += sum(1 for pin, direction, _ in cell["pins"]
                           if direction == "input" and pin not in tied and not pins.get(pin))
        try:
            body += cell_logic(index, cell, nets, clocked)
        except (KeyError, ValueError) as error:
            fail(f"cell {name} ({master}): {error}")
    for target, source in netlist["assigns"]:
        if target in aliases:
            body.append(f"  assign {target} = {source} ;")
            used.update(base_name(net) for net in (target, source) if not net[0].isdigit())

    # Flip-flops grouped by clock, one process for each clock net
    for event, updates in clocked.items():
        body.append(f"  always @({event}) begin\n    " + "\n    ".join(updates) + "\n  end")

    with open(path, "w") as handle:
        handle.write(f"// Generated from {source} and ASAP7 Liberty functions by scripts/scan_chains.py\n\n")
        handle.write("\n".join(netlist["ports"]) + "\n")
        handle.write("\n".join(text for name, text in netlist["wires"].items() if name in used) + "\n\n")
        handle.write("\n".join(body) + "\nendmodule\n")
    models = [os.path.join(MACRO_MODELS, f"{master}.v") for master in sorted(kept_macros)]
    return kept, unconnected, models


# Comparison

def stream_mask(bits):
    return (1 << bits) - 1


def expected_window(source, delay, cycles, inverted):
    bits = cycles - delay
    window = source & stream_mask(bits)
    return window ^ stream_mask(bits) if inverted else window


def diagnose(output, inputs, cycles, margin):
    for delay in range(cycles - margin + 1):
        shifted = (output >> delay) & stream_mask(cycles - delay)
        for source in range(CHAINS):
            for inverted in (bool(delay % 2), not delay % 2):
                if shifted == expected_window(inputs[source], delay, cycles, inverted):
                    return source, delay, inverted != bool(delay % 2)
    return None


def judge(chain, length, output, inputs, cycles, margin):
    if output >> length & stream_mask(cycles - length) == expected_window(inputs[chain], length, cycles, length % 2 == 1):
        return True, f"chain {chain:2d} passed, {length} flops, {cycles - length} bits compared", chain, length
    found = diagnose(output, inputs, cycles, margin)

    # No pattern at any length: name the cycle from which the output stands still
    if found is None:
        last = (output >> (cycles - 1)) & 1
        steady = cycles - 1
        while steady > 0 and (output >> (steady - 1)) & 1 == last:
            steady -= 1
        if steady <= cycles - margin:
            return False, f"chain {chain} broken, scan_out[{chain}] holds {last} from cycle {steady}", None, None
        return False, f"chain {chain} broken, no scan_in pattern found at any length", None, None
    source, delay, inverted = found
    polarity = ", inverted" if inverted else ""
    if source != chain:
        return False, f"chain {chain} carries scan_in[{source}] through {delay} flops{polarity}", source, delay
    if delay != length:
        return False, f"chain {chain} shifts through {delay} flops, the report gives {length}{polarity}", source, delay
    return False, f"chain {chain} inverts once more than its {length} flops", source, delay


def main():
    build = os.environ.get("FLOW_BUILD", "build/denim_sci")
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist in Verilator.")
    parser.add_argument("--netlist", default=os.path.join(build, "final", "final.v"), help="netlist with the chains")
    parser.add_argument("--report", default=os.path.join(build, "scan", "chains.rpt"), help="chain report of the scan stage")
    parser.add_argument("--work", default=os.path.join(build, "checks", NAME), help="folder for the build and the logs")
    parser.add_argument("--result", default=os.path.join(build, "checks", f"{NAME}.txt"), help="result file")
    parser.add_argument("--margin", type=int, default=64, help="bits shifted beyond twice the longest chain")
    parser.add_argument("--seed", type=int, default=1, help="seed of the patterns")
    args = parser.parse_args()
    started = time.monotonic()

    # Inputs
    for path in (args.netlist, args.report, BENCH):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    lengths = read_report(args.report)
    say(f"report {args.report}: {CHAINS} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    netlist = read_netlist(args.netlist)
    if netlist["modules"] != ["denim_sci"]:
        fail(f"{args.netlist} holds modules {netlist['modules']}, expected denim_sci alone")
    if any(name.startswith("sim_") for name in netlist["wires"]):
        fail(f"{args.netlist} already uses names that begin with sim_")

    masters = collections.Counter(master for master, _, _, _ in netlist["instances"])
    scan_flops = sum(count for master, count in masters.items() if SCAN_FLOP.match(master))
    say(f"netlist {args.netlist}: {len(netlist['instances'])} cells of {len(masters)} types, {scan_flops} scan flops")

    # Shift-mode netlist
    # Only cells that reach a scan output through scan, scan-enable and clock
    # pins are kept. Scan flop D and clock gate ENA pins are tied low, so a
    # cell whose scan enable is not high loses the pattern here too.
    os.makedirs(args.work, exist_ok=True)
    flat_path = os.path.join(args.work, "shift.v")
    kept, unconnected, models = write_flat_netlist(flat_path, args.netlist, netlist)
    kept_flops = sum(1 for index in kept if SCAN_FLOP.match(netlist["instances"][index][0]))
    say(f"wrote {flat_path}: {len(kept)} cells in the shift paths, {kept_flops} scan flops, "
        f"{unconnected} open inputs tied low, macro models {', '.join(models) or 'none'}")

    # Build the bench
    build_log = os.path.join(args.work, "build.log")
    build_started = time.monotonic()
    say(f"building the bench with Verilator in {args.work}")
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
               "--Mdir", os.path.join(args.work, "obj"), "--top-module", "scan_shift_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "-o", "scan_shift_tb", BENCH, flat_path] + models
    try:
        with open(build_log, "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"Verilator did not run: {error}")
    if built.returncode != 0:
        with open(build_log) as log:
            for line in log.read().splitlines()[-15:]:
                print(line)
        fail(f"bench build failed, see {build_log}")
    say(f"bench built in {time.monotonic() - build_started:.0f} s")

    # Patterns, one word a cycle with bit i for scan_in[i]
    cycles = 2 * max(lengths) + args.margin
    generators = [random.Random(args.seed * 1000 + chain) for chain in range(CHAINS)]
    inputs = [generator.getrandbits(cycles) for generator in generators]
    pattern_path = os.path.join(args.work, "patterns.hex")
    capture_path = os.path.join(args.work, "capture.hex")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            word = sum(((inputs[chain] >> cycle) & 1) << chain for chain in range(CHAINS))
            handle.write(f"{word:04x}\n")
    if os.path.exists(capture_path):
        os.remove(capture_path)

    # Shift
    say(f"shifting {cycles} cycles into {CHAINS} chains")
    lines = []
    binary = os.path.join(args.work, "obj", "scan_shift_tb")
    try:
        with subprocess.Popen([binary, f"+patterns={pattern_path}", f"+capture={capture_path}", f"+cycles={cycles}"],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True) as simulation:
            for line in simulation.stdout:
                line = line.rstrip("\n")
                lines.append(line)
                if line.startswith(f"{NAME}:") or "ERROR" in line or "%Error" in line:
                    print(line, flush=True)
            simulation.wait(timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"simulation did not run to its end: {error}")
    with open(os.path.join(args.work, "run.log"), "w") as log:
        log.write("\n".join(lines) + "\n")
    if simulation.returncode != 0:
        fail(f"simulation exited with code {simulation.returncode}")
    if not any(line.startswith(f"{NAME}: bench done") for line in lines):
        fail("simulation ended before the last cycle")

    # Read the capture
    outputs = [0] * CHAINS
    try:
        with open(capture_path) as handle:
            words = handle.read().split()
    except OSError as error:
        fail(f"no capture: {error}")
    if len(words) != cycles:
        fail(f"capture holds {len(words)} cycles, expected {cycles}")
    for cycle, text in enumerate(words):
        if not re.fullmatch(r"[0-9a-f]{4}", text):
            fail(f"capture cycle {cycle} not understood: {text}")
        word = int(text, 16)
        for chain in range(CHAINS):
            outputs[chain] |= ((word >> chain) & 1) << cycle

    # Compare each chain with its own pattern after the reported length
    results = []
    for chain in range(CHAINS):
        passed, message, source, measured = judge(chain, lengths[chain], outputs[chain], inputs, cycles, args.margin)
        say(message if passed else f"FAIL {message}")
        results.append((chain, lengths[chain], source, measured, passed))
    passed_count = sum(1 for result in results if result[-1])
    count_matches = scan_flops == sum(lengths)
    if not count_matches:
        say(f"FAIL scan flops: {scan_flops} in the netlist, {sum(lengths)} in the report")

    # Result file
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    with open(args.result, "w") as handle:
        handle.write(f"netlist {args.netlist}\n")
        handle.write(f"report {args.report}\n")
        handle.write(f"chains_passed {passed_count}/{CHAINS}\n")
        handle.write(f"scan_flops netlist {scan_flops} report {sum(lengths)}\n")
        for chain, length, source, measured, passed in results:
            origin = f"scan_in[{source}]" if source is not None else "-"
            shown = measured if measured is not None else "-"
            handle.write(f"chain {chain:2d} reported {length:5d} measured {shown:>5} from {origin:<12} "
                         f"{'pass' if passed else 'fail'}\n")
    elapsed = time.monotonic() - started
    if passed_count != CHAINS or not count_matches:
        fail(f"{passed_count} of {CHAINS} chains passed in {elapsed:.0f} s, see {args.result}")
    say(f"PASS {passed_count} of {CHAINS} chains passed in {elapsed:.0f} s, see {args.result}")


if __name__ == "__main__":
    main()
