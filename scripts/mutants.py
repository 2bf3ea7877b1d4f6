#!/usr/bin/env python3
import argparse
import concurrent.futures
import difflib
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join("tests", "mutants", "table.toml")
WORK = os.path.join("build", "mutants")
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
GENERATED = "rows are appended by scripts/mutants.py draw and verdicts by scripts/mutants.py mark, never edited"

SCOPES = ("rtl", "constraints", "flow")
STATUSES = ("equivalent", "not built", "deleted")
# Each row's copy holds the repository and the builds of its checks, and seven run side by side, so
# a run needs this much free space (GB) to start; --free-gb changes it.
FREE_GB_NEEDED = 8
CONTEXT_LINES = 2
# the testbench cases of every row, run once on the unmutated copy
BASE_CASE_JOBS = 8
CASE_RESULT = re.compile(r"^(?P<state>PASS|FAIL) (?P<case>[\w]+):")
FOLLOW_RATIO = 0.6

KEYWORDS = set("""
always always_comb always_ff always_latch and assign automatic begin bit break byte case casez casex const
continue default do else end endcase endfunction endgenerate endmodule endtask enum for foreach function
generate genvar if import inout input int integer localparam logic module negedge or output packed
parameter posedge reg return signed struct typedef union unique unique0 unsigned while wire priority
""".split())

NEVER = re.compile(r"^(input|output|inout|typedef|genvar|module|endmodule|import|function|endfunction|task|"
                   r"endtask|package|endpackage|`)")
TYPED = re.compile(r"^(logic|wire|reg|bit|int|integer|localparam|parameter)\b")
PLL_LINE = re.compile(r"^\.(CLKI_DIV|CLKFB_DIV|CLKO(P|S|S2|S3)_(DIV|CPHASE|FPHASE))\s*\(\s*\d+\s*\)")
SETTING_LINE = re.compile(r"^([A-Z_]+)\s*(:=|\?=|=)\s*(.+)$")


class MutantError(Exception):
    pass


# text helpers

def mask(text):
    """Blank out comments and strings so that operators never match inside them."""
    out = list(text)
    index = 0
    while index < len(text):
        if text.startswith("//", index):
            for position in range(index, len(text)):
                out[position] = " "
            break
        if text[index] == '"':
            end = text.find('"', index + 1)
            end = len(text) - 1 if end < 0 else end
            for position in range(index, end + 1):
                out[position] = " "
            index = end + 1
            continue
        index += 1
    return "".join(out)


def depths(text):
    """Depth of (), [] and {} nesting before each character, and whether it sits in a range select or a concatenation."""
    paren, in_range, in_concat = [], [], []
    stack = []
    for position, char in enumerate(text):
        paren.append(sum(1 for kind, _ in stack if kind == "("))
        in_range.append(any(kind == "[" and is_range for kind, is_range in stack))
        in_concat.append(any(kind == "{" for kind, _ in stack))
        if char in "([{":
            is_range = False
            if char == "[":
                close = matching(text, position)
                inner = text[position + 1:close] if close else ""
                is_range = ":" in inner.replace("::", "")
            stack.append((char, is_range))
        elif char in ")]}" and stack:
            stack.pop()
    return paren, in_range, in_concat


def matching(text, position):
    pairs = {"(": ")", "[": "]", "{": "}"}
    opening = text[position]
    level = 0
    for index in range(position, len(text)):
        if text[index] == opening:
            level += 1
        elif text[index] == pairs[opening]:
            level -= 1
            if level == 0:
                return index
    return None


def ends_operand(text, position):
    """True if the last non-blank character before position ends an operand, so an operator there is binary."""
    before = text[:position].rstrip()
    return bool(before) and (before[-1].isalnum() or before[-1] in "_)]}'")


# sv operators: each returns sites as (start, end, token) and applies one site

def sites_invert_condition(code):
    found = []
    for match in re.finditer(r"\bif\s*\(", code):
        close = matching(code, match.end() - 1)
        if close:
            found.append((match.end() - 1, close + 1, code[match.end() - 1:close + 1]))
    return found


def apply_invert_condition(code, site, variant):
    start, end, _ = site
    return code[:start] + "(!" + code[start:end] + ")" + code[end:]


def sites_swap_equality(code):
    return [(m.start(1), m.end(1), m.group(1)) for m in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code)]


def apply_swap_equality(code, site, variant):
    start, end, token = site
    return code[:start] + ("!=" if token == "==" else "==") + code[end:]


def sites_swap_relational(code):
    paren, _, _ = depths(code)
    found = []
    for match in re.finditer(r"(?<![<>=!\-])(<=|>=|<|>)(?![<>=])", code):
        token = match.group(1)
        if token == "<=" and paren[match.start()] == 0:
            continue
        if not ends_operand(code, match.start()):
            continue
        found.append((match.start(), match.end(), token))
    return found


def apply_swap_relational(code, site, variant):
    start, end, token = site
    swapped = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}[token]
    return code[:start] + swapped + code[end:]


def sites_swap_add_sub(code):
    _, in_range, _ = depths(code)
    found = []
    for match in re.finditer(r"(?<![+\-])([+-])(?![+\-:=])", code):
        if in_range[match.start()] or not ends_operand(code, match.start()):
            continue
        found.append((match.start(), match.end(), match.group(1)))
    return found


def apply_swap_add_sub(code, site, variant):
    start, end, token = site
    return code[:start] + ("-" if token == "+" else "+") + code[end:]


