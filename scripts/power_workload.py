#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
from pathlib import Path

GATE_MODULE = "xtc_clock_gate"
MACRO_PREFIX = "RM_IHPSG13_"
KEYWORDS = {
    "module", "input", "output", "inout", "wire", "reg", "assign", "always", "if", "else",
    "begin", "end", "case", "endcase", "for", "generate", "endgenerate", "genvar", "integer",
    "localparam", "parameter", "initial", "function", "task", "signed", "posedge", "negedge",
}


class AnalysisError(Exception):
    pass


def fail(message):
    print(f"power_workload: {message}", file=sys.stderr)
    sys.exit(1)


# rtl scan

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*\s[^)]*\*\)", " ", text)


def match_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise AnalysisError("unbalanced parentheses in the RTL")


def match_bracket(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "[":
            depth += 1
        elif text[index] == "]":
            depth -= 1
            if depth == 0:
                return index
    raise AnalysisError("unbalanced brackets in the RTL")


def match_end(text, start, opening="begin", closing="end"):
    depth = 1
    pattern = re.compile(rf"\b({opening}|{closing})\b")
    for match in pattern.finditer(text, start):
        depth += 1 if match.group(1) == opening else -1
        if depth == 0:
            return match.end()
    raise AnalysisError(f"no {closing} for a {opening} in the RTL")


def skip_space(text, index):
    while index < len(text) and text[index].isspace():
        index += 1
    return index


def statement_end(text, index):
    index = skip_space(text, index)
    word = re.match(r"\w+", text[index:])
    word = word.group(0) if word else ""
    if word == "begin":
        return match_end(text, index + 5)
    if word in ("case", "casez", "casex"):
        return match_end(text, index + len(word), r"case[zx]?", "endcase")
    if word in ("if", "for", "while"):
        close = match_paren(text, text.index("(", index))
        end = statement_end(text, close + 1)
        if word == "if":
            after = skip_space(text, end)
            if re.match(r"else\b", text[after:]):
                end = statement_end(text, after + 4)
        return end
    return text.index(";", index) + 1


def split_top(text):
    parts, depth, last = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[last:index])
            last = index + 1
    parts.append(text[last:])
    return [part.strip() for part in parts if part.strip()]


def nonblocking_targets(text, start, end):
    # an assignment's <= follows a statement start, a comparison's does not
    targets = []
    for match in re.finditer(r"<=", text[start:end]):
        at = start + match.start()
        index = at - 1
        while index >= start and text[index].isspace():
            index -= 1
        selects = []
        while index >= start and text[index] == "]":
            depth = 0
            close = index
            while index >= start:
                if text[index] == "]":
                    depth += 1
                elif text[index] == "[":
                    depth -= 1
                    if depth == 0:
                        break
                index -= 1
            selects.insert(0, text[index:close + 1])
            index -= 1
            while index >= start and text[index].isspace():
                index -= 1
        name_end = index + 1
        while index >= start and (text[index].isalnum() or text[index] == "_"):
            index -= 1
        name = text[index + 1:name_end]
        if not name or name[0].isdigit():
            continue
        while index >= start and text[index].isspace():
            index -= 1
        before = text[max(start, index - 4):index + 1]
        if index < start or text[index] in ";):" or before.endswith("begin") or before.endswith("else"):
            targets.append((name, "".join(selects), at))
    return targets


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = set()
        self.instances = []
        self.generates = {}
        self.blocks = []


def scan_module(name, header, body):
    module = Module(name)
    index = 0
    if header.lstrip().startswith("#"):
        open_at = header.index("(")
        index = match_paren(header, open_at) + 1
    if "(" in header[index:]:
        open_at = header.index("(", index)
        for item in split_top(header[open_at + 1:match_paren(header, open_at)]):
            words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
            if words:
                module.ports.add(words[-1])
    for match in re.finditer(r"\b(?:input|output|inout)\b([^;]*);", body):
        for item in match.group(1).split(","):
            words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", item))
            if words:
                module.ports.add(words[-1])

    # clocked and combinational always blocks
    always = []
    for match in re.finditer(r"\balways\s*@\s*(\(([^)]*)\)|\*)", body):
        start = match.end()
        end = statement_end(body, start)
        always.append((match.start(), end, match.group(2) or "*", start))

    def inside_always(position):
        return any(first <= position < last for first, last, _, _ in always)

    regions = []
    loop = r"\bfor\s*\(\s*(\w+)\s*=[^;]*;[^;]*;[^)]*\)\s*begin\s*:\s*(\w+)"
    for match in re.finditer(loop, body):
        if inside_always(match.start()):
            continue
        regions.append((match.start(), match_end(body, match.end()), match.group(2)))
        module.generates[match.group(2)] = match.group(1)

    def labels_at(position):
        return tuple(label for first, last, label in sorted(regions) if first <= position < last)

    covered = []
    for first, last, sensitivity, start in always:
        edges = re.findall(r"\b(posedge|negedge)\s+([^,]*?)\s*(?=\bor\b|,|$)", sensitivity.strip())
        if not edges:
            continue
        body_text = body[start:last]
        condition = re.match(r"\s*begin\s*if\s*\(([^)]*)\)|\s*if\s*\(([^)]*)\)", body_text)
        tested = set(re.findall(r"\w+", (condition.group(1) or condition.group(2)) if condition else ""))
        clocks = [(edge, signal) for edge, signal in edges if len(edges) == 1 or re.sub(r"\[.*", "", signal) not in tested]
        if len(clocks) != 1:
            raise AnalysisError(f"{name}: cannot tell the clock of always @({sensitivity.strip()})")
        edge, clock = clocks[0]
        if edge != "posedge":
            raise AnalysisError(f"{name}: a register on the falling edge of {clock} is not handled")
        targets = [(target, selects) for target, selects, _ in nonblocking_targets(body, start, last)]
        module.blocks.append({"clock": clock, "labels": labels_at(first), "targets": targets})
        covered.append((start, last))

    for target, _, at in nonblocking_targets(body, 0, len(body)):
        if not any(first <= at < last for first, last in covered):
            raise AnalysisError(f"{name}: {target} is assigned with <= outside a clocked block")

    # instances with named connections
    pattern = re.compile(r"\b([A-Za-z_]\w*)\s*(#\s*\(|[A-Za-z_]\w*\s*\(\s*\.)")
    position = 0
    while True:
        match = pattern.search(body, position)
        if not match:
            break
        position = match.end()
        kind = match.group(1)
        if kind in KEYWORDS:
            continue
        index = match.start(2)
        if body[index] == "#":
            index = match_paren(body, body.index("(", index)) + 1
            name_match = re.match(r"\s*([A-Za-z_]\w*)\s*\(", body[index:])
            if not name_match:
                continue
            instance_name = name_match.group(1)
            open_at = index + name_match.end() - 1
        else:
            name_match = re.match(r"([A-Za-z_]\w*)\s*\(", body[index:])
            instance_name = name_match.group(1)
            open_at = index + name_match.end() - 1
        close = match_paren(body, open_at)
        connections = {}
        for item in split_top(body[open_at + 1:close]):
            port = re.match(r"\.\s*(\w+)\s*\((.*)\)\s*$", item, flags=re.S)
            if port:
                connections[port.group(1)] = re.sub(r"\s+", "", port.group(2))
        module.instances.append({
            "type": kind, "name": instance_name, "labels": labels_at(match.start()),
            "connections": connections,
        })
        position = close + 1
    return module


