#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNITS = ["stream_input", "loss_tracker", "spatial_conceal", "temporal_conceal", "filter_sequencer", "edge_filter",
         "pixel_writer"]
INVARIANTS = ROOT / "scripts" / "gating_invariants.sv"
BLACKBOXES = ["clock_gate", "sram_1p_512x64", "sram_1p_512x32", "sram_2p_256x32"]
ENABLE_FLOPS = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}
RESET_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="commit of release 1.0")
parser.add_argument("--out", required=True)
parser.add_argument("--unit", action="append", choices=UNITS, help="one unit, repeatable (all seven by default)")
parser.add_argument("--lanes", type=int, default=2, help="FILTER_LANES of filter_sequencer and edge_filter")
parser.add_argument("--seq", type=int, default=4, help="most time steps of the induction and of the reset check")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each yosys run")
parser.add_argument("--jobs", type=int, default=4, help="units proved at once, one yosys thread each")
parser.add_argument("--drop-enable-term", metavar="UNIT:GATE",
                    help="drop the last term of one gate's enable in a copy of the 1.1 source "
                         "(GATE is u_gate_name or g_block.u_gate)")
args = parser.parse_args()
out = Path(args.out).resolve()
units = args.unit or UNITS


class ProofError(Exception):
    pass


def stop(message):
    print(f"gating proof FAIL: {message}")
    sys.exit(1)


def git(*command):
    return subprocess.run(["git", "-C", str(ROOT), *command], capture_output=True, text=True)


def yosys(script, log):
    # yosys runs in a session of its own, so a time-out stops the wrapper and the binary together
    try:
        process = subprocess.Popen(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=script.parent,
                                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, start_new_session=True)
    except FileNotFoundError:
        raise ProofError("yosys not found")
    try:
        returncode = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "timeout"
    return "ok" if returncode == 0 else "error"


def run_step(folder, name, script, success):
    (folder / f"{name}.ys").write_text(script)
    status = yosys(folder / f"{name}.ys", folder / f"{name}.log")
    log = (folder / f"{name}.log").read_text() if (folder / f"{name}.log").exists() else ""
    if status == "timeout":
        return "undecided", log
    return ("proved" if status == "ok" and success in log else "failed"), log


# sources of both releases
def release_sources():
    if git("cat-file", "-e", f"{args.base}^{{commit}}").returncode:
        shallow = git("rev-parse", "--is-shallow-repository").stdout.strip() == "true"
        stop(f"commit {args.base} is not in this clone{' (it is a shallow clone)' if shallow else ''}")
    listing = git("ls-tree", "--name-only", args.base, "rtl/")
    if listing.returncode or not listing.stdout.split():
        stop(f"cannot list rtl/ of {args.base}")
    gold = {}
    for name in listing.stdout.split():
        shown = git("show", f"{args.base}:{name}")
        if shown.returncode:
            stop(f"cannot read {name} of {args.base}")
        gold[Path(name).name] = shown.stdout
    gate = {path.name: path.read_text() for path in sorted((ROOT / "rtl").glob("*.sv"))}
    return gold, gate


def closing(text, start):
    depth = 0
    for position in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[position], 0)
        if depth == 0:
            return position
    return -1


def split_top(text, operator):
    terms = []
    depth = 0
    last = 0
    position = 0
    while position < len(text):
        character = text[position]
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif depth == 0 and text.startswith(operator, position):
            before = text[:position].rstrip()
            after = text[position + len(operator):position + len(operator) + 1]
            # skip the other half of && or ||, and a reduction operator in front of an operand
            if before and before[-1] not in "&|^~!(=<>?:" and after not in ("&", "|"):
                terms.append(text[last:position])
                last = position + len(operator)
                position = last
                continue
        position += 1
    terms.append(text[last:])
    return terms