LITERAL = re.compile(r"(?<![\w'$.#])(?:(\d+)'([sS]?)([dDhHbB])([0-9a-fA-F_]+)|(\d+))(?![\w'.])")


def literal_value(match):
    if match.group(5) is not None:
        return int(match.group(5)), None
    base = {"d": 10, "h": 16, "b": 2}[match.group(3).lower()]
    return int(match.group(4).replace("_", ""), base), int(match.group(1))


def sites_constant_step(code):
    _, in_range, _ = depths(code)
    found = []
    for match in LITERAL.finditer(code):
        if in_range[match.start()]:
            continue
        if match.start() > 0 and code[:match.start()].rstrip().endswith("#"):
            continue
        found.append((match.start(), match.end(), match.group(0)))
    return found


def step_literal(token, step):
    match = LITERAL.fullmatch(token)
    value, width = literal_value(match)
    value += step
    if value < 0 or (width is not None and value >= 1 << width):
        return None
    if width is None:
        return str(value)
    base = match.group(3)
    digits = {"d": str(value), "h": format(value, "x"), "b": format(value, "b")}[base.lower()]
    if base.lower() != "d":
        digits = digits.rjust(len(match.group(4).replace("_", "")), "0")
    return f"{width}'{match.group(2)}{base}{digits}"


def apply_constant_step(code, site, variant):
    start, end, token = site
    stepped = step_literal(token, int(variant))
    if stepped is None:
        raise MutantError(f"constant {token} {variant} leaves its width")
    return code[:start] + stepped + code[end:]


def constant_variants(token):
    return [variant for variant in ("+1", "-1") if step_literal(token, int(variant)) is not None]


STOPS = ("&&", "||", "&", "|", "^", "?", ":", ",", ";", ")", "]", "}")


def sites_drop_term(code):
    found = []
    for match in re.finditer(r"&&|\|\||(?<![&|~^])[&|](?![&|=])", code):
        if not ends_operand(code, match.start()):
            continue
        if right_operand_end(code, match.end()) is None:
            continue
        found.append((match.start(), match.end(), match.group(0)))
    return found


def right_operand_end(code, position):
    level = 0
    index = position
    while index < len(code):
        char = code[index]
        if char in "([{":
            level += 1
        elif char in ")]}":
            if level == 0:
                break
            level -= 1
        elif level == 0 and index > position and any(code.startswith(stop, index) for stop in STOPS):
            if not code.startswith("::", index) and not (code[index] == ":" and code[index - 1] == ":"):
                break
        index += 1
    operand = code[position:index].strip()
    if not operand or operand in ("'0", "'1"):
        return None
    return index


def apply_drop_term(code, site, variant):
    start, end, _ = site
    stop = right_operand_end(code, end)
    tail = code[stop:]
    return code[:start].rstrip() + (" " if tail[:1] not in (")", "]", "}", ";", ",") else "") + tail.lstrip()


IDENTIFIER = re.compile(r"(?<![\w$'.:`])([A-Za-z_]\w*)")


def rhs_start(code):
    paren, _, _ = depths(code)
    for match in re.finditer(r"(?<![<>=!])(<=|=)(?!=)", code):
        if paren[match.start()] == 0:
            return match.end()
    return None


def sites_stick_signal(code):
    _, _, in_concat = depths(code)
    in_index = [code[:position].count("[") > code[:position].count("]") for position in range(len(code))]
    start = rhs_start(code)
    regions = []
    if start is not None:
        regions.append((start, len(code)))
    for match in re.finditer(r"\b(if|case)\s*\(|^\.\w+\s*\(", code):
        close = matching(code, match.end() - 1)
        if close:
            regions.append((match.end(), close))
    found = []
    consumed = 0
    for match in IDENTIFIER.finditer(code):
        name = match.group(1)
        if match.start() < consumed or name in KEYWORDS or name.isupper():
            continue
        if not any(low <= match.start() < high for low, high in regions):
            continue
        if in_concat[match.start()] or in_index[match.start()]:
            continue
        after = code[match.end():].lstrip()
        if after.startswith(("(", "::", "'")) or code[:match.start()].endswith(("::", "'")):
            continue
        end = match.end()
        while True:
            rest = code[end:]
            if rest.startswith("["):
                close = matching(code, end)
                if close is None:
                    break
                end = close + 1
            elif re.match(r"\.[A-Za-z_]\w*", rest):
                end += re.match(r"\.[A-Za-z_]\w*", rest).end()
            else:
                break
        consumed = end
        found.append((match.start(), end, code[match.start():end]))
    return found


def apply_stick_signal(code, site, variant):
    start, end, _ = site
    return code[:start] + variant + code[end:]


# constraint and flow operators

def sites_frequency_scale(code):
    return [(m.start(1), m.end(1), m.group(1))
            for m in re.finditer(r"^FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+([0-9.]+)\s+MHZ", code)]


def apply_frequency_scale(code, site, variant):
    start, end, token = site
    value = f"{float(token) * float(variant):.4f}".rstrip("0").rstrip(".")
    return code[:start] + value + code[end:]


def sites_io_type_swap(code):
    return [(m.start(1), m.end(1), m.group(1)) for m in re.finditer(r"IO_TYPE=(LVCMOS25|LVCMOS33)", code)]


def apply_io_type_swap(code, site, variant):
    start, end, token = site
    return code[:start] + ("LVCMOS33" if token == "LVCMOS25" else "LVCMOS25") + code[end:]