def read_rtl(paths):
    modules = {}
    for path in paths:
        try:
            text = strip_comments(Path(path).read_text())
        except OSError as error:
            raise AnalysisError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            whole = match.group(2)
            header_end = 0
            depth = 0
            for index, char in enumerate(whole):
                if char == "(":
                    depth += 1
                elif char == ")":
                    depth -= 1
                elif char == ";" and depth == 0:
                    header_end = index
                    break
            modules[match.group(1)] = scan_module(match.group(1), whole[:header_end], whole[header_end + 1:])
    return modules


# expressions

def arith(text):
    if not re.fullmatch(r"[0-9+\-*/() ]+", text):
        return None
    try:
        return int(eval(text.replace("/", "//"), {"__builtins__": {}}, {}))
    except (SyntaxError, ZeroDivisionError):
        return None


def substitute(expr, bindings):
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda m: str(bindings.get(m.group(0), m.group(0))), expr)
    text = re.sub(r"\s+", "", text)

    def fold(match):
        value = arith(match.group(1))
        return f"[{value}]" if value is not None else match.group(0)
    return re.sub(r"\[([^\[\]:]+)\]", fold, text)


def select_bits(select, msb, lsb):
    inner = select[1:-1]
    if "+:" in inner or "-:" in inner:
        base_text, width_text = re.split(r"[+-]:", inner)
        base, width = arith(base_text), arith(width_text)
        if base is None or width is None:
            return None
        bits = range(base, base + width) if "+:" in inner else range(base - width + 1, base + 1)
    elif ":" in inner:
        high, low = (arith(part) for part in inner.split(":"))
        if high is None or low is None:
            return None
        bits = range(min(high, low), max(high, low) + 1)
    else:
        bit = arith(inner)
        if bit is None:
            return None
        bits = [bit]
    mask = 0
    for bit in bits:
        position = bit - lsb if msb >= lsb else lsb - bit
        mask |= 1 << position
    return mask


# vcd header

class Var:
    def __init__(self, code, width, msb, lsb):
        self.code = code
        self.width = width
        self.msb = msb
        self.lsb = lsb

    def mask(self):
        return (1 << self.width) - 1

    def bit(self, index):
        return index - self.lsb if self.msb >= self.lsb else self.lsb - index


class Scope:
    def __init__(self, name):
        self.name = name
        self.children = {}
        self.vars = {}


def read_header(handle, vcd_path):
    root = Scope("")
    stack = [root]
    tokens = []
    for line in handle:
        tokens.extend(line.split())
        if "$end" not in tokens:
            continue
        if tokens[0] == "$scope":
            node = stack[-1].children.setdefault(tokens[2], Scope(tokens[2]))
            stack.append(node)
        elif tokens[0] == "$upscope":
            stack.pop()
        elif tokens[0] == "$var":
            width, code, name = int(tokens[2]), tokens[3], tokens[4]
            msb, lsb = width - 1, 0
            if len(tokens) > 6 and tokens[5].startswith("["):
                bounds = tokens[5][1:-1].split(":")
                msb, lsb = int(bounds[0]), int(bounds[-1])
            stack[-1].vars[name] = Var(code, width, msb, lsb)
        elif tokens[0] == "$enddefinitions":
            return root
        tokens = []
    raise AnalysisError(f"{vcd_path} has no complete header (empty or cut short)")


def find_scope(root, dotted):
    node = root
    for name in dotted.split("."):
        if name not in node.children:
            raise AnalysisError(f"scope {dotted} is not in the VCD")
        node = node.children[name]
    return node


# elaboration over the vcd scopes

class Instance:
    def __init__(self, path, module, node, parent=None, declaration=None, bindings=None, gen_path=()):
        self.path = path
        self.module = module
        self.node = node
        self.parent = parent
        self.declaration = declaration
        self.bindings = bindings or {}
        self.gen_path = gen_path
        self.children = []