def drop_enable_term(text, gate):
    block, _, instance = gate.rpartition(".")
    start = 0
    if block:
        label = re.search(rf"begin\s*:\s*{re.escape(block)}\b", text)
        if not label:
            raise ProofError(f"no generate block {block}")
        start = label.end()
    found = re.compile(rf"\bclock_gate\s+{re.escape(instance)}\s*\(").search(text, start)
    if not found:
        raise ProofError(f"no clock_gate {gate}")
    enable = re.compile(r"\.enable\s*\(").search(text, found.end())
    end = closing(text, enable.end() - 1)
    expression = text[enable.end():end].strip()
    inner = expression
    while inner.startswith("(") and closing(inner, 0) == len(inner) - 1:
        inner = inner[1:-1].strip()
    if "?" in inner:
        raise ProofError(f"the enable of {gate} is a conditional expression ({expression})")
    for operator in ("||", "&&", "|", "^", "&"):
        terms = [term.strip() for term in split_top(inner, operator)]
        if len(terms) > 1:
            reduced = f" {operator} ".join(terms[:-1])
            if len(terms) > 2:
                reduced = f"({reduced})"
            return text[:enable.end()] + reduced + text[end:], expression, reduced
    raise ProofError(f"the enable of {gate} has one term ({expression})")


def module_header(text, name):
    match = re.search(rf"^module\s+{name}\b.*?\);", text, re.S | re.M)
    if not match:
        raise ProofError(f"no header for {name}")
    return match.group(0) + "\nendmodule\n"


def write_sources(folder, texts):
    # clock gates and SRAM wrappers are read as empty modules, so they stay black boxes
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    stubs = []
    for name, text in sorted(texts.items()):
        module = Path(name).stem
        if module in BLACKBOXES:
            stubs.append(module_header(text, module))
            continue
        (folder / name).write_text(text)
        files.append(name)
    (folder / "stubs.sv").write_text("\n".join(stubs))
    return ["stubs.sv"] + files


def read_script(folder, unit, files, model):
    lanes = f"-G FILTER_LANES={args.lanes} " if unit in ("filter_sequencer", "edge_filter") else ""
    script = folder / "read.ys"
    script.write_text(
        f"read_slang --top {unit} {lanes}--no-implicit-memories --empty-blackboxes {' '.join(files)}\n"
        f"hierarchy -top {unit}\n"
        "proc -norom\n"
        "flatten\n"
        "memory_map\n"
        "opt_clean\n"
        f"write_json {model}\n")
    return script


# functional model of the gates
def top_bit(module):
    bits = [bit for info in module["netnames"].values() for bit in info["bits"] if isinstance(bit, int)]
    for cell in module["cells"].values():
        bits += [bit for pin in cell["connections"].values() for bit in pin if isinstance(bit, int)]
    return max(bits, default=1)


def make_cell(kind, connections, parameters=None):
    directions = {pin: "output" if pin == "Y" else "input" for pin in connections}
    return {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters or {},
            "port_directions": directions, "connections": connections}


def widths(**named):
    signs = {f"{name}_SIGNED": "0" for name in named if name != "Y"}
    return signs | {f"{name}_WIDTH": f"{width:032b}" for name, width in named.items()}


def tie_scan_en(module):
    port = module["ports"].pop("scan_en", None)
    if port is None:
        return
    tied = set(port["bits"])
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = ["0" if bit in tied else bit for bit in bits]
    for net in module["netnames"].values():
        net["bits"] = ["0" if bit in tied else bit for bit in net["bits"]]


def gate_clocks(module):
    cells = module["cells"]
    fresh = 1 + top_bit(module)
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "clock_gate":
            pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
            gates[pins["gated_clk"]] = (pins["clk"], pins["enable"], pins["test_enable"])
            del cells[name]

    def logic(kind, a, b):
        nonlocal fresh
        cells[f"$gating_proof{kind}{fresh}"] = make_cell(kind, {"A": [a], "B": [b], "Y": [fresh]}, widths(A=1, B=1, Y=1))
        module["netnames"][f"$gating_proof$enable{fresh}"] = {"hide_name": 1, "bits": [fresh], "attributes": {}}
        fresh += 1
        return fresh - 1

    # a flop behind a gate loads at a clock edge exactly when enable or test_enable is 1
    converted = 0
    for name, cell in list(cells.items()):
        pins = [pin for pin, bits in cell["connections"].items() if any(bit in gates for bit in bits)]
        if not pins:
            continue
        if cell["type"] not in ENABLE_FLOPS or pins != ["CLK"]:
            raise ProofError(f"a gated clock reaches {cell['type']} {name} pin {pins[0]}")
        clock = cell["connections"]["CLK"][0]
        enable = None
        while clock in gates:
            clock, gate_enable, test_enable = gates[clock]
            term = logic("$or", gate_enable, test_enable)
            enable = term if enable is None else logic("$and", enable, term)
        cell["type"] = ENABLE_FLOPS[cell["type"]]
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = [clock]
        cell["connections"]["EN"] = [enable]
        converted += len(cell["connections"]["Q"])
    return len(gates), converted