def sites_locate_ball(code):
    match = re.match(r"^LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\"(\w+)\"", code)
    if match:
        return [(match.start(1), match.end(1), match.group(1))]
    fields = code.split(",")
    if len(fields) == 6 and re.fullmatch(r"[A-Z]{1,2}\d+", fields[1]) and fields[2].isdigit():
        start = len(fields[0]) + 1
        return [(start, start + len(fields[1]) + 1 + len(fields[2]), f"{fields[1]},{fields[2]}")]
    return []


def apply_locate_ball(code, site, variant):
    start, end, token = site
    ball, bank = variant.split("/")
    replacement = f"{ball},{bank}" if "," in token else ball
    return code[:start] + replacement + code[end:]


def sites_pll_parameter(code):
    match = PLL_LINE.match(code)
    if not match:
        return []
    number = re.search(r"\(\s*(\d+)\s*\)", code)
    return [(number.start(1), number.end(1), number.group(1))]


def apply_pll_parameter(code, site, variant):
    start, end, token = site
    value = int(token) + int(variant)
    if value < (1 if "DIV" in code[:start] else 0):
        raise MutantError(f"PLL parameter {token} {variant} is out of range")
    return code[:start] + str(value) + code[end:]


def setting_value(code):
    match = SETTING_LINE.match(code)
    if not match or "$(" in match.group(3) or "/" in match.group(3):
        return None
    return match.start(3)


def sites_setting_number(code):
    start = setting_value(code)
    if start is None:
        return []
    return [(start + m.start(1), start + m.end(1), m.group(1)) for m in re.finditer(r"(?<![\w.])(\d+)(?![\w.])", code[start:])]


def apply_setting_number(code, site, variant):
    start, end, token = site
    value = int(token) + int(variant)
    if value < 0:
        raise MutantError(f"setting {token} {variant} is negative")
    return code[:start] + str(value) + code[end:]


def sites_setting_drop_option(code):
    start = setting_value(code)
    if start is None:
        return []
    return [(start + m.start(), start + m.end(), m.group().strip())
            for m in re.finditer(r"--[\w-]+(\s+[^\s-]\S*)?\s*", code[start:])]


def apply_setting_drop_option(code, site, variant):
    start, end, _ = site
    return (code[:start] + code[end:]).rstrip()


SETTING_WORDS = {"static": "heap", "heap": "static"}


def sites_setting_word(code):
    start = setting_value(code)
    if start is None:
        return []
    return [(start + m.start(), start + m.end(), m.group())
            for m in re.finditer(r"\b\w+\b", code[start:]) if m.group() in SETTING_WORDS]


def apply_setting_word(code, site, variant):
    start, end, token = site
    return code[:start] + SETTING_WORDS[token] + code[end:]


OPERATORS = {
    "invert_condition": (sites_invert_condition, apply_invert_condition),
    "swap_equality": (sites_swap_equality, apply_swap_equality),
    "swap_relational": (sites_swap_relational, apply_swap_relational),
    "swap_add_sub": (sites_swap_add_sub, apply_swap_add_sub),
    "constant_step": (sites_constant_step, apply_constant_step),
    "drop_term": (sites_drop_term, apply_drop_term),
    "stick_signal": (sites_stick_signal, apply_stick_signal),
    "frequency_scale": (sites_frequency_scale, apply_frequency_scale),
    "io_type_swap": (sites_io_type_swap, apply_io_type_swap),
    "locate_ball": (sites_locate_ball, apply_locate_ball),
    "pll_parameter": (sites_pll_parameter, apply_pll_parameter),
    "setting_number": (sites_setting_number, apply_setting_number),
    "setting_drop_option": (sites_setting_drop_option, apply_setting_drop_option),
    "setting_word": (sites_setting_word, apply_setting_word),
}

RTL_OPERATORS = ("invert_condition", "swap_equality", "swap_relational", "swap_add_sub", "constant_step",
                 "drop_term", "stick_signal")


def file_kind(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".csv"):
        return "pin_table"
    if os.path.basename(path) == "Makefile":
        return "makefile"
    return "sv"


def line_operators(path, code):
    """Operators that the draw may use on one stripped line of a file, with the line's scope."""
    kind = file_kind(path)
    if kind == "lpf":
        return "constraints", ("frequency_scale", "io_type_swap", "locate_ball")
    if kind == "pin_table":
        return "constraints", ("locate_ball",)
    if kind == "makefile":
        return "flow", ("setting_number", "setting_drop_option", "setting_word")
    if PLL_LINE.match(code):
        return "constraints", ("pll_parameter",)
    if NEVER.match(code) or TYPED.match(code) and "=" not in mask(code) or \
            re.search(r"\$\w+|\b(assert|assume|cover|initial)\b", mask(code)):
        return "rtl", ()
    return "rtl", RTL_OPERATORS


def checks_for(path, scope):
    kind = file_kind(path)
    if kind in ("lpf", "pin_table"):
        return ["pin_plan"]
    if kind == "makefile":
        return ["settings", "pack"]
    if scope == "constraints":
        return ["tb smoke,short_mix"]
    unit = os.path.splitext(os.path.basename(path))[0]
    bench = [f"unit {UNIT_BENCHES[unit]}"] if unit in UNIT_BENCHES else []
    first = ["lint", "engine"] if unit in ENGINE_UNITS else ["lint"]
    if unit in UNIT_CASES:
        return first + ["tb " + UNIT_CASES[unit]] + bench
    return first + ["tb smoke,short_mix"] + bench