def elaborate(root_node, top, modules):
    if top not in modules:
        raise AnalysisError(f"top module {top} is not in the RTL")
    instances = []

    def walk(instance, node, labels, bindings, gen_path):
        module = modules[instance.module]
        for name, child in node.children.items():
            generate = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if generate and generate.group(1) in module.generates:
                genvar = module.generates[generate.group(1)]
                walk(instance, child, labels + (generate.group(1),),
                     dict(bindings, **{genvar: int(generate.group(2))}), gen_path + (name,))
                continue
            declared = [item for item in module.instances if item["name"] == name and item["labels"] == labels]
            if len(declared) != 1:
                raise AnalysisError(f"scope {'.'.join(instance.path + gen_path + (name,))} matches no instance of {module.name}")
            declaration = declared[0]
            sub = Instance(instance.path + gen_path + (name,), declaration["type"], child, instance,
                           declaration, bindings, gen_path)
            instance.children.append(sub)
            instances.append(sub)
            if declaration["type"] in modules:
                walk(sub, child, (), {}, ())

    top_instance = Instance((), top, root_node)
    instances.append(top_instance)
    walk(top_instance, root_node, (), {}, ())
    return instances


def scope_node(instance, gen_path):
    node = instance.node
    for name in gen_path:
        node = node.children[name]
    return node


def gen_scopes(instance, module, labels):
    found = [((), {})]
    for label in labels:
        genvar = module.generates[label]
        deeper = []
        for gen_path, bindings in found:
            node = scope_node(instance, gen_path)
            for name in node.children:
                match = re.fullmatch(rf"{label}\[(\d+)\]", name)
                if match:
                    deeper.append((gen_path + (name,), dict(bindings, **{genvar: int(match.group(1))})))
        found = deeper
    return found


def lookup_var(instance, gen_path, name):
    for depth in range(len(gen_path), -1, -1):
        node = scope_node(instance, gen_path[:depth])
        if name in node.vars:
            return node.vars[name], gen_path[:depth]
    return None, None


def compatible(first, second):
    shorter = min(len(first), len(second))
    return first[:shorter] == second[:shorter]


def resolve_clock(instance, expr, gen_path, bindings, modules):
    expr = substitute(expr, bindings)
    module = modules[instance.module]
    for gate in instance.children:
        if gate.module != GATE_MODULE:
            continue
        output = gate.declaration["connections"].get("gclk")
        if output is None:
            raise AnalysisError(f"{'.'.join(gate.path)} has no gclk connection")
        if substitute(output, gate.bindings) == expr and compatible(gate.gen_path, gen_path):
            return ("gate", gate)
    base = re.match(r"\w+", expr).group(0)
    if base in module.ports:
        if instance.parent is None:
            return ("port", base)
        connection = instance.declaration["connections"].get(base)
        if connection is None:
            raise AnalysisError(f"port {base} of {'.'.join(instance.path)} is not connected")
        return resolve_clock(instance.parent, connection, instance.gen_path, instance.bindings, modules)
    raise AnalysisError(f"clock {expr} in {'.'.join(instance.path) or 'the top'} leads to no port or clock gate")


# vcd values

class Recorder:
    def __init__(self):
        self.codes = {}
        self.values = {}

    def watch(self, var):
        self.codes[var.code] = var.width


def stream_values(handle, recorder, on_step):
    values = recorder.values
    wanted = recorder.codes
    batch = {}
    now = None
    changes = 0
    line = "\n"
    for line in handle:
        head = line[:1]
        if head == "#":
            if batch or now is not None:
                on_step(now, batch)
            batch = {}
            now = int(line[1:])
        elif head in "bB" and head:
            fields = line[1:].split()
            if len(fields) != 2:
                raise AnalysisError(f"malformed value change in the VCD: {line.strip()[:60]}")
            if fields[1] in wanted:
                digits = fields[0].lower().replace("x", "0").replace("z", "0")
                batch[fields[1]] = int(digits, 2)
                changes += 1
        elif head in "01xzXZ" and head:
            code = line[1:].strip()
            if code in wanted:
                batch[code] = 1 if head == "1" else 0
                changes += 1
    if not line.endswith("\n"):
        raise AnalysisError("the VCD ends inside a line, so it was cut short")
    if now is None:
        raise AnalysisError("the VCD holds no value changes")
    on_step(now, batch)
    return changes


# report helpers

def number(value):
    return f"{value:,}"


def ratio(value):
    return f"{value:.4f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "n/a"


def table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(headers[i].ljust(widths[i]) for i in range(len(headers))).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(row[i].ljust(widths[i]) for i in range(len(headers))).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--output", default="runs/power_workload.rst")
    parser.add_argument("--scope", default="sorrento_xtc_tb.dut")
    parser.add_argument("--log", help="the bench's log of the run, for its cycle counts")
    parser.add_argument("--source", help="how the report names the sources, by default the design file")
    args = parser.parse_args()
    started = time.time()
    try:
        report = analyse(args)
    except AnalysisError as error:
        fail(str(error))
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(report)
    print(f"power_workload: wrote {args.output} in {time.time() - started:.1f} s")