def cut_blackboxes(module):
    # Each SRAM wrapper is cut out. Its inputs become outputs of the unit, which are compared, and
    # its outputs become inputs shared by both releases. Equal wrapper inputs in every cycle give
    # equal wrapper outputs, so the cut loses nothing.
    for name, cell in list(module["cells"].items()):
        if cell["type"].startswith("$"):
            continue
        for pin, bits in cell["connections"].items():
            direction = "output" if cell["port_directions"][pin] == "input" else "input"
            port = f"{name}.{pin}"
            module["ports"][port] = {"direction": direction, "bits": bits}
            module["netnames"].setdefault(port, {"hide_name": 0, "bits": bits, "attributes": {}})
        del module["cells"][name]


def check_cells(module):
    clock = module["ports"]["clk"]["bits"][0]
    undefined = 0
    for name, cell in module["cells"].items():
        if "CLK" in cell["connections"]:
            if cell["connections"]["CLK"] != [clock] or int(cell["parameters"].get("CLK_POLARITY", "1"), 2) != 1:
                raise ProofError(f"{name} is not clocked on the rising edge of clk")
        elif cell["type"] in ("$dlatch", "$adlatch", "$dlatchsr", "$mem", "$mem_v2", "$memrd", "$memwr"):
            raise ProofError(f"{name} is a {cell['type']}")
        undefined += sum(bit in ("x", "z") for bits in cell["connections"].values() for bit in bits)
    return undefined


def driven(module):
    bits = set()
    for cell in module["cells"].values():
        for pin, connection in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                bits.update(connection)
    for port in module["ports"].values():
        if port["direction"] == "input":
            bits.update(port["bits"])
    return bits


def mark_undriven(module):
    # Struct fields that no process assigns become x, as equiv_make makes them, so that the
    # reset check and the induction read them alike.
    known = driven(module)
    undriven = set()
    for net in module["netnames"].values():
        undriven.update(bit for bit in net["bits"] if isinstance(bit, int) and bit not in known)
    for net in module["netnames"].values():
        net["bits"] = ["x" if bit in undriven else bit for bit in net["bits"]]
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = ["x" if bit in undriven else bit for bit in bits]
    return len(undriven)


def functional_model(source, unit):
    module = json.loads(source.read_text())["modules"][unit]
    tie_scan_en(module)
    gates, flops = gate_clocks(module)
    cut_blackboxes(module)
    undriven = mark_undriven(module)
    undefined = check_cells(module)
    return module, {"gates": gates, "gated_bits": flops, "undriven_bits": undriven, "undefined_bits": undefined}


def write_model(module, target, name):
    target.write_text(json.dumps({"creator": "gating_proof", "modules": {name: module}}))


# array layouts
def evaluate(expression, parameters):
    expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(parameters.get(match.group(0), match.group(0))), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        return None
    return int(eval(expression.replace("/", "//")))


def declarations(texts):
    modules = {}
    for text in texts.values():
        for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.S | re.M):
            parameters = {"FILTER_LANES": args.lanes}
            assignment = r"(?:localparam|parameter)\s+(?:int\s+|integer\s+|logic\s*\[[^\]]*\]\s*)?(\w+)\s*=\s*([^;,\n]+)"
            for match in re.finditer(assignment, body.group(2)):
                value = evaluate(match.group(2), parameters)
                if value is not None:
                    parameters.setdefault(match.group(1), value)
            arrays = {}
            pattern = r"\b(?:logic|wire|reg|bit)\s+(?:signed\s+)?((?:\[[^\]]*\]\s*)*)(\w+)\s*((?:\[[^\]]*\]\s*)*)[;,=)]"
            for match in re.finditer(pattern, body.group(2)):
                packed = re.findall(r"\[([^\]]*)\]", match.group(1))
                unpacked = re.findall(r"\[([^\]]*)\]", match.group(3))
                if unpacked or len(packed) > 1:
                    arrays[match.group(2)] = (packed, unpacked, parameters)
            instances = {}
            for match in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", body.group(2), re.M):
                instances[match.group(2)] = match.group(1)
            modules[body.group(1)] = (arrays, instances)
    return modules