# the host-side units are reached mainly through the register and trace cases
UNIT_CASES = {
    "deep_engine": "smoke,short_mix,geneve_kinds",
    "lane_walk": "smoke,short_mix,l2_control_kinds",
    "host_bridge": "smoke,registers,readback_refusals,readback_order_error",
    "reg_crossing": "smoke,registers",
    "host_readback": "smoke,trace_readback_live",
    "register_block": "registers,mdio",
    "mdio_master": "mdio",
    "statistics": "smoke,short_mix,port_gate_steps,gate_last_edge",
    "mac_port": "smoke,port_gate_steps,gate_last_edge,gate_cancel",
    "rejoin": "smoke,short_mix,rejoin_gate_steps,gate_rejoin_and_port",
    "front_lane": "smoke,short_mix,port_gate_steps,rejoin_gate_steps",
    "trace_capture": "smoke,trace_trigger_match,trace_wrap,trace_gate_records",
    "trace_fifo": "smoke,trace_fast_drops,trace_fast_edge",
    "sdram_ctrl": "smoke,trace_readback_live",
}

# units inside the engine-level check, which runs before the testbench cases because it is faster
ENGINE_UNITS = ("deep_engine", "deep_pool", "deep_dispatch", "header_fifo", "hfifo_port", "secded_72_64")

# units whose own bench reaches cycles that the pins cannot, such as the edges of a fast reset
UNIT_BENCHES = {
    "host_bridge": "host_bridge",
    "trace_capture": "trace_capture",
    "trace_fifo": "trace_capture",
    "header_fifo": "header_fifo_gate",
    "hfifo_port": "header_fifo_gate",
    "mac_buffer": "mac_fifo_full",
    "mac_rx": "mac_fifo_full",
    "mac_port": "mac_gate",
    "rejoin": "rejoin_gate",
    "front_lane": "rejoin_gate",
    "statistics": "statistics",
}


def variants_for(operator, token, path, root):
    if operator == "constant_step":
        return constant_variants(token)
    if operator == "stick_signal":
        return ["'0", "'1"]
    if operator in ("pll_parameter", "setting_number"):
        return ["+1", "-1"] if int(token) > 1 else ["+1"]
    if operator == "frequency_scale":
        return ["0.8"]
    if operator == "locate_ball":
        return [other_ball(token, root)]
    return [""]


# balls for locate_ball

NEIGHBOUR_BANK = {6: 7, 7: 6, 2: 3, 3: 2, 0: 1, 1: 0, 4: 3}


def load_balls():
    with open(IODB) as handle:
        database = json.load(handle)
    metadata = {(item["row"], item["col"], item["pio"]): item for item in database["pio_metadata"]}
    balls = {}
    for ball, site in database["packages"][PACKAGE].items():
        item = metadata.get((site["row"], site["col"], site["pio"]))
        if item:
            balls[ball] = item["bank"]
    return balls


def ball_key(ball):
    match = re.fullmatch(r"([A-Z]+)(\d+)", ball)
    return (len(match.group(1)), match.group(1), int(match.group(2)))


def other_ball(token, root):
    """An unused ball of the neighbouring bank on the same side of the package."""
    ball = token.split(",")[0]
    balls = load_balls()
    with open(os.path.join(root, "scripts", "pin_table.csv")) as handle:
        used = {line.split(",")[1] for line in handle.read().splitlines()[1:] if line.count(",") == 5}
    bank = NEIGHBOUR_BANK[balls[ball]]
    free = sorted((name for name, number in balls.items() if number == bank and name not in used), key=ball_key)
    if not free:
        raise MutantError(f"bank {bank} has no free ball")
    return f"{free[0]}/{bank}"


# files and anchors

def design_files(root, scope):
    core = sorted(glob.glob(os.path.join(root, "rtl", "core", "*.sv")))
    core = [path for path in core if os.path.basename(path) != "parser_pkg.sv"]
    fpga = [os.path.join(root, "rtl", "fpga", "fpga_top.sv")]
    files = {"rtl": core + fpga,
             "constraints": [os.path.join(root, "constraints", "fpga_top.lpf"),
                             os.path.join(root, "scripts", "pin_table.csv")] + fpga,
             "flow": [os.path.join(root, "flow", "Makefile")]}[scope]
    return [os.path.relpath(path, root) for path in files if os.path.exists(path)]


def masked(code, path):
    if file_kind(path) in ("sv",):
        return mask(code)
    if file_kind(path) in ("lpf", "makefile"):
        return code.split("#")[0] if "#" in code else code
    return code


def enclosing_module(lines, index, path):
    kind = file_kind(path)
    for position in range(index, -1, -1):
        text = lines[position].strip()
        if kind == "sv":
            match = re.match(r"^module\s+(\w+)", text)
            if match:
                return match.group(1)
        elif kind == "lpf" and text.startswith("#") and position < index:
            return text.lstrip("# ")
    if kind == "pin_table":
        fields = lines[index].strip().split(",")
        return fields[3] if len(fields) == 6 else ""
    return os.path.basename(path)


def block_comments(lines):
    inside, flags = False, []
    for line in lines:
        flags.append(inside)
        for match in re.finditer(r"/\*|\*/", mask(line)):
            inside = match.group() == "/*"
    return flags


def context(lines, index):
    def neighbours(step):
        found, position = [], index + step
        while 0 <= position < len(lines) and len(found) < CONTEXT_LINES:
            if lines[position].strip():
                found.append(lines[position].strip())
            position += step
        return found
    return neighbours(-1), neighbours(1)


def sites(operator, code, path):
    finder, _ = OPERATORS[operator]
    hidden = masked(code, path)
    return [(start, end, code[start:end]) for start, end, _ in finder(hidden)]