def analyse(args):
    vcd_path = Path(args.vcd)
    if not vcd_path.is_file():
        raise AnalysisError(f"{vcd_path} not found")
    if vcd_path.stat().st_size == 0:
        raise AnalysisError(f"{vcd_path} is empty")
    try:
        design = json.loads(Path(args.design).read_text())
    except (OSError, ValueError) as error:
        raise AnalysisError(f"cannot read {args.design}: {error}")
    base = Path(args.design).parent
    modules = read_rtl([base / name for name in design["files"]])
    if GATE_MODULE not in modules:
        raise AnalysisError(f"module {GATE_MODULE} is not in the RTL")

    handle = open(vcd_path, "r", buffering=1 << 22)
    root = find_scope(read_header(handle, vcd_path), args.scope)
    instances = elaborate(root, design["top"], modules)
    recorder = Recorder()

    def var_at(path, name, bit=None):
        node = root
        for part in path.split(".") if path else []:
            if part not in node.children:
                raise AnalysisError(f"scope {args.scope}.{path} is not in the VCD")
            node = node.children[part]
        if name not in node.vars:
            where = f"{args.scope}.{path}" if path else args.scope
            raise AnalysisError(f"signal {where}.{name} is not in the VCD")
        var = node.vars[name]
        recorder.watch(var)
        if bit is None:
            return var.code, var.mask()
        return var.code, 1 << var.bit(bit)

    clk_code, clk_mask = var_at("", "clk")
    ring_code, ring_mask = var_at("", "ring_clk")
    partitions = sorted(instance.path[0] for instance in instances
                        if len(instance.path) == 1 and instance.module == "xtc_partition")
    if not partitions:
        raise AnalysisError("no xtc_partition instance under the top")

    # clocks: 0 clk, 1 ring_clk, then one per gate
    clock_names = ["clk", "ring_clk"]
    clock_keys = [(clk_code, clk_mask), (ring_code, ring_mask)]
    gates = []
    for instance in instances:
        if instance.module != GATE_MODULE:
            continue
        source = resolve_clock(instance, "clk", (), {}, modules)
        if source[0] != "port":
            raise AnalysisError(f"gate {'.'.join(instance.path)} runs on another gate's clock")
        gate = {
            "path": ".".join(instance.path), "instance": instance,
            "input": 0 if source[1] == "clk" else 1,
            "enable": var_at(".".join(instance.path), "enable"),
            "id": len(clock_names), "bits": 0, "enabled": 0, "edges": 0,
        }
        clock_keys.append(var_at(".".join(instance.path), "gclk"))
        clock_names.append(gate["path"])
        gates.append(gate)
    gate_of = {gate["path"]: gate for gate in gates}

    # registers
    registers = []
    local_clocks = {}
    for instance in instances:
        if instance.module not in modules:
            continue
        module = modules[instance.module]
        for block in module.blocks:
            for gen_path, bindings in gen_scopes(instance, module, block["labels"]):
                source = resolve_clock(instance, block["clock"], gen_path, bindings, modules)
                clock_id = 0 if source == ("port", "clk") else 1 if source == ("port", "ring_clk") else None
                if source[0] == "gate":
                    clock_id = gate_of[".".join(source[1].path)]["id"]
                if clock_id is None:
                    raise AnalysisError(f"clock {block['clock']} of {'.'.join(instance.path)} reaches port {source[1]}")
                clock_expr = substitute(block["clock"], bindings)
                clock_name = re.match(r"\w+", clock_expr).group(0)
                clock_var, clock_scope = lookup_var(instance, gen_path, clock_name)
                if clock_var is None:
                    raise AnalysisError(f"clock {clock_expr} of {'.'.join(instance.path + gen_path)} is not in the VCD")
                clock_select = clock_expr[len(clock_name):]
                clock_bit = select_bits(clock_select, clock_var.msb, clock_var.lsb) if clock_select else clock_var.mask()
                recorder.watch(clock_var)
                clock_path = ".".join(instance.path + clock_scope + (clock_expr,))
                local_clocks[(clock_var.code, clock_bit)] = (clock_id, clock_path)
                for name, selects in block["targets"]:
                    registers.extend(register_parts(instance, gen_path, bindings, name, selects, clock_id, recorder))
    merged = {}
    for part in registers:
        key = (part["path"], part["name"], part["clock"])
        if key in merged:
            merged[key]["mask"] |= part["mask"]
        else:
            merged[key] = part
    registers = list(merged.values())
    owner = {}
    for register in registers:
        key = (register["path"], register["name"])
        taken = owner.get(key, 0)
        if taken & register["mask"]:
            raise AnalysisError(f"bits of {register['path']}.{register['name']} are clocked by two clocks")
        owner[key] = taken | register["mask"]
        register["width"] = bin(register["mask"]).count("1")
        register["changed"] = 0
        register["toggles"] = 0
        if register["clock"] >= 2:
            gates[register["clock"] - 2]["bits"] += register["width"]
    by_code = {}
    for index, register in enumerate(registers):
        by_code.setdefault(register["code"], []).append((register["mask"], register["clock"], index))

    # sram macros and their wrappers
    srams = []
    for instance in instances:
        if not instance.module.startswith(MACRO_PREFIX):
            continue
        path = ".".join(instance.path)
        wrapper = ".".join(instance.path[:-1])
        partition = instance.path[0]
        rdata = [index for index, register in enumerate(registers)
                 if register["path"] == wrapper and register["name"] == "rdata"]
        if len(rdata) != 1:
            raise AnalysisError(f"the read-data register rdata of {wrapper} was not found in the RTL")
        srams.append({
            "path": path, "wrapper": wrapper, "partition": partition,
            "men": var_at(path, "A_MEN"), "wen": var_at(path, "A_WEN"), "rdata": rdata[0],
            "reset": var_at(wrapper, "rst_n"), "windows": {}, "enabled": 0, "in_reset": [0, 0],
        })
    if not srams:
        raise AnalysisError("no SRAM macro found under the top")

    # shot windows and function counts per partition
    shots = {}
    for partition in partitions:
        shots[partition] = {
            "start": var_at(f"{partition}.u_shot", "start"),
            "cw": var_at(partition, "cw_valid"),
            "rb": var_at(partition, "rb_valid"),
            "window": 0, "cw_count": {}, "rb_count": {},
        }
    top_start = var_at("u_shot_ctrl", "shot_start")

    # buses and operands with the valid that qualifies them
    buses = [("", "corr_data", ("", "corr_valid", None), "corr_valid"),
             ("", "det_data", ("", "det_valid", None), "det_valid")]
    for partition in partitions:
        stage1 = (f"{partition}.u_shot", "valid_pipe", 1)
        stage11 = (f"{partition}.u_shot", "valid_pipe", 11)
        stage14 = (f"{partition}.u_shot", "shot_pipe", 14)
        buses += [
            (partition, "smp_data", (partition, "smp_valid", None), "smp_valid"),
            (partition, "nbr_in_lo", stage1, "u_shot.valid_pipe[1]"),
            (partition, "nbr_in_hi", stage1, "u_shot.valid_pipe[1]"),
            (partition, "cln_data", (partition, "cln_valid", None), "cln_valid"),
            (partition, "rb_data", (partition, "rb_valid", None), "rb_valid"),
            (partition, "cw_data", (partition, "cw_valid", None), "cw_valid"),
        ]
        for side in ("u_cancel_low", "u_cancel_high"):
            for operand in ("replica_low", "replica_high", "coef_low", "coef_high"):
                buses.append((f"{partition}.{side}", operand, stage11, "u_shot.valid_pipe[11]"))
        for pair in range(4):
            for operand in ("r8", "y8_delay3"):
                buses.append((f"{partition}.g_stats[{pair}].u_stats", operand, stage14, "u_shot.shot_pipe[14]"))
    monitors = []
    for path, name, valid, valid_name in buses:
        code, mask = var_at(path, name)
        valid_code, valid_mask = var_at(*valid)
        monitors.append({
            "path": path, "name": name, "code": code, "mask": mask, "width": bin(mask).count("1"),
            "valid": (valid_code, valid_mask), "valid_name": valid_name,
            "toggles": [0, 0], "cycles": [0, 0], "sampled": [0, 0], "pending": 0, "tail": 0,
            "raw": 0, "last": None,
        })
    monitor_codes = {}
    for index, monitor in enumerate(monitors):
        monitor_codes.setdefault(monitor["code"], []).append(index)

    # the stream, one call per time step, values still those before the step
    clock_of_code = {}
    for clock_id, (code, mask) in enumerate(clock_keys):
        clock_of_code.setdefault(code, []).append((mask, clock_id))
    local_of_code = {}
    for code, mask in local_clocks:
        local_of_code.setdefault(code, []).append((mask, (code, mask)))
    edges = [0] * len(clock_keys)
    local_edges = dict.fromkeys(local_clocks, 0)
    values = recorder.values
    counts = {"top_starts": 0}

    def value(key):
        code, mask = key
        return values.get(code, 0) & mask

    def on_step(now, batch):
        rising = set()
        for code, new in batch.items():
            old = values.get(code)
            if old is None:
                continue
            for mask, clock_id in clock_of_code.get(code, ()):
                if not old & mask and new & mask:
                    rising.add(clock_id)
            for mask, key in local_of_code.get(code, ()):
                if not old & mask and new & mask:
                    local_edges[key] += 1
        if 0 in rising:
            if value(top_start):
                counts["top_starts"] += 1
            for partition, shot in shots.items():
                if value(shot["start"]):
                    shot["window"] += 1
                window = shot["window"]
                if value(shot["cw"]):
                    shot["cw_count"][window] = shot["cw_count"].get(window, 0) + 1
                if value(shot["rb"]):
                    shot["rb_count"][window] = shot["rb_count"].get(window, 0) + 1
            for sram in srams:
                if value(sram["men"]):
                    sram["enabled"] += 1
                    write = 1 if value(sram["wen"]) else 0
                    window = shots[sram["partition"]]["window"] if sram["partition"] in shots else 0
                    sram["windows"].setdefault(window, [0, 0])[write] += 1
                    if not value(sram["reset"]):
                        sram["in_reset"][write] += 1
            for monitor in monitors:
                valid = 1 if value(monitor["valid"]) else 0
                current = value((monitor["code"], monitor["mask"]))
                monitor["cycles"][valid] += 1
                monitor["toggles"][valid] += monitor["pending"]
                monitor["pending"] = 0
                if monitor["last"] is not None:
                    monitor["sampled"][valid] += bin(current ^ monitor["last"]).count("1")
                monitor["last"] = current
        for gate in gates:
            if gate["input"] in rising:
                gate["edges"] += 1
                if value(gate["enable"]):
                    gate["enabled"] += 1
        for code, new in batch.items():
            old = values.get(code)
            if old is None:
                continue
            difference = old ^ new
            if not difference:
                continue
            for mask, clock_id, index in by_code.get(code, ()):
                if clock_id in rising and difference & mask:
                    registers[index]["changed"] += 1
                    registers[index]["toggles"] += bin(difference & mask).count("1")
            for index in monitor_codes.get(code, ()):
                monitor = monitors[index]
                flipped = bin(difference & monitor["mask"]).count("1")
                monitor["pending"] += flipped
                monitor["raw"] += flipped
        for clock_id in rising:
            edges[clock_id] += 1
        values.update(batch)

    changes = stream_values(handle, recorder, on_step)
    handle.close()
    for monitor in monitors:
        monitor["tail"] = monitor["pending"]
    if edges[0] == 0:
        raise AnalysisError("no rising edge of clk in the VCD")
    for register in registers:
        register["edges"] = edges[register["clock"]]
        register["clock_name"] = clock_names[register["clock"]]

    return write_report(args, design, edges, counts, shots, partitions, srams, registers, gates, monitors,
                        local_edges, local_clocks, changes)