def element_offsets(declaration, width):
    # the left bound of the outer dimension sits at the top of the flat vector
    packed, unpacked, parameters = declaration
    if len(unpacked) > 1:
        return None
    bounds = (unpacked or packed)[0].split(":")
    if len(bounds) == 1:
        bounds = ["0", f"({bounds[0]}) - 1"]
    left, right = (evaluate(bound, parameters) for bound in bounds)
    if left is None or right is None or width % (abs(left - right) + 1):
        return None
    size = width // (abs(left - right) + 1)
    return {index: abs(index - right) * size for index in range(min(left, right), max(left, right) + 1)}


def find_declaration(modules, unit, net):
    module = unit
    parts = net.split(".")
    for part in parts[:-1]:
        instance = re.sub(r"\[\d+\]$", "", part)
        if instance in modules.get(module, ({}, {}))[1]:
            module = modules[module][1][instance]
    return modules.get(module, ({}, {}))[0].get(parts[-1])


def align_arrays(gold, gate, gold_modules, gate_modules, unit):
    # An array that changed between unpacked and packed keeps its elements in the other order in
    # the flat vector, so the 1.1 name is pointed at its bits in the 1.0 element order.
    aligned = []
    for net, info in gate["netnames"].items():
        if net.startswith("$") or net not in gold["netnames"]:
            continue
        width = len(info["bits"])
        if width != len(gold["netnames"][net]["bits"]):
            continue
        gold_declaration = find_declaration(gold_modules, unit, net)
        gate_declaration = find_declaration(gate_modules, unit, net)
        if not gold_declaration or not gate_declaration:
            if (gold_declaration or gate_declaration or ([], []))[1]:
                raise ProofError(f"cannot work out the element order of {net}")
            continue
        gold_offsets = element_offsets(gold_declaration, width)
        gate_offsets = element_offsets(gate_declaration, width)
        if gold_offsets is None or gate_offsets is None or gold_offsets.keys() != gate_offsets.keys():
            if gold_declaration[:2] != gate_declaration[:2]:
                raise ProofError(f"cannot work out the element order of {net}")
            continue
        if gold_offsets == gate_offsets:
            continue
        size = width // len(gold_offsets)
        bits = [None] * width
        for index, gold_offset in gold_offsets.items():
            bits[gold_offset:gold_offset + size] = info["bits"][gate_offsets[index]:gate_offsets[index] + size]
        info["bits"] = bits
        aligned.append(net)
    return aligned


# register pairs
def registers(module):
    names = {}
    for net, info in module["netnames"].items():
        if not net.startswith("$"):
            for index, bit in enumerate(info["bits"]):
                names.setdefault(bit, []).append((net, index))
    found = {}
    for cell in module["cells"].values():
        if "CLK" in cell["connections"]:
            for bit in cell["connections"]["Q"]:
                found[bit] = (sorted(names.get(bit, [])), cell["type"] in RESET_FLOPS)
    return found


def pair_registers(gold, gate):
    # Registers without reset are paired by a name they share, and a pair starts from one
    # power-up value. A register left unpaired starts from any value on its own.
    gold_registers = registers(gold)
    gate_registers = registers(gate)
    gate_by_name = {name: bit for bit, (names, _) in gate_registers.items() for name in names}
    gold_names = {name for names, _ in gold_registers.values() for name in names}
    pairs = []
    unpaired = {"1.0": {}, "1.1": {}}
    for bit, (names, reset) in gold_registers.items():
        partner = next((gate_by_name[name] for name in names if name in gate_by_name), None)
        if partner is None:
            label = names[0][0] if names else "unnamed"
            unpaired["1.0"][label] = unpaired["1.0"].get(label, 0) + 1
        elif not reset and not gate_registers[partner][1]:
            pairs.append((bit, partner))
    for bit, (names, _) in gate_registers.items():
        if not any(name in gold_names for name in names):
            label = names[0][0] if names else "unnamed"
            unpaired["1.1"][label] = unpaired["1.1"].get(label, 0) + 1
    return pairs, unpaired, len(gold_registers), len(gate_registers)