def apply(operator, code, path, occurrence, variant):
    found = sites(operator, code, path)
    if occurrence >= len(found):
        raise MutantError(f"{operator} has no site {occurrence} on this line")
    _, applier = OPERATORS[operator]
    return applier(code, found[occurrence], variant)


# table

def load_table(path):
    if not os.path.exists(path):
        return {"mutant": [], "verdict": []}
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    data.setdefault("mutant", [])
    data.setdefault("verdict", [])
    for row in data["mutant"]:
        for field in ("id", "scope", "file", "module", "line", "original", "before", "after", "operator",
                      "site", "occurrence", "variant", "replacement", "checks"):
            if field not in row:
                raise MutantError(f"{path}: row {row.get('id', '?')} has no {field}")
        if row["operator"] not in OPERATORS:
            raise MutantError(f"{path}: row {row['id']} names unknown operator {row['operator']}")
    for verdict in data["verdict"]:
        if verdict.get("status") not in STATUSES or not verdict.get("reason"):
            raise MutantError(f"{path}: verdict for {verdict.get('id', '?')} needs a status and a reason")
    return data


def toml_string(value):
    return json.dumps(value, ensure_ascii=False)


def toml_row(row):
    out = ["[[mutant]]"]
    for key, value in row.items():
        if isinstance(value, list):
            text = "[" + ", ".join(toml_string(item) for item in value) + "]"
        elif isinstance(value, int):
            text = str(value)
        else:
            text = toml_string(value)
        out.append(f"{key} = {text}")
    return "\n".join(out) + "\n"


def append_table(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "a") as handle:
        handle.write(text)


# draw

def candidates(root, scope, taken, only=(), span=None):
    found = []
    for path in design_files(root, scope):
        if only and path not in only:
            continue
        with open(os.path.join(root, path)) as handle:
            lines = handle.read().splitlines()
        commented = block_comments(lines)
        for index, line in enumerate(lines):
            code = line.strip()
            if not code or code.startswith(("//", "#")) or (path, code) in taken:
                continue
            if span and not span[0] <= index + 1 <= span[1]:
                continue
            if file_kind(path) == "pin_table" and index == 0:
                continue
            line_scope, operators = line_operators(path, code)
            if line_scope != scope or (file_kind(path) == "sv" and commented[index]):
                continue
            usable = [operator for operator in operators if sites(operator, code, path)]
            if usable:
                found.append((path, index, lines, usable))
    return found


def draw(root, table_path, count, seed, scope_choice, only=(), span=None):
    data = load_table(table_path)
    taken = {(row["file"], row["original"]) for row in data["mutant"]}
    numbers = [int(row["id"][1:]) for row in data["mutant"]]
    next_number = max(numbers, default=0) + 1
    scopes = [scope_choice] if scope_choice else list(SCOPES)
    generator = random.Random(f"{seed}:{scope_choice or 'all'}:{len(data['mutant'])}")
    pool = [item + (scope,) for scope in scopes for item in candidates(root, scope, taken, only, span)]
    if len(pool) < count:
        raise MutantError(f"only {len(pool)} lines can take a fault")
    text = []
    for path, index, lines, usable, scope in generator.sample(pool, count):
        code = lines[index].strip()
        operator = generator.choice(usable)
        found = sites(operator, code, path)
        occurrence = generator.randrange(len(found))
        variants = variants_for(operator, found[occurrence][2], path, root)
        if not variants:
            raise MutantError(f"{path}:{index + 1}: no variant of {operator}")
        variant = generator.choice(variants)
        before, after = context(lines, index)
        row = {"id": f"m{next_number:03d}", "scope": scope, "file": path,
               "module": enclosing_module(lines, index, path), "line": index + 1, "original": code,
               "before": before, "after": after, "operator": operator, "site": found[occurrence][2],
               "occurrence": occurrence, "variant": variant,
               "replacement": apply(operator, code, path, occurrence, variant),
               "checks": checks_for(path, scope), "seed": seed}
        next_number += 1
        text.append(toml_row(row))
        print(f"{row['id']} {path}:{index + 1} {operator} {variant}".rstrip())
        print(f"    - {code}")
        print(f"    + {row['replacement']}")
    if os.path.exists(table_path):
        append_table(table_path, "\n" + "\n".join(text))
    else:
        append_table(table_path, f"# {GENERATED}\n\n" + "\n".join(text))


# locating a row in the current source

def module_span(lines, row):
    kind = file_kind(row["file"])
    if kind == "sv":
        start = end = None
        for index, line in enumerate(lines):
            if re.match(rf"^\s*module\s+{re.escape(row['module'])}\b", line):
                start = index
            elif start is not None and end is None and re.match(r"^\s*endmodule\b", line):
                end = index
        if start is not None:
            return start, (end if end is not None else len(lines) - 1)
        return 0, len(lines) - 1
    return 0, len(lines) - 1