def register_parts(instance, gen_path, bindings, name, selects, clock_id, recorder):
    var, var_scope = lookup_var(instance, gen_path, name)
    where = ".".join(instance.path + gen_path) or "the top"
    selects = substitute(selects, bindings)
    parts = []
    if var is not None:
        mask = var.mask()
        if selects:
            first = selects[:match_bracket(selects, 0) + 1]
            bits = select_bits(first, var.msb, var.lsb)
            if bits is not None:
                mask = bits
        recorder.watch(var)
        parts.append({"path": ".".join(instance.path), "name": ".".join(var_scope + (name,)),
                      "code": var.code, "mask": mask, "clock": clock_id})
        return parts
    entries = []
    for depth in range(len(gen_path), -1, -1):
        node = scope_node(instance, gen_path[:depth])
        entries = [(key, entry) for key, entry in node.vars.items() if re.fullmatch(rf"{name}\[\d+\]", key)]
        if entries:
            var_scope = gen_path[:depth]
            break
    if not entries:
        raise AnalysisError(f"register {where}.{name} is not in the VCD")
    index = None
    if selects:
        first = selects[:match_bracket(selects, 0) + 1]
        index = arith(first[1:-1])
    for key, entry in entries:
        if index is not None and key != f"{name}[{index}]":
            continue
        recorder.watch(entry)
        parts.append({"path": ".".join(instance.path), "name": ".".join(var_scope + (key,)),
                      "code": entry.code, "mask": entry.mask(), "clock": clock_id})
    return parts