# both releases side by side for the reset check
def side_by_side(gold, gate, pairs):
    if set(gold["ports"]) != set(gate["ports"]):
        raise ProofError(f"ports differ: {', '.join(sorted(set(gold['ports']) ^ set(gate['ports'])))}")
    inputs = {}
    for port, info in gate["ports"].items():
        other = gold["ports"][port]
        if other["direction"] != info["direction"] or len(other["bits"]) != len(info["bits"]):
            raise ProofError(f"port {port} differs between the releases")
        if info["direction"] == "input":
            inputs.update(zip(info["bits"], other["bits"]))
    offset = 10 + top_bit(gold)

    def moved(bit):
        return inputs.get(bit, bit + offset if isinstance(bit, int) else bit)

    cells = {f"gold${name}": cell for name, cell in gold["cells"].items()}
    for name, cell in gate["cells"].items():
        connections = {pin: [moved(bit) for bit in bits] for pin, bits in cell["connections"].items()}
        cells[f"gate${name}"] = dict(cell, connections=connections)
    netnames = dict(gold["netnames"])
    for net, info in gate["netnames"].items():
        netnames[f"gate.{net}"] = dict(info, bits=[moved(bit) for bit in info["bits"]])

    # one compare for each name both releases carry
    fresh = 1 + max(top_bit(gold), top_bit(gate) + offset)
    compared = []
    for net, info in gate["netnames"].items():
        other = gold["netnames"].get(net)
        if net.startswith("$") or other is None or len(other["bits"]) != len(info["bits"]):
            continue
        width = len(info["bits"])
        pins = {"A": other["bits"], "B": [moved(bit) for bit in info["bits"]], "Y": [fresh]}
        cells[f"$compare{fresh}"] = make_cell("$eq", pins, widths(A=width, B=width, Y=1))
        compared.append((net, fresh))
        fresh += 1
    netnames["in_sync"] = {"hide_name": 0, "bits": [bit for _, bit in compared], "attributes": {}}
    netnames["paired_gold"] = {"hide_name": 0, "bits": [gold_bit for gold_bit, _ in pairs], "attributes": {}}
    netnames["paired_gate"] = {"hide_name": 0, "bits": [moved(gate_bit) for _, gate_bit in pairs], "attributes": {}}
    ports = {port: info for port, info in gold["ports"].items() if info["direction"] == "input"}
    module = {"ports": ports, "cells": cells, "netnames": netnames, "attributes": {}}
    return module, [net for net, _ in compared]