def locate(lines, row):
    """Find the row's line; returns (index, occurrence, new code, followed note)."""
    path, code = row["file"], row["original"]
    exact = [index for index, line in enumerate(lines) if line.strip() == code]
    if exact:
        def score(index):
            before, after = context(lines, index)
            same = sum(a == b for a, b in zip(before, row["before"])) + sum(a == b for a, b in zip(after, row["after"]))
            return (-same, abs(index + 1 - row["line"]))
        index = min(exact, key=score)
        replaced = apply(row["operator"], code, path, row["occurrence"], row["variant"])
        if replaced != row["replacement"]:
            raise MutantError(f"the operator gives '{replaced}', the table says '{row['replacement']}'")
        note = "" if index + 1 == row["line"] else f"moved from line {row['line']} to {index + 1}"
        return index, replaced, note

    low, high = module_span(lines, row)
    best = None
    for index in range(low, high + 1):
        text = lines[index].strip()
        if not text:
            continue
        found = sites(row["operator"], text, path)
        if not found:
            continue
        ratio = difflib.SequenceMatcher(None, code, text).ratio()
        key = (ratio, -abs(index + 1 - row["line"]))
        if best is None or key > best[0]:
            best = (key, index, found)
    if best is None or best[0][0] < FOLLOW_RATIO:
        raise MutantError(f"line '{code}' is gone from {row['module']} and no similar line takes "
                          f"{row['operator']}; the logic may be deleted")
    _, index, found = best
    same = [position for position, site in enumerate(found) if site[2] == row["site"]]
    occurrence = min(same, key=lambda position: abs(position - row["occurrence"])) if same else \
        min(row["occurrence"], len(found) - 1)
    text = lines[index].strip()
    replaced = apply(row["operator"], text, path, occurrence, row["variant"])
    note = f"followed to line {index + 1}: '{text}' ({best[0][0]:.2f} alike)"
    return index, replaced, note


def plant(copy, row):
    path = os.path.join(copy, row["file"])
    with open(path) as handle:
        content = handle.read()
    lines = content.splitlines()
    index, replaced, note = locate(lines, row)
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + replaced
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + ("\n" if content.endswith("\n") else ""))
    if file_kind(row["file"]) == "pin_table":
        # the table is the source of the lpf, so regenerate as an engineer editing the table would
        subprocess.run([sys.executable, "scripts/pin_plan.py"], cwd=copy, capture_output=True)
    return index, note


# copies and checks

def source_files(root):
    # tracked files, plus new ones not yet committed, so a working tree can be tried before a commit
    listing = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "-z"],
                             cwd=root, capture_output=True)
    if listing.returncode != 0:
        raise MutantError("git ls-files failed: " + listing.stderr.decode(errors="replace").strip())
    names = [name for name in listing.stdout.decode().split("\0") if name]
    return [name for name in names if not name.startswith(WORK + "/") and
            os.path.isfile(os.path.join(root, name))]


def make_copy(root, files, target):
    shutil.rmtree(target, ignore_errors=True)
    for name in files:
        destination = os.path.join(target, name)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, name), destination)


def run_command(command, cwd, limit):
    started = time.time()
    try:
        completed = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=limit)
        return completed.returncode, completed.stdout, time.time() - started
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode(errors="replace") if isinstance(expired.stdout, bytes) else expired.stdout
        return None, (output or "") + f"\ntime limit of {limit} s reached", time.time() - started
    except OSError as error:
        return None, str(error), time.time() - started


LINT_FILES = "$(grep -v '^\\s*#' rtl/files.f) rtl/cells/generic/*.sv rtl/fpga/sim/ecp5_prims.sv"


def build_command(kind):
    """A probe that only elaborates, so a mutant that fails it does not build."""
    if kind == "sv":
        return ["sh", "-c", "verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module fpga_top "
                + LINT_FILES]
    if kind == "makefile":
        return ["make", "-n", "-C", "flow", "pack"]
    if kind == "pin_table":
        return [sys.executable, "-c", "import csv, sys; rows = list(csv.reader(open('scripts/pin_table.csv'))); "
                "sys.exit(0 if rows and all(len(row) == 6 for row in rows) else 1)"]
    return ["true"]


def check_command(check):
    name, _, argument = check.partition(" ")
    if name == "lint":
        return ["make", "lint"], 900
    if name == "tb":
        cases = [case for case in argument.split(",") if case]
        if not cases:
            raise MutantError("check tb names no case")
        return [sys.executable, "tb/run_cases.py", "-j", "3", "--timeout", "600"] + cases, 2400
    if name == "unit":
        if not os.path.isfile(os.path.join("tests", "units", argument, "run.py")):
            raise MutantError(f"check unit names no bench: {argument}")
        return [sys.executable, os.path.join("tests", "units", argument, "run.py"),
                "--build", os.path.join("build", "units", argument)], 900
    if name == "engine":
        return [sys.executable, "tests/engine/run.py", "--seed", "1", "--count", "60000", "--chunks", "4", "--jobs", "1",
                "--build", os.path.join("build", "engine_check")], 600
    if name == "pin_plan":
        return [sys.executable, "scripts/pin_plan.py", "--check"], 300
    if name == "pack":
        return ["make", "-C", "flow", "pack"], 900
    if name == "settings":
        return ["make", "-C", "flow", "check-settings"], 300
    if name == "synth":
        return ["make", "-C", "flow", "synth"], 2400
    raise MutantError(f"unknown check {check}")


def prepare_netlist(copy, netlist):
    if netlist is None:
        return
    target = os.path.join(copy, "build", "flow")
    os.makedirs(target, exist_ok=True)
    shutil.copy2(netlist, os.path.join(target, "fpga_top.json"))