def write_report(args, design, edges, counts, shots, partitions, srams, registers, gates, monitors,
                 local_edges, local_clocks, changes):
    clk_edges = edges[0]
    ring_edges = edges[1]
    shot_count = counts["top_starts"]
    out = []
    title = "Workload activity"
    out.append(title)
    out.append("=" * len(title))
    out.append("")
    out.append("Generated by ``scripts/power_workload.sh``; must not be edited.")
    out.append("")

    checks = []

    def check(kind, subject, expected, measured):
        checks.append((kind, subject, number(expected), number(measured), "yes" if expected == measured else "NO"))

    out.append(
        f"The workload run (``+test=workload``) of the design in {args.source or args.design} was "
        "simulated in Verilator with a "
        f"VCD of the design under test. It holds {number(clk_edges)} rising edges of ``clk`` "
        f"({design['clocks'][0]['period_ns']} ns) and {number(ring_edges)} of ``ring_clk``, and "
        f"{shot_count} shots. Every count below is taken on these edges, with the values that the "
        "flops and latches see just before the edge, and covers the whole run, reset included.")
    out.append("")

    # sram accesses
    out.append("SRAM accesses")
    out.append("-------------")
    out.append("")
    out.append(
        "An access is a rising ``clk`` edge with ``A_MEN`` of the macro high, a write when ``A_WEN`` "
        "is high too and a read otherwise. The accesses of each partition are split into windows at "
        "the edges where ``u_shot.start`` is high (bin 0 entering the partition), so window 0 runs "
        "from the start of the run to the first shot and holds the coefficient clear after reset.")
    out.append("")
    out.append(
        "The function needs the following per shot, by the specification: 256 accumulator writes (64 "
        "zones of 4 pairs) into bank k mod 2, one accumulator read in the other bank for each readback, "
        "256 coefficient reads for the prefetch, and one coefficient write for each coefficient write "
        "that the update engine returns, plus 256 coefficient writes of zero after each core reset. "
        "Readbacks are counted as ``rb_valid`` beats divided by 4 and coefficient writes as "
        "``cw_valid`` cycles, both at the partition's ports.")
    out.append("")
    rows = []
    for sram in srams:
        windows = sram["windows"]
        reads = sum(pair[0] for pair in windows.values())
        writes = sum(pair[1] for pair in windows.values())
        shot_reads = [windows.get(window, [0, 0])[0] for window in range(1, shot_count + 1)]
        shot_writes = [windows.get(window, [0, 0])[1] for window in range(1, shot_count + 1)]
        register = registers[sram["rdata"]]
        sram["totals"] = (reads, writes)
        rows.append([
            sram["path"], number(reads + writes), number(reads), number(writes),
            number(windows.get(0, [0, 0])[0]), number(windows.get(0, [0, 0])[1]),
            number(sum(sram["in_reset"])), spread(shot_reads), spread(shot_writes),
            number(register["changed"]), number(register["edges"]),
        ])
        check("accesses of a macro in shot windows against all its accesses", sram["path"],
              sram["enabled"], reads + writes)
    out.append(table(["SRAM macro", "Enabled", "Reads", "Writes", "Reads before shot 1",
                      "Writes before shot 1", "In reset", "Reads per shot", "Writes per shot", "rdata loads a new value",
                      "clk edges"], rows))
    out.append(
        "Accesses in reset are those made with the wrapper's ``rst_n`` low before the edge. Per shot "
        f"figures give the range over shots 1 to {shot_count} where they differ. The last two columns count the edges on which the wrapper's "
        "``rdata`` register loads a value other than the one it holds, against all edges on which it "
        "is clocked.")
    out.append("")

    for partition in partitions:
        shot = shots[partition]
        mine = [sram for sram in srams if sram["partition"] == partition]
        heading = f"Accesses of {partition} per shot window"
        out.append(heading)
        out.append("~" * len(heading))
        out.append("")
        headers = ["Window"]
        for sram in mine:
            short = sram["wrapper"].split(".")[-1]
            headers += [f"{short} R", f"{short} W"]
        headers += ["Readbacks", "Coefficient writes"]
        rows = []
        totals = [0] * (len(headers) - 1)
        for window in range(shot["window"] + 1):
            row = []
            for sram in mine:
                row += sram["windows"].get(window, [0, 0])
            beats = shot["rb_count"].get(window, 0)
            row += [beats // 4, shot["cw_count"].get(window, 0)]
            totals = [a + b for a, b in zip(totals, row)]
            label = "reset to shot 1" if window == 0 else f"shot {window}"
            rows.append([label] + [number(item) for item in row])
        rows.append(["total"] + [number(item) for item in totals])
        out.append(table(headers, rows))
        readbacks = sum(shot["rb_count"].values()) // 4
        writes_back = sum(shot["cw_count"].values())
        needed = [
            ("accumulator writes", 256 * shot["window"],
             sum(sram["totals"][1] for sram in mine if "u_bank" in sram["wrapper"])),
            ("accumulator reads", readbacks,
             sum(sram["totals"][0] for sram in mine if "u_bank" in sram["wrapper"])),
            ("coefficient reads", 256 * shot["window"],
             sum(sram["totals"][0] for sram in mine if "u_coef" in sram["wrapper"])),
            ("coefficient writes", 256 + writes_back,
             sum(sram["totals"][1] for sram in mine if "u_coef" in sram["wrapper"])),
        ]
        out.append(table(["Access", "Needed", "Made", "Extra"],
                         [[name, number(need), number(made), number(made - need)] for name, need, made in needed]))
        check("shots at u_shot.start against shots at u_shot_ctrl.shot_start", partition, shot_count,
              shot["window"])
        check("rb_valid beats in whole readbacks of 4", partition, sum(shot["rb_count"].values()), 4 * readbacks)

    # toggles
    out.append("Bus and operand toggles")
    out.append("-----------------------")
    out.append("")
    out.append(
        "Each transition of a bit is given to the first rising ``clk`` edge after it, and that edge's "
        "cycle is valid when the qualifying signal is high just before the edge. Rates are toggles per "
        "bit per cycle of the class. The qualifying valid of each group is taken from the RTL:")
    out.append("")
    out.append("* ``smp_data``, ``cln_data``, ``rb_data``, ``cw_data``, ``corr_data`` and ``det_data`` by the "
               "valid that travels with them on the same port.")
    out.append("* ``nbr_in_lo`` and ``nbr_in_hi`` by ``u_shot.valid_pipe[1]``, the partition's ``smp_valid`` "
               "two edges later, because the neighbour samples pass the neighbour's port register and "
               "the exchange register.")
    out.append("* The cancel multiplier's operands (``replica_*``, ``coef_*`` of ``u_cancel_low`` and "
               "``u_cancel_high``) by ``u_shot.valid_pipe[11]``. Their products are registered in the "
               "``*_part_*`` registers, summed into ``acc`` and loaded into ``cleaned`` under ``valid_13``, "
               "so the operands are two stages ahead of it. ``coef_use`` is loaded on ``shot_10`` for the "
               "same stage.")
    out.append("* The statistics multiplier's operands (``r8``, ``y8_delay3``) by ``u_shot.shot_pipe[14]``. "
               "Their products are registered in ``prod_p`` and ``prod_e`` and summed under ``shot_15``.")
    out.append("")
    interface = [monitor for monitor in monitors if "." not in monitor["path"]]
    operands = [monitor for monitor in monitors if "." in monitor["path"]]
    for heading, group in (("Ports", interface), ("Multiplier operands", operands)):
        out.append(heading)
        out.append("~" * len(heading))
        out.append("")
        rows = []
        for monitor in group:
            valid_cycles, idle_cycles = monitor["cycles"][1], monitor["cycles"][0]
            valid_toggles, idle_toggles = monitor["toggles"][1], monitor["toggles"][0]
            width = monitor["width"]
            rows.append([
                f"{monitor['path']}.{monitor['name']}".lstrip("."), width, monitor["valid_name"],
                number(valid_cycles), number(idle_cycles),
                ratio(valid_toggles / (width * valid_cycles)) if valid_cycles else "n/a",
                ratio(idle_toggles / (width * idle_cycles)) if idle_cycles else "n/a",
                number(valid_toggles + idle_toggles), percent(idle_toggles, valid_toggles + idle_toggles),
            ])
            subject = f"{monitor['path']}.{monitor['name']}".lstrip(".")
            check("valid and not-valid cycles against clk edges", subject, clk_edges, valid_cycles + idle_cycles)
            check("toggles in the VCD against toggles given to a cycle or after the last edge", subject,
                  monitor["raw"], valid_toggles + idle_toggles + monitor["tail"])
        out.append(table(["Signal", "Bits", "Valid", "Valid cycles", "Not valid", "Rate valid",
                          "Rate not valid", "Toggles", "On not valid"], rows))
    constant = [f"{monitor['path']}.{monitor['name']}" for monitor in monitors
                if monitor["raw"] == 0]
    if constant:
        out.append(
            "Rows with no toggle are signals found in the VCD that never change in this run: "
            + ", ".join(f"``{name}``" for name in constant) + ".")
        out.append("")
    sampled_equal = sum(1 for monitor in monitors if monitor["sampled"] == monitor["toggles"])
    out.append(
        f"For {sampled_equal} of the {len(monitors)} signals the same counts come from comparing the values "
        "sampled at consecutive edges, so those change at most once per cycle.")
    out.append("")

    # gates
    out.append("Clock gates")
    out.append("-----------")
    out.append("")
    out.append(
        f"Every instance of ``{GATE_MODULE}``. The duty is the share of rising edges of the gate's input "
        "clock with ``enable`` high just before the edge, when the cell's latch closes. Register bits "
        "are those whose clocked block the RTL drives from the gate's ``gclk``.")
    out.append("")
    rows = []
    for gate in sorted(gates, key=lambda item: item["path"]):
        rows.append([gate["path"], "clk" if gate["input"] == 0 else "ring_clk", gate["bits"],
                     number(gate["enabled"]), number(gate["edges"]), percent(gate["enabled"], gate["edges"])])
        check("gclk edges against edges with the enable high", gate["path"], gate["enabled"], edges[gate["id"]])
    out.append(table(["Gate", "Clock", "Register bits", "Enabled edges", "Edges", "Duty"], rows))

    # registers
    out.append("Register loads")
    out.append("--------------")
    out.append("")
    out.append(
        "Every register that an ``always @(posedge ...)`` block of the RTL assigns, one row per "
        "instance, register and clock (an array has a row per entry). Active edges are rising edges of "
        "its clock, ``clk``, ``ring_clk`` or a gate's ``gclk``. An edge is held when no bit of the "
        "register changes on it. Rows are sorted by held edges times width, the bit-edges spent on "
        "loading the value already held.")
    out.append("")
    instance_rows = {}
    for register in registers:
        held = register["edges"] - register["changed"]
        register["held"] = held
        total = instance_rows.setdefault(register["path"], [0, 0, 0, 0])
        total[0] += register["width"]
        total[1] += register["edges"] * register["width"]
        total[2] += register["toggles"]
        total[3] += held * register["width"]
    out.append("Sums per module instance")
    out.append("~~~~~~~~~~~~~~~~~~~~~~~~")
    out.append("")
    rows = []
    for path, total in sorted(instance_rows.items(), key=lambda item: -item[1][3]):
        rows.append([path or "(top)", number(total[0]), number(total[1]), number(total[2]), number(total[3]),
                     percent(total[3], total[1])])
    all_bits = sum(total[0] for total in instance_rows.values())
    all_edges = sum(total[1] for total in instance_rows.values())
    all_held = sum(total[3] for total in instance_rows.values())
    rows.append(["total", number(all_bits), number(all_edges),
                 number(sum(total[2] for total in instance_rows.values())), number(all_held),
                 percent(all_held, all_edges)])
    out.append(table(["Instance", "Bits", "Bit-edges", "Bit changes", "Held bit-edges", "Held share"], rows))
    out.append("Held bit-edges are held edges times width, summed over the instance's registers. Bit "
               "changes count the flops that load a new value, so bit-edges less bit changes is the "
               "finer count of loads of a held value.")
    out.append("")
    out.append("Registers")
    out.append("~~~~~~~~~")
    out.append("")
    rows = []
    for register in sorted(registers, key=lambda item: (-item["held"] * item["width"], item["path"], item["name"])):
        rows.append([register["path"] or "(top)", register["name"], register["width"], register["clock_name"],
                     number(register["edges"]), number(register["changed"]), number(register["held"]),
                     number(register["held"] * register["width"]), number(register["toggles"])])
        check("clock edges against edges with and without a change", f"{register['path']}.{register['name']}",
              register["edges"], register["changed"] + register["held"])
    out.append(table(["Instance", "Register", "Bits", "Clock", "Active edges", "With a change", "Held",
                      "Held x bits", "Bit changes"], rows))

    # checks
    corr = next(monitor for monitor in monitors if monitor["name"] == "corr_data")
    for monitor in monitors:
        if monitor["name"] in ("smp_data", "cln_data"):
            check("cycles of a partition's valid against corr_valid cycles",
                  f"{monitor['path']}.{monitor['valid_name']}", corr["cycles"][1], monitor["cycles"][1])
    for key, (clock_id, clock_path) in local_clocks.items():
        check("rising edges of a register's clock net against those of its source", clock_path,
              edges[clock_id], local_edges[key])
    workload = [("shots at u_shot_ctrl.shot_start", "the workload case", 8, shot_count),
                ("cycles with corr_valid high", "8 shots of 1,024 bins", 8 * 1024, corr["cycles"][1])]
    if args.log:
        text = Path(args.log).read_text()
        match = re.search(r"(\d+) clk cycles of [0-9.]+ ns, (\d+) ring cycles", text)
        if not match:
            raise AnalysisError(f"{args.log} does not give the run's cycle counts")
        workload += [("clk edges", "the bench's log", int(match.group(1)), clk_edges),
                     ("ring_clk edges", "the bench's log", int(match.group(2)), ring_edges)]
    failed = [row for row in checks if row[4] != "yes"]
    out.append("Checks")
    out.append("------")
    out.append("")
    out.append(
        f"{number(len(checks))} checks compare the sums of the tables above with simpler counts of the "
        f"same thing, {len(failed)} of them failed.")
    out.append("")
    groups = {}
    for kind, subject, expected, measured, passed in checks:
        entry = groups.setdefault(kind, [0, 0])
        entry[0] += 1
        entry[1] += passed == "yes"
    out.append(table(["Check", "Cases", "Agree"],
                     [[kind, number(total), number(good)] for kind, (total, good) in groups.items()]))
    if failed:
        out.append(table(["Failed check", "Subject", "Expected", "Measured"],
                         [[kind, subject, expected, measured] for kind, subject, expected, measured, _ in failed]))
    out.append("The workload itself is checked against the figures of its case:")
    out.append("")
    out.append(table(["Figure", "Expected by", "Expected", "Measured"],
                     [[name, source, number(expected), number(measured)]
                      for name, source, expected, measured in workload]))

    # method
    out.append("Method and limits")
    out.append("-----------------")
    out.append("")
    out.append(
        "The counts come from a VCD of the RTL simulation in Verilator, with the kit's behavioural "
        "models of the SRAM macros and of the clock gate cell, read in one pass that keeps only the "
        f"signals named above ({number(changes)} value changes). The registers, their clocks and the "
        "gates behind them are taken from the RTL sources of the design file by a scan of their "
        "``always`` blocks and named port connections, and matched to the VCD's scopes.")
    out.append("")
    out.append("The following is not measured:")
    out.append("")
    out.append("* Glitches. A zero-delay RTL simulation shows one value per signal and time step, so "
               "combinational hazards, the settling of the multipliers and adders, and clock-tree "
               "activity are not counted. Toggles are given only for the listed signals.")
    out.append("* Netlist flops map to RTL bits, but synthesis may merge, duplicate, invert or remove "
               "some (constant bits such as the upper bits of the bank write data, or registers that "
               "are equal from reset), and scan flops and spare cells are not in the RTL.")
    out.append("* The SRAM counts give accesses, not energy. The read-data register counts the edges "
               "on which its value changes, not the bits that change.")
    out.append("* Held edges show where an enable or a gate could stop a clock, not how much power it "
               "would save, which depends on the flop and clock-tree capacitance after layout.")
    out.append("* The workload has full shots only, at the minimum spacing, with adaptation as the case "
               "sets it. Short shots, zero-coefficient shots and ring traffic other than the case's "
               "are not represented.")
    out.append("")
    report = "\n".join(out)
    failed += [(name, source, expected, measured, "NO") for name, source, expected, measured in workload
               if expected != measured]
    if failed:
        listed = "".join(f"\n  {row[1]}: {row[0]}, expected {row[2]}, measured {row[3]}" for row in failed[:20])
        more = f"\n  and {len(failed) - 20} more" if len(failed) > 20 else ""
        raise AnalysisError(f"{len(failed)} checks failed, no report written:{listed}{more}")
    return report


def spread(values):
    if not values:
        return "n/a"
    low, high = min(values), max(values)
    return number(low) if low == high else f"{number(low)} to {number(high)}"


if __name__ == "__main__":
    main()