def prove(unit, gold_texts, gate_texts):
    folder = out / unit
    start = time.monotonic()
    result = {"unit": unit, "status": "failed", "detail": "", "unpaired": {}, "summary": [], "seconds": 0.0}
    try:
        models = {}
        for side, texts in (("gold", gold_texts), ("gate", gate_texts)):
            files = write_sources(folder / side, texts)
            if side == "gold":
                (folder / side / INVARIANTS.name).write_text(INVARIANTS.read_text())
                files.append(INVARIANTS.name)
            if yosys(read_script(folder / side, unit, files, f"../{side}_read.json"), folder / f"{side}_read.log") != "ok":
                raise ProofError(f"yosys could not read the {side} sources, see {folder / f'{side}_read.log'}")
            models[side], result[side] = functional_model(folder / f"{side}_read.json", unit)
        gold, gate = models["gold"], models["gate"]
        result["aligned"] = align_arrays(gold, gate, declarations(gold_texts), declarations(gate_texts), unit)
        write_model(gold, folder / "gold.json", "gold")
        write_model(gate, folder / "gate.json", "gate")
        pairs, result["unpaired"], result["gold_flops"], result["gate_flops"] = pair_registers(gold, gate)
        both, compared = side_by_side(gold, gate, pairs)
        result["compared"] = len(compared)
        (folder / "both.json").write_text(json.dumps({"creator": "gating_proof", "modules": {"both": both}}))
        (folder / "compared.txt").write_text("\n".join(compared) + "\n")
        steps = {}

        # invariants of release 1.0, proved from reset and then assumed in the induction
        result["invariant_count"] = sum(cell["type"] == "$check" for cell in gold["cells"].values())
        if result["invariant_count"]:
            steps["invariants"], log = run_step(folder, "invariants",
                "read_json gold.json\n"
                "chformal -lower\n"
                "async2sync\n"
                "dffunmap\n"
                f"sat -tempinduct -prove-asserts -set-at 1 rst_n 0 -maxsteps {args.seq + 4} -verify\n",
                "Induction step proven: SUCCESS!")
            result["summary"] += [f"{result['invariant_count']} invariants of 1.0:"] + [
                line.strip() for line in log.splitlines() if re.search(r"proven|failed|SUCCESS|FAIL", line)][-2:]

        # Induction over every signal of the same name. One step is tried first and more only
        # where a register needs them, because the reset check below grows with the steps.
        assumes = " -set-assumes" if result["invariant_count"] else ""
        for depth in sorted({1, 2, args.seq} & set(range(1, args.seq + 1))):
            steps["induction"], log = run_step(folder, f"induction_seq{depth}",
                "read_json gold.json\n"
                "read_json gate.json\n"
                "chformal -lower\n"
                "chformal -assert2assume\n"
                "async2sync\n"
                "dffunmap\n"
                "equiv_make gold gate equiv\n"
                "hierarchy -top equiv\n"
                f"equiv_simple{assumes}\n"
                f"equiv_induct -seq {depth}{assumes}\n"
                "equiv_status -assert\n",
                "Equivalence successfully proven")
            if steps["induction"] != "failed":
                break
        result["seq"] = depth
        result["summary"] += [f"equiv_induct -seq {depth}:"] + [
            line.strip() for line in log.splitlines() if re.search(r"^Proved \d+|Of those cells|^ERROR", line.strip())]

        # the same signals in the first steps after reset, which the induction takes as given
        paired = "-set-at 1 paired_gold paired_gate " if pairs else ""
        all_ones = f"{len(compared)}'b{'1' * len(compared)}"
        steps["reset"], log = run_step(folder, "reset",
            "read_json both.json\n"
            "hierarchy -top both\n"
            "chformal -remove\n"
            "async2sync\n"
            "dffunmap\n"
            f"sat -seq {depth} -set-at 1 rst_n 0 {paired}-prove in_sync {all_ones} -show in_sync -verify\n",
            "SUCCESS!")
        result["summary"] += [f"reset check over {depth} steps:"] + [
            line.strip() for line in log.splitlines() if "SAT proof finished" in line]
        for step, value in re.findall(r"^\s*(\d+)\s+\\in_sync\s+\S+\s+\S+\s+([01x]+)\s*$", log, re.M):
            differing = [compared[index] for index, bit in enumerate(reversed(value)) if bit != "1"]
            if differing:
                more = " ..." if len(differing) > 8 else ""
                result["summary"].append(f"step {step} after reset: {', '.join(differing[:8])}{more} differ")
                break

        result.update(steps)
        if all(status == "proved" for status in steps.values()):
            result["status"] = "proved"
        elif "undecided" in steps.values():
            result["status"] = "undecided"
    except ProofError as error:
        result["detail"] = str(error)
    except Exception as error:
        result["detail"] = f"the script stopped: {error!r}"
    result["seconds"] = round(time.monotonic() - start, 1)
    return result


def main():
    gold_texts, gate_texts = release_sources()
    out.mkdir(parents=True, exist_ok=True)
    if args.drop_enable_term:
        unit, _, gate = args.drop_enable_term.partition(":")
        if unit not in units or not gate:
            stop(f"--drop-enable-term wants UNIT:GATE of a unit that is proved, not {args.drop_enable_term}")
        try:
            gate_texts[f"{unit}.sv"], before, after = drop_enable_term(gate_texts[f"{unit}.sv"], gate)
        except ProofError as error:
            stop(str(error))
        print(f"{unit} {gate}: enable {before} becomes {after} in the copy under {out / unit / 'gate'}")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda unit: prove(unit, gold_texts, gate_texts), units))
    (out / "results.json").write_text(json.dumps(results, indent=2))

    lines = [f"{'unit':17} {'gates':>5} {'bits':>5} {'result':9} {'method':34} {'seconds':>7} {'names':>5}  unpaired registers"]
    for result in results:
        method = f"equiv_induct -seq {result['seq']}" if "seq" in result else "-"
        if result.get("invariant_count"):
            method += f" + {result['invariant_count']} invariants"
        unpaired = ", ".join(f"{side} {name} ({count})" for side, names in result["unpaired"].items()
                             for name, count in names.items())
        gated = result.get("gate", {})
        lines.append(f"{result['unit']:17} {gated.get('gates', 0):5} {gated.get('gated_bits', 0):5} {result['status']:9} {method:34} "
                     f"{result['seconds']:7.1f} {result.get('compared', 0):5}  {unpaired or 'none'}")
        lines += [f"    {line}" for line in result["summary"]]
        if result["detail"]:
            lines.append(f"    {result['detail']}")
    proved = sum(result["status"] == "proved" for result in results)
    lines.append(f"gating proof {'PASS' if proved == len(results) else 'FAIL'}: {proved} of {len(results)} units proved")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if proved == len(results) else 1)


main()