def baseline(root, files, rows, netlist, logs):
    """Run every build probe and check on the unmutated copy; each must pass, or its rows cannot be judged."""
    copy = os.path.join(root, WORK, "base")
    make_copy(root, files, copy)
    needs = []
    for row in rows:
        for item in [("build", file_kind(row["file"]))] + [("check", check) for check in row["checks"]]:
            if item not in needs:
                needs.append(item)
    if any(check == "pack" for _, check in needs):
        if netlist is None:
            code, output, _ = run_command(["make", "-C", "flow", "synth"], copy, 2400)
            write_log(logs, "base_synth", output)
            if code != 0:
                return {item: "synthesis of the unmutated design failed" for item in needs}, None
            netlist = os.path.join(copy, "build", "flow", "fpga_top.json")
        else:
            prepare_netlist(copy, netlist)
    # The testbench checks share one model build, so their cases run once, together, and each check
    # passes when every one of its cases passed. Unit checks have a folder each and run side by side,
    # and the rest run in one queue beside them.
    def queue_of(item):
        kind, what = item
        first = what.partition(" ")[0] if kind == "check" else "build"
        return first if first in ("tb", "unit") else "rest"

    def run_queue(items):
        results = {}
        for kind, what in items:
            command, limit = (build_command(what), 600) if kind == "build" else check_command(what)
            results[(kind, what)] = run_command(command, copy, limit)
        return results

    def run_cases_once(items):
        cases = []
        for _, what in items:
            for case in what.partition(" ")[2].split(","):
                if case and case not in cases and os.path.isfile(os.path.join(copy, "tests", "cases", case + ".toml")):
                    cases.append(case)
        if cases:
            command, limit = check_command("tb " + ",".join(cases))
            command[command.index("-j") + 1] = str(BASE_CASE_JOBS)
            code, output, elapsed = run_command(command, copy, limit)
        else:
            code, output, elapsed = 1, "no case of these checks exists", 0.0
        verdict = {}
        for line in output.splitlines():
            match = CASE_RESULT.match(line)
            if match and match["case"] in cases:
                verdict[match["case"]] = match["state"] == "PASS"
        results = {}
        for item in items:
            own = [case for case in item[1].partition(" ")[2].split(",") if case]
            missing = [case for case in own if case not in verdict]
            failing = [case for case in own if not verdict.get(case, False)]
            lines = [line for line in output.splitlines() if CASE_RESULT.match(line) and
                     CASE_RESULT.match(line)["case"] in own]
            if code is None or missing or failing:
                note = f"no result for {', '.join(missing)}" if missing else f"failed: {', '.join(failing)}"
                results[item] = (1 if code is not None else None, "\n".join(lines + [output[-2000:], note]), elapsed)
            else:
                results[item] = (0, "\n".join(lines), elapsed)
        return results

    queues = {}
    for item in needs:
        queues.setdefault(queue_of(item), []).append(item)
    jobs = []
    if "tb" in queues:
        jobs.append((run_cases_once, queues["tb"]))
    jobs += [(run_queue, [item]) for item in queues.get("unit", [])]
    if "rest" in queues:
        jobs.append((run_queue, queues["rest"]))
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        for done in [pool.submit(function, items) for function, items in jobs]:
            results.update(done.result())

    broken = {}
    for kind, what in needs:
        code, output, elapsed = results[(kind, what)]
        label = f"base {kind} {what}"
        write_log(logs, label.replace(" ", "_").replace(",", "_"), output)
        state = "passes" if code == 0 else "FAILS"
        print(f"{label}: {state} ({elapsed:.0f} s)", flush=True)
        if code != 0:
            tail = " | ".join(output.strip().splitlines()[-3:])
            broken[(kind, what)] = f"{kind} {what} fails on the unmutated design: {tail}"
    return broken, netlist


def write_log(logs, name, output):
    os.makedirs(logs, exist_ok=True)
    with open(os.path.join(logs, name + ".log"), "w") as handle:
        handle.write(output)


def judging_order(checks):
    """A row's unit bench runs before its testbench cases, because the bench builds and runs in a
    fraction of their time; every check still runs until one fails."""
    def rank(check):
        name = check.partition(" ")[0]
        return 1 if name == "unit" else 2 if name == "tb" else 0
    return sorted(checks, key=rank)


def judge(root, files, row, netlist, broken, logs):
    """Returns (state, detail); state is caught, SURVIVED, not built or ERROR."""
    kind = file_kind(row["file"])
    for item in [("build", kind)] + [("check", check) for check in row["checks"]]:
        if item in broken:
            return "ERROR", broken[item]
    copy = os.path.join(root, WORK, row["id"])
    make_copy(root, files, copy)
    try:
        index, note = plant(copy, row)
    except (MutantError, OSError, ValueError) as error:
        return "ERROR", f"cannot apply: {error}"
    where = f"line {index + 1}" + (f", {note}" if note else "")
    prepare_netlist(copy, netlist)

    code, output, _ = run_command(build_command(kind), copy, 600)
    write_log(logs, f"{row['id']}_build", output)
    if code != 0:
        return "not built", f"{where}; {output.strip().splitlines()[-1] if output.strip() else 'no output'}"

    for check in judging_order(row["checks"]):
        command, limit = check_command(check)
        code, output, _ = run_command(command, copy, limit)
        write_log(logs, f"{row['id']}_{check.split()[0]}", output)
        if code is None:
            return "ERROR", f"{where}; check {check} did not finish: {output.strip().splitlines()[-1]}"
        if code != 0:
            return "caught", f"{where}; by {check}"
    return "SURVIVED", f"{where}; passed {', '.join(row['checks'])}"


def table_rule(active):
    problems = []
    if len(active) < 3:
        problems.append(f"{len(active)} active rows, at least 3 are needed")
    if not any(row["scope"] in ("constraints", "flow") for row in active):
        problems.append("no active row in constraints or flow settings")
    return problems


def run(root, table_path, ids, netlist, keep, free_gb=FREE_GB_NEEDED):
    passed = failed = 0
    try:
        data = load_table(os.path.join(root, table_path))
    except (MutantError, tomllib.TOMLDecodeError, OSError) as error:
        print(f"table: {error}")
        print("0 passed, 1 failed")
        return 1
    verdicts = {verdict["id"]: verdict for verdict in data["verdict"]}
    known = {row["id"] for row in data["mutant"]}
    unknown = [name for name in ids if name not in known]
    if unknown:
        print(f"unknown mutant: {' '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1
    active = [row for row in data["mutant"] if row["id"] not in verdicts]
    if not ids:
        for problem in table_rule(active):
            print(f"table: {problem}")
            failed += 1
    selected = [row for row in data["mutant"] if not ids or row["id"] in ids]
    for row in selected:
        if row["id"] in verdicts:
            verdict = verdicts[row["id"]]
            print(f"{verdict['status']:10s} {row['id']} {row['file']}:{row['line']} {row['operator']}: "
                  f"listed, {verdict['reason']}")
    selected = [row for row in selected if row["id"] not in verdicts]

    logs = os.path.join(root, WORK, "logs")
    try:
        files = source_files(root)
    except MutantError as error:
        print(f"copy: {error}")
        print(f"{passed} passed, {failed + max(1, len(selected))} failed")
        return 1
    if netlist is not None and not os.path.isfile(netlist):
        print(f"netlist {netlist} is missing")
        print(f"{passed} passed, {failed + max(1, len(selected))} failed")
        return 1
    if selected:
        os.makedirs(os.path.join(root, WORK), exist_ok=True)
        free = shutil.disk_usage(os.path.join(root, WORK)).free / 1024 ** 3
        if free < free_gb:
            print(f"disk: {free:.1f} GB free under {WORK}, {free_gb:g} GB needed for the copies")
            print(f"{passed} passed, {failed + len(selected)} failed")
            return 1
    broken, netlist = baseline(root, files, selected, netlist, logs) if selected else ({}, netlist)

    # Each row has its own copy and build folder, so the rows run side by side. A caught row's copy
    # is removed as soon as it is judged; a write that fails in a row (a full disk) makes it an ERROR.
    def timed(row):
        started = time.time()
        try:
            state, detail = judge(root, files, row, netlist, broken, logs)
        except OSError as error:
            state, detail = "ERROR", f"{type(error).__name__}: {error}"
        if state == "caught" and not keep:
            shutil.rmtree(os.path.join(root, WORK, row["id"]), ignore_errors=True)
        return state, detail, time.time() - started

    workers = max(1, min(len(selected), (os.cpu_count() or 1) // 2, 7))
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [(row, pool.submit(timed, row)) for row in selected]
        for row, future in futures:
            state, detail, elapsed = future.result()
            label = f"{row['id']} {row['file']}:{row['line']} {row['operator']} {row['variant']}".rstrip()
            print(f"{state:10s} {label}: {detail} ({elapsed:.0f} s)", flush=True)
            if state == "caught":
                passed += 1
            else:
                failed += 1
    if not keep:
        shutil.rmtree(os.path.join(root, WORK, "base"), ignore_errors=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def mark(table_path, name, status, reason):
    data = load_table(table_path)
    if name not in {row["id"] for row in data["mutant"]}:
        raise MutantError(f"no row {name}")
    if name in {verdict["id"] for verdict in data["verdict"]}:
        raise MutantError(f"{name} already has a verdict")
    append_table(table_path, "\n[[verdict]]\n" + f"id = {toml_string(name)}\nstatus = {toml_string(status)}\n"
                 f"reason = {toml_string(reason)}\n")


def main():
    parser = argparse.ArgumentParser(description="planted faults in copies of the design")
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="append rows to the table")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--scope", choices=SCOPES)
    drawing.add_argument("--file", action="append", default=[],
                         help="draw only from this file of the scope, repeatable (new units)")
    drawing.add_argument("--lines", help="draw only from lines START-END of the one --file (new code in a unit)")
    running = commands.add_parser("run", help="plant each row in its own copy and run its checks")
    running.add_argument("--ids", nargs="*", default=[])
    running.add_argument("--netlist", help="synthesized netlist of the unmutated design, for the pack check")
    running.add_argument("--keep", action="store_true", help="keep the copies of caught mutants")
    running.add_argument("--free-gb", type=float, default=FREE_GB_NEEDED,
                         help="free space needed to start, in GB (default %(default)s)")
    marking = commands.add_parser("mark", help="record that a row is equivalent, does not build or is deleted")
    marking.add_argument("--id", required=True)
    marking.add_argument("--status", choices=STATUSES, required=True)
    marking.add_argument("--reason", required=True)
    parser.add_argument("--table", default=TABLE)
    options = parser.parse_args()
    os.chdir(ROOT)

    try:
        if options.command == "draw":
            span = None
            if options.lines:
                if len(options.file) != 1 or not re.fullmatch(r"\d+-\d+", options.lines):
                    raise MutantError("--lines needs START-END and exactly one --file")
                span = tuple(int(number) for number in options.lines.split("-"))
            draw(ROOT, options.table, options.count, options.seed, options.scope, tuple(options.file), span)
            return 0
        if options.command == "mark":
            mark(options.table, options.id, options.status, options.reason)
            return 0
    except (MutantError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"mutants: {error}", file=sys.stderr)
        return 1
    netlist = os.path.abspath(options.netlist) if options.netlist else None
    return run(ROOT, options.table, options.ids, netlist, options.keep, options.free_gb)


if __name__ == "__main__":
    sys.exit(main())
