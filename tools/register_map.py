#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFINITION = "tools/register_map.json"
HEADER = "host/include/attn_registers.h"


def read_text(path, replace):
    actual = replace.get(path, os.path.join(ROOT, path))
    with open(actual, encoding="utf-8") as handle:
        return handle.read()


def number(text):
    return int(str(text).replace("_", "").replace(",", ""), 0)


def bit_range(bits):
    parts = [int(part) for part in str(bits).split(":")]
    return (parts[0], parts[-1])


def range_text(bits):
    high, low = bits
    return f"[{high}]" if high == low else f"[{high}:{low}]"


def expand_registers(definition):
    registers = []
    for register in definition["registers"]:
        count = register.get("count", 1)
        for index in range(count):
            name = register["name"] if count == 1 else f"{register['name']}_{index}"
            address = number(register["address"]) + index * register.get("stride", 0)
            registers.append(dict(register, name=name, address=address, group=register["name"]))
    return registers


# header generation

def field_lines(prefix, fields):
    lines = []
    for field in fields:
        high, low = bit_range(field["bits"])
        name = f"{prefix}_{field['name']}"
        if high == low:
            lines.append((name, f"(1u << {low})"))
        else:
            mask = ((1 << (high - low + 1)) - 1) << low
            lines.append((f"{name}_SHIFT", f"{low}"))
            lines.append((f"{name}_MASK", f"0x{mask:08X}u"))
        for index, part in enumerate(field.get("split", [])):
            lines.append((f"{prefix}_{part}", f"(1u << {low + index})"))
        for value_name, value in field.get("values", {}).items():
            lines.append((f"{name}_{value_name}", f"{value}u"))
    return lines


def expression_macro(name, expression):
    parameters = []
    for identifier in re.findall(r"[a-z_]+", expression):
        if identifier not in parameters:
            parameters.append(identifier)
    if not parameters:
        return (name, expression)
    body = re.sub(r"[a-z_]+", lambda match: f"({match.group(0)})", expression)
    return (f"{name}({', '.join(parameters)})", f"({body})")


def generate(definition):
    sections = []

    # registers
    lines = []
    for register in definition["registers"]:
        name = register["name"]
        address = number(register["address"])
        if "count" in register:
            lines.append((f"ATTN_REG_{name}(index)", f"(0x{address:04X}u + {register['stride']}u * (index))"))
            for index in range(register["count"]):
                lines.append((f"ATTN_REG_{name}_{index}", f"0x{address + index * register['stride']:04X}u"))
        else:
            lines.append((f"ATTN_REG_{name}", f"0x{address:04X}u"))
    sections.append(("register addresses", lines))

    lines = []
    for register in definition["registers"]:
        lines += field_lines(f"ATTN_{register['name']}", register["fields"])
    sections.append(("register fields", lines))

    lines = []
    for register in definition["registers"]:
        if "reset" in register and register["name"] not in ("ID", "VERSION"):
            lines.append((f"ATTN_{register['name']}_RESET", f"0x{number(register['reset']):08X}u"))
    sections.append(("reset values", lines))

    # model banks
    bank = definition["bank"]
    lines = [
        ("ATTN_BANKS", f"{bank['count']}"),
        ("ATTN_BANK_BASE(bank)", f"(0x{number(bank['base']):04X}u + 0x{number(bank['stride']):03X}u * (bank))"),
    ]
    for register in bank["registers"]:
        offset = number(register["offset"])
        if "count" in register:
            lines.append((f"ATTN_BANK_{register['name']}(index)",
                          f"(0x{offset:03X}u + {register['stride']}u * (index))"))
            lines.append((f"ATTN_BANK_{register['name']}S", f"{register['count']}"))
        else:
            lines.append((f"ATTN_BANK_{register['name']}", f"0x{offset:03X}u"))
    for register in bank["registers"]:
        lines += field_lines(f"ATTN_BANK_{register['name']}", register["fields"])
        if "reset" in register:
            lines.append((f"ATTN_BANK_{register['name']}_RESET", f"0x{number(register['reset']):08X}u"))
    sections.append(("model bank registers", lines))

    # packets
    lines = []
    for opcode in definition["opcodes"]:
        lines.append((f"ATTN_OP_{opcode['name']}", f"0x{number(opcode['code']):02X}u"))
    reply_flag = number(definition["reply_flag"])
    lines.append(("ATTN_OP_REPLY", f"0x{reply_flag:02X}u"))
    for opcode in definition["opcodes"]:
        reply = opcode.get("reply")
        if reply and reply != opcode["name"]:
            lines.append((f"ATTN_OP_{reply}", f"0x{number(opcode['code']) | reply_flag:02X}u"))
    for name, value in definition["error_status"].items():
        lines.append((f"ATTN_OP_ERROR_{name}", f"{value}u"))
    sections.append(("opcodes", lines))

    sections.append(("word 0 of every request and reply", field_lines("ATTN_HEADER", definition["header_word"])))

    for kind in ("requests", "replies"):
        lines = []
        prefix = "ATTN_REQUEST" if kind == "requests" else "ATTN_REPLY"
        for packet, layout in definition[kind].items():
            for word in layout["words"]:
                lines.append(expression_macro(f"{prefix}_{packet}_{word['name']}", word["index"]))
            lines.append(expression_macro(f"{prefix}_{packet}_LENGTH", layout["length"]))
            for word in layout["words"]:
                lines += field_lines(f"{prefix}_{packet}_{word['name']}", word.get("fields", []))
        sections.append((f"{'request' if kind == 'requests' else 'reply'} word indices", lines))

    # status codes
    lines = []
    for status in definition["register_status"]:
        lines.append((f"ATTN_REGISTER_STATUS_{status['name']}", f"{status['code']}u"))
    for status in definition["load_status"]:
        lines.append((f"ATTN_LOAD_STATUS_{status['name']}", f"{status['code']}u"))
    for bit in definition["step_status"]:
        lines.append((f"ATTN_STEP_{bit['name']}", f"(1u << {bit['bit']})"))
    for name, members in definition["step_status_groups"].items():
        lines.append((f"ATTN_STEP_{name}", "(" + " | ".join(f"ATTN_STEP_{member}" for member in members) + ")"))
    sections.append(("status codes", lines))

    lines = []
    for name, value in definition["constants"].items():
        lines.append((f"ATTN_{name}", f"0x{number(value):08X}u" if value.startswith("0x") else f"{value}u"))
    sections.append(("constants", lines))

    seen = set()
    for _, lines in sections:
        for name, _ in lines:
            base = name.split("(")[0]
            if base in seen:
                raise SystemExit(f"register_map: macro {base} defined twice")
            seen.add(base)

    text = [f"/* generated by tools/register_map.py from {DEFINITION}, do not edit */",
            "#ifndef ATTN_REGISTERS_H", "#define ATTN_REGISTERS_H", ""]
    for title, lines in sections:
        text.append(f"/* {title} */")
        width = max(len(name) for name, _ in lines)
        for name, value in lines:
            text.append(f"#define {name.ljust(width)} {value}")
        text.append("")
    text.append("#endif")
    return "\n".join(text) + "\n"


# comparison

class Report:
    def __init__(self):
        self.errors = []
        self.compared = 0
        self.lines = []
        self.values = {}

    def compare(self, what, definition_value, source, source_value, equal=None):
        self.compared += 1
        same = definition_value == source_value if equal is None else equal
        self.lines.append(f"{'ok ' if same else 'BAD'} {what}: {source} {source_value}")
        self.values.setdefault(what, []).append((source, source_value))
        if not same:
            self.errors.append((what, f"{what}: definition {definition_value}, {source} {source_value}"))

    def missing(self, what, source):
        self.errors.append((what, f"{what}: not found in {source}"))

    def messages(self):
        # a mismatch also shows what the other sources give for the same item
        for what, message in self.errors:
            others = [f"{source} {value}" for source, value in self.values.get(what, [])
                      if f"{source} {value}" not in message]
            yield message + (f" (agreeing: {', '.join(others)})" if others else "")


def sv_value(text):
    text = text.strip().replace("_", "")
    if text == "'0":
        return 0
    match = re.fullmatch(r"(\d*)'([shdbo]*)([0-9a-fA-F]+)", text)
    if match:
        base = {"h": 16, "d": 10, "b": 2, "o": 8}[match.group(2).replace("s", "") or "d"]
        return int(match.group(3), base)
    return int(text)


def sv_localparams(text):
    values = {}
    for match in re.finditer(r"localparam\s+(?:logic\s*(?:\[[^\]]*\])?\s*|int\s+|bit\s+)?(\w+)\s*=\s*([^;]+);", text):
        values[match.group(1)] = match.group(2).strip()
    return values


def check_rtl(definition, replace, report):
    registers = {register["name"]: register for register in expand_registers(definition)}

    # host port package
    source = "rtl/host/host_port_pkg.sv"
    params = sv_localparams(read_text(source, replace))
    for opcode in definition["opcodes"]:
        key = f"OPCODE_{opcode['name']}"
        if key not in params:
            report.missing(f"opcode {opcode['name']} ({key})", source)
            continue
        report.compare(f"opcode {opcode['name']}", f"0x{number(opcode['code']):02X}",
                       source, f"0x{sv_value(params[key]):02X}")
    host_addresses = {key[len("ADDRESS_"):]: value for key, value in params.items() if key.startswith("ADDRESS_")}
    for name, value in host_addresses.items():
        if name not in registers:
            report.errors.append(("", f"register {name}: {source} has address {value}, definition has no such register"))
            continue
        report.compare(f"register {name} address", f"0x{registers[name]['address']:04X}",
                       source, f"0x{sv_value(value):04X}")
    for name in ("ID_VALUE", "VERSION_VALUE"):
        if name not in params:
            report.missing(name, source)
            continue
        report.compare(name, f"0x{number(definition['constants'][name]):08X}", source, f"0x{sv_value(params[name]):08X}")

    # host registers: resets and written fields
    source = "rtl/host/host_registers.sv"
    text = read_text(source, replace)
    targets = {"CONTROL": ["engine_enable", "soft_reset_request"], "MAC_LOW": ["mac_low"], "MAC_HIGH": ["mac_high"],
               "IP_ADDRESS": ["ip_address"], "UDP_PORT": ["udp_port"], "STEP_TIMEOUT": ["step_timeout"]}
    resets = dict(re.findall(r"(\w+) <= ([0-9]*'[hdb]?[0-9A-Fa-f_]+);", text.split("end else begin")[0]))
    for name, signals in targets.items():
        reset = 0
        for signal in signals:
            if signal not in resets:
                report.missing(f"register {name} reset ({signal})", source)
                continue
            # soft reset requests are pulses and read as zero
            if signal != "soft_reset_request":
                reset |= sv_value(resets[signal])
        if signal in resets:
            report.compare(f"register {name} reset", f"0x{number(registers[name]['reset']):08X}", source, f"0x{reset:08X}")
    written = host_written_fields(text)
    expected = {"CONTROL": [(1, 0), (12, 8)], "MAC_LOW": [(31, 0)], "MAC_HIGH": [(15, 0)],
                "IP_ADDRESS": [(31, 0)], "UDP_PORT": [(15, 0)], "STEP_TIMEOUT": [(31, 0)],
                "LOAD_EXPECTED": [(31, 0)], "MDIO_COMMAND": [(26, 0), (31, 31)]}
    for name, ranges in expected.items():
        register_ranges = definition_ranges(registers[name], whole=True)
        # the rtl writes whole groups of adjacent fields, so compare the bits it covers
        report.compare(f"register {name} written bits", bits_covered(register_ranges), source,
                       bits_covered(written.get(name, [])))
    status = re.search(r"ADDRESS_STATUS:\s*own_read_data <= reg_write \? '0 : \{([^}]*)\}", text, re.S)
    if not status:
        report.missing("register STATUS read concatenation", source)
    else:
        widths = {"pll_locked": 3, "rx_clk_present": 1, "usb_clk_present": 1, "link_up": 1, "memory_ready": 1,
                  "cache_invalid": 1}
        names = {"pll_locked": ["PLL_A_LOCKED", "PLL_B_LOCKED", "PLL_C_LOCKED"], "rx_clk_present": ["RX_CLOCK_PRESENT"],
                 "usb_clk_present": ["USB_CLOCK_PRESENT"], "link_up": ["LINK_UP"], "memory_ready": ["MEMORY_READY"],
                 "cache_invalid": ["KEY_CACHE_NOT_VALID"]}
        bit = 0
        fields = {field["name"]: bit_range(field["bits"]) for field in registers["STATUS"]["fields"]}
        for part in reversed([part.strip() for part in status.group(1).split(",")]):
            if part in widths:
                for index, field in enumerate(names[part]):
                    report.compare(f"register STATUS field {field}", range_text(fields.get(field, (-1, -1))), source,
                                   range_text((bit + index, bit + index)))
                bit += widths[part]
            else:
                bit += int(part.split("'")[0])

    # the two counts of RESET_COUNT and the register's read
    counts = re.search(r"assign reset_count = \{(\w+)_reset_count \+ 16'\(\w+\), (\w+)_reset_count \+ 16'\(\w+\)\};", text)
    read = re.search(r"ADDRESS_RESET_COUNT: own_read_data <= reg_write \? '0 : reset_count;", text)
    if not counts or not read:
        report.missing("register RESET_COUNT read (reset_count)", source)
    else:
        fields = {field["name"]: range_text(bit_range(field["bits"])) for field in registers["RESET_COUNT"]["fields"]}
        order = {"core": "CORE_RESETS", "cache": "KEY_CACHE_LOSSES"}
        for place, count in (("[31:16]", counts.group(1)), ("[15:0]", counts.group(2))):
            name = order.get(count, count)
            report.compare(f"register RESET_COUNT field {name}", fields.get(name, "absent"), source, place)

    # page store registers
    source = "rtl/store/page_store_registers.sv"
    text = read_text(source, replace)
    params = sv_localparams(text)
    for name in ("INJECT_CONTROL", "INJECT_ADDRESS", "INJECT_BITS", "CORRECTED_COUNT", "UNCORRECTABLE_COUNT"):
        if name not in params:
            report.missing(f"register {name}", source)
            continue
        match = re.fullmatch(r"16'h([0-9A-Fa-f_]+)(?:\s*\+\s*16'\((\d+) \* ENGINE_INDEX\))?", params[name])
        if not match:
            report.missing(f"register {name} address form", source)
            continue
        base = int(match.group(1).replace("_", ""), 16)
        step = int(match.group(2) or 0)
        if step:
            for engine in (0, 1):
                report.compare(f"register {name}_{engine} address", f"0x{registers[f'{name}_{engine}']['address']:04X}",
                               source, f"0x{base + step * engine:04X}")
        else:
            report.compare(f"register {name} address", f"0x{registers[name]['address']:04X}", source, f"0x{base:04X}")
    inject = re.search(r"INJECT_CONTROL: \{inject_select, inject_two, inject_arm\} <= reg_write_data\[2:0\];", text)
    if not inject:
        report.missing("register INJECT_CONTROL write", source)
    else:
        fields = {field["name"]: bit_range(field["bits"]) for field in registers["INJECT_CONTROL"]["fields"]}
        for field, bit in (("ARM", 0), ("TWO_BITS", 1), ("STORE_SELECT", 2)):
            report.compare(f"register INJECT_CONTROL field {field}", range_text(fields.get(field, (-1, -1))), source,
                           range_text((bit, bit)))
    for name, pattern in (("INJECT_ADDRESS", r"INJECT_ADDRESS: inject_address <= reg_write_data\[(\d+):(\d+)\]"),
                          ("INJECT_BITS", r"inject_first <= reg_write_data\[(\d+):(\d+)\]"),
                          ("INJECT_BITS", r"inject_second <= reg_write_data\[(\d+):(\d+)\]")):
        match = re.search(pattern, text)
        if not match:
            report.missing(f"register {name} write", source)
            continue
        found = (int(match.group(1)), int(match.group(2)))
        ranges = definition_ranges(registers[name])
        report.compare(f"register {name} field {range_text(found)}", "present" if found in ranges else "absent", source,
                       "present")

    # score engine: engine status, bank registers, step status
    source = "rtl/engine/score_engine.sv"
    text = read_text(source, replace)
    params = sv_localparams(text)
    match = re.fullmatch(r"16'h([0-9A-Fa-f_]+)\s*\+\s*16'\((\d+) \* ENGINE_INDEX\)", params.get("STATUS_ADDRESS", ""))
    if not match:
        report.missing("register ENGINE_STATUS address (STATUS_ADDRESS)", source)
    else:
        for engine in (0, 1):
            report.compare(f"register ENGINE_STATUS_{engine} address",
                           f"0x{registers[f'ENGINE_STATUS_{engine}']['address']:04X}", source,
                           f"0x{int(match.group(1).replace('_', ''), 16) + int(match.group(2)) * engine:04X}")
    check_bank(definition, text, source, report)
    check_step_status(definition, text, source, report)
    header = re.search(r"localparam int HEADER_WORDS = (\d+);", text)
    score = [word for word in definition["replies"]["STEP_RESULT"]["words"] if word["name"] == "SCORE"][0]
    if not header:
        report.missing("STEP_RESULT header words (HEADER_WORDS)", source)
    else:
        report.compare("reply STEP_RESULT word SCORE(0, 0)", evaluate(score["index"], key=0, head=0), source,
                       int(header.group(1)))
    emit = re.search(r"2'd0: header_word = result_maximum;\s*2'd1: header_word = result_sum\[31:0\];\s*"
                     r"default: header_word = \{24'd0, result_sum\[39:32\]\};", text)
    header_order = re.search(r"2'd1: header_word = captured_status;\s*2'd2: header_word = 32'\(captured_key_count\);"
                             r"\s*default: header_word = \{10'd0, captured_window_count, captured_window_first\};", text)
    if not emit or not header_order:
        report.missing("STEP_RESULT word order (header_word)", source)
    else:
        words = {word["name"]: word for word in definition["replies"]["STEP_RESULT"]["words"]}
        for name, index in (("STATUS", 1), ("KEY_COUNT", 2), ("WINDOW", 3)):
            report.compare(f"reply STEP_RESULT word {name}", evaluate(words[name]["index"]), source, index)
        for name, part in (("MAXIMUM", 0), ("SUM_LOW", 1), ("SUM_HIGH", 2)):
            report.compare(f"reply STEP_RESULT word {name}(head)", evaluate(words[name]["index"], head=1), source, 7 + part)

    # angle generator: phase increments
    source = "rtl/angle/angle_registers.sv"
    text = read_text(source, replace)
    phase = [register for register in definition["bank"]["registers"] if register["name"] == "PHASE_INCREMENT"][0]
    match = re.search(r"assign phase_hit = reg_valid && reg_address\[15:10\] == 6'b([01]+) && reg_address\[8:7\] == 2'b([01]+)",
                      text)
    frequency = re.search(r"assign frequency = reg_address\[(\d+):(\d+)\];", text)
    bank_bit = re.search(r"assign bank = reg_address\[(\d+)\];", text)
    if not match or not frequency or not bank_bit:
        report.missing("PHASE_INCREMENT decode", source)
    else:
        report.compare("bank base", f"0x{number(definition['bank']['base']):04X}", source,
                       f"0x{int(match.group(1), 2) << 10:04X}")
        report.compare("bank PHASE_INCREMENT offset", f"0x{number(phase['offset']):03X}", source,
                       f"0x{int(match.group(2), 2) << 7:03X}")
        high, low = int(frequency.group(1)), int(frequency.group(2))
        report.compare("bank PHASE_INCREMENT count and stride", (phase["count"], phase["stride"]), source,
                       (1 << (high - low + 1), 1 << low))
        report.compare("bank stride", f"0x{number(definition['bank']['stride']):03X}", source,
                       f"0x{1 << int(bank_bit.group(1)):03X}")

    # command processor: status codes and reply words
    source = "rtl/host/command_processor.sv"
    check_command_processor(definition, read_text(source, replace), source, report)

    # reply builder: the words it fills in when it takes a command reply
    source = "rtl/host/reply_builder.sv"
    check_reply_builder(definition, read_text(source, replace), source, report)

    # trace unit
    source = "rtl/trace/trace_pkg.sv"
    text = read_text(source, replace)
    params = sv_localparams(text)
    for name, value in params.items():
        if not name.startswith("TRACE_"):
            continue
        register_name = "TRACE_A_VALUE_0" if name == "TRACE_COMPARE_BASE" else name
        if register_name not in registers:
            report.errors.append(("", f"register {name}: {source} has address {value}, definition has no such register"))
            continue
        report.compare(f"register {register_name} address", f"0x{registers[register_name]['address']:04X}", source,
                       f"0x{sv_value(value):04X}")
    for type_name, register, field in (("capture_state_t", "TRACE_STATUS", "CAPTURE_STATE"),
                                       ("drain_state_t", "TRACE_STATUS", "DRAIN_STATE")):
        match = re.search(r"typedef enum logic \[\d+:\d+\] \{([^}]*)\} " + type_name, text)
        values = [f for f in registers[register]["fields"] if f["name"] == field][0]["values"]
        if not match:
            report.missing(f"{register} field {field} values ({type_name})", source)
            continue
        prefix = {"CAPTURE_STATE": "CAPTURE_", "DRAIN_STATE": "DRAIN_"}[field]
        found = {name[len(prefix):]: sv_value(value)
                 for name, value in re.findall(r"(\w+)\s*=\s*([^,\s]+)", match.group(1))}
        report.compare(f"register {register} field {field} values", values, source, found)
    source = "rtl/trace/trace_registers.sv"
    check_trace_registers(registers, read_text(source, replace), source, report)

    try:
        check_register_paths(definition, replace, report)
    except (ValueError, KeyError, IndexError) as error:
        report.missing(f"register paths ({type(error).__name__} {error})", "the RTL")


def definition_ranges(register, whole=False, doc=False):
    ranges = []
    for field in register["fields"]:
        if doc and field.get("doc") is False:
            continue
        ranges.append(bit_range(field["bits"]))
    if whole and not ranges:
        ranges = [(31, 0)]
    return ranges


def bits_covered(ranges):
    bits = set()
    for high, low in ranges:
        bits.update(range(low, high + 1))
    return sorted(bits)


def host_written_fields(text):
    written = {}
    writes = text.split("if (write) begin")[1].split("endcase")[0]
    for match in re.finditer(r"ADDRESS_(\w+): (begin.*?end|[^\n]*;)", writes, re.S):
        ranges = []
        for part in re.findall(r"reg_write_data(\[\d+(?::\d+)?\])?", match.group(2)):
            ranges.append(bit_range(part.strip("[]")) if part else (31, 0))
        written[match.group(1)] = ranges
    return written


def evaluate(expression, **values):
    return eval(expression.replace("/", "//"), {"__builtins__": {}}, values)


def check_bank(definition, text, source, report):
    bank = {register["name"]: register for register in definition["bank"]["registers"]}
    space = re.search(r"assign bank_space = reg_address\[15:10\] == 6'b([01]+) && reg_address\[8:4\] == 5'd0", text)
    if not space:
        report.missing("bank decode (bank_space)", source)
        return
    report.compare("bank base", f"0x{number(definition['bank']['base']):04X}", source,
                   f"0x{int(space.group(1), 2) << 10:04X}")
    writes = re.search(r"case \(reg_address\[3:2\]\)(.*?)endcase", text, re.S)
    if not writes:
        report.missing("bank register writes", source)
        return
    order = {"bank_pairing": "PAIRING", "bank_key_fraction": "KEY_FRACTION",
             "bank_score_multiplier": "SCORE_MULTIPLIER", "bank_score_shift": "SCORE_SHIFT"}
    index = 0
    for label, signal, bits in re.findall(r"(2'd\d|default): (\w+)\[reg_address\[9\]\] <= reg_write_data\[([\d:]+)\];",
                                          writes.group(1)):
        offset = 4 * (int(label[-1]) if label != "default" else 3)
        name = order.get(signal)
        if name is None:
            report.missing(f"bank register for {signal}", "definition")
            continue
        index += 1
        report.compare(f"bank {name} offset", f"0x{number(bank[name]['offset']):03X}", source, f"0x{offset:03X}")
        report.compare(f"bank {name} bits", [range_text(r) for r in definition_ranges(bank[name])], source,
                       [range_text(bit_range(bits))])
    if index != 4:
        report.missing("four bank register writes", source)
    reset = re.search(r"bank_key_fraction <= \{5'd(\d+), 5'd(\d+)\};", text)
    if not reset:
        report.missing("bank KEY_FRACTION reset", source)
    else:
        report.compare("bank KEY_FRACTION reset", number(bank["KEY_FRACTION"]["reset"]), source, int(reset.group(1)))


def check_step_status(definition, text, source, report):
    bits = {bit["name"]: bit["bit"] for bit in definition["step_status"]}
    match = re.search(r"assign result_status = slot_rejected\[result_slot\]\s*\?\s*32'h(\w+)\s*:\s*\{22'd0, "
                      r"slot_cache_lost\[result_slot\], 2'd0, slot_corrected\[result_slot\] != 32'd0,\s*"
                      r"slot_conflict\[result_slot\] \|\| slot_conflict_pending\[result_slot\],\s*"
                      r"slot_uncorrectable\[result_slot\], 3'd0, 1'b1\};", text)
    if not match:
        report.missing("STEP_RESULT status word (result_status)", source)
        return
    report.compare("STEP_RESULT bit TIMED_OUT mask", 1 << bits["TIMED_OUT"], source, int(match.group(1), 16))
    for name, bit in (("SCORED", 0), ("UNCORRECTABLE", 4), ("LOAD_CONFLICT", 5), ("CORRECTED", 6), ("CACHE_LOST", 9)):
        report.compare(f"STEP_RESULT bit {name}", bits[name], source, bit)


def check_reply_builder(definition, text, source, report):
    words = {name: {word["name"]: number(word["index"]) for word in reply["words"] if word["index"].isdigit()}
             for name, reply in definition["replies"].items()}
    load_status = {status["name"]: status["code"] for status in definition["load_status"]}
    fills = {}
    for fill, body in re.findall(r"(FILL_\w+): begin(.*?)\n\s*end\n", text, re.S):
        fills[fill] = body
    for fill, body in re.findall(r"(FILL_\w+): (words\[\d+\] <= \w+;)", text):
        fills[fill] = body
    checks = [
        ("FILL_STATUS", "reply STATUS word ACKNOWLEDGED", words["STATUS"]["ACKNOWLEDGED"], "load_acknowledged"),
        ("FILL_STATUS", "reply STATUS word EXPECTED", words["STATUS"]["EXPECTED"], "load_expected"),
        ("FILL_STATUS", "reply STATUS word RESET_COUNT", words["STATUS"]["RESET_COUNT"], "reset_count"),
        ("FILL_LOAD", "reply LOAD_ACK word ACKNOWLEDGED", words["LOAD_ACK"]["ACKNOWLEDGED"], "load_acknowledged"),
        ("FILL_LOAD", "reply LOAD_ACK word EXPECTED", words["LOAD_ACK"]["EXPECTED"], "load_expected"),
        ("FILL_ACKNOWLEDGED", "reply REG_READ word DATA (LOAD_ACKNOWLEDGED)", words["REG_READ"]["DATA"],
         "load_acknowledged"),
        ("FILL_EXPECTED", "reply REG_READ word DATA (LOAD_EXPECTED)", words["REG_READ"]["DATA"], "load_expected"),
        ("FILL_RESET_COUNT", "reply REG_READ word DATA (RESET_COUNT)", words["REG_READ"]["DATA"], "reset_count"),
    ]
    for fill, what, expected, value in checks:
        found = re.findall(r"words\[(\d+)\] <= " + value + ";", fills.get(fill, ""))
        if len(found) != 1:
            report.missing(what, source)
            continue
        report.compare(what, expected, source, int(found[0]))
    order = re.search(r"if \(reply_word\[(\d+)\] != 32'd(\d+)\) words\[(\d+)\] <= load_before \? 32'd(\d+) : 32'd(\d+);",
                      fills.get("FILL_LOAD", ""))
    if not order:
        report.missing("LOAD_ACK status filled at the grant", source)
    else:
        status_word = words["LOAD_ACK"]["STATUS"]
        report.compare("LOAD_ACK status word filled at the grant", (status_word, status_word), source,
                       (int(order.group(1)), int(order.group(3))))
        report.compare("LOAD_ACK status MALFORMED kept at the grant", load_status["MALFORMED"], source, int(order.group(2)))
        report.compare("LOAD_ACK status REPEATED at the grant", load_status["REPEATED"], source, int(order.group(4)))
        report.compare("LOAD_ACK status OUT_OF_ORDER at the grant", load_status["OUT_OF_ORDER"], source,
                       int(order.group(5)))


def check_command_processor(definition, text, source, report):
    register_status = {status["name"]: status["code"] for status in definition["register_status"]}
    load_status = {status["name"]: status["code"] for status in definition["load_status"]}
    bits = {bit["name"]: bit["bit"] for bit in definition["step_status"]}
    patterns = [
        ("register status BANK_IN_USE", register_status["BANK_IN_USE"],
         r"end else if \(bank_refused\) begin\s*reply_word\[3\] <= 32'd(\d+);"),
        ("register status PORT_BUSY", register_status["PORT_BUSY"],
         r"== ADDRESS_LOAD_EXPECTED && \(load_busy \|\| bank_in_use != 0\)\) begin\s*reply_word\[3\] <= 32'd(\d+);"),
        ("register status DONE", register_status["DONE"], r"reply_word\[3\] <= reg_hit \? 32'd(\d+) : 32'd\d+;"),
        ("register status NO_REGISTER", register_status["NO_REGISTER"], r"reply_word\[3\] <= reg_hit \? 32'd\d+ : 32'd(\d+);"),
        ("LOAD_ACK status MALFORMED", load_status["MALFORMED"], r"if \(load_malformed\) reply_word\[3\] <= 32'd(\d+);"),
        ("LOAD_ACK status REPEATED", load_status["REPEATED"], r"else if \(load_difference\[31\]\) reply_word\[3\] <= 32'd(\d+);"),
        ("LOAD_ACK status OUT_OF_ORDER", load_status["OUT_OF_ORDER"],
         r"else if \(load_difference\[31\]\) reply_word\[3\] <= 32'd\d+;\s*else reply_word\[3\] <= 32'd(\d+);"),
        ("STEP_RESULT bit BAD_ARGUMENT mask", 1 << bits["BAD_ARGUMENT"], r"end else if \(step_bad\) begin\s*reply_word\[1\] <= 32'd(\d+);"),
        ("STEP_RESULT bit QUEUE_FULL mask", 1 << bits["QUEUE_FULL"],
         r"end else if \(step_queue_full\[engine_field\[0\]\]\) begin\s*reply_word\[1\] <= 32'd(\d+);"),
        ("STEP_RESULT bit BANK_NOT_SET mask", 1 << bits["BANK_NOT_SET"],
         r"end else if \(!bank_set\[step_bank\]\) begin\s*reply_word\[1\] <= 32'd(\d+);"),
        ("STEP_RESULT bit CACHE_NOT_LOADED mask", 1 << bits["CACHE_NOT_LOADED"],
         r"end else if \(cache_invalid\) begin\s*reply_word\[1\] <= 32'd(\d+);"),
        ("ERROR status UNKNOWN_OPCODE", definition["error_status"]["UNKNOWN_OPCODE"],
         r"default: begin\s*reply_word\[0\]\[7:0\] <= OPCODE_ERROR;\s*reply_word\[1\] <= 32'd(\d+);"),
        ("reply STATUS word ENGINES", "{27'd0, LINK_UP[4], ENGINE_1_STEPS[3:2], ENGINE_0_STEPS[1:0]}",
         r"reply_word\[3\] <= (\{27'd0, link_up, reg_hit \? reg_read_data\[1:0\] : 2'd0, status_steps_0\});"),
        ("reply STATUS length", number(definition["replies"]["STATUS"]["length"]),
         r"reply_length <= 9'd(\d+);\s*reg_valid <= 1'b1;\s*reg_write <= 1'b0;\s*reg_address <= ADDRESS_ENGINE_STATUS_0;"),
        ("reply STEP_RESULT length without window", evaluate(definition["replies"]["STEP_RESULT"]["length"], window_count=0),
         r"OPCODE_QUERY_STEP: begin\s*reply_length <= 9'd(\d+);"),
        ("request QUERY_STEP length", number(definition["requests"]["QUERY_STEP"]["length"]),
         r"payload_words != 9'd(\d+)\) begin\s*reply_word\[0\]\[7:0\] <= OPCODE_ERROR;\s*reply_word\[1\] <= 32'd2;\s*"
         r"reply_length <= 9'd2;\s*end else if \(step_bad\)"),
    ]
    for what, expected, pattern in patterns:
        found = re.findall(pattern, text)
        if len(found) < 1:
            report.missing(what, source)
            continue
        value = found[0]
        if what == "reply STATUS word ENGINES":
            fields = {word["name"]: word for word in definition["replies"]["STATUS"]["words"]}["ENGINES"]["fields"]
            ranges = {field["name"]: range_text(bit_range(field["bits"])) for field in fields}
            expected_text = f"{{27'd0, LINK_UP{ranges['LINK_UP']}, ENGINE_1_STEPS{ranges['ENGINE_1_STEPS']}, " \
                            f"ENGINE_0_STEPS{ranges['ENGINE_0_STEPS']}}}"
            report.compare(what, expected, source, expected_text)
            continue
        report.compare(what, expected, source, int(value))
    reset = re.findall(r"load_expected <= 32'd(\d+);", text)
    if not reset:
        report.missing("register LOAD_EXPECTED reset", source)
    else:
        registers = {register["name"]: register for register in definition["registers"]}
        report.compare("register LOAD_EXPECTED reset", f"0x{number(registers['LOAD_EXPECTED']['reset']):08X}", source,
                       f"0x{int(reset[0]):08X}")
    malformed = re.findall(r"reply_word\[0\]\[7:0\] <= OPCODE_ERROR;\s*reply_word\[1\] <= 32'd(\d+);\s*reply_length <= 9'd2;",
                           text)
    for value in malformed[:-1]:
        report.compare("ERROR status MALFORMED", definition["error_status"]["MALFORMED"], source, int(value))
    if len(malformed) < 2:
        report.missing("ERROR status MALFORMED", source)
    for opcode in ("REG_WRITE", "REG_READ", "STATUS"):
        match = re.search(rf"OPCODE_{opcode}: begin\s*if \(payload_partial \|\| payload_words != 9'd(\d+)\)", text)
        if not match:
            report.missing(f"request {opcode} length", source)
            continue
        report.compare(f"request {opcode} length", number(definition["requests"][opcode]["length"]), source,
                       int(match.group(1)))


def check_trace_registers(registers, text, source, report):
    writes = text.split("if (write_request) begin")[1].split("endcase")[0]
    written = {}
    for match in re.finditer(r"(TRACE_\w+): (begin.*?end|[^\n]*;)", writes, re.S):
        ranges = []
        for part in re.findall(r"reg_write_data\[([^\]]+)\]", match.group(2)):
            part = part.replace("ADDRESS_WIDTH-1", "11").replace("ADDRESS_WIDTH", "12")
            ranges.append(bit_range(part))
        written[match.group(1)] = ranges
    for name, ranges in written.items():
        register = registers.get(name)
        if register is None:
            report.errors.append(("", f"register {name}: {source} writes it, definition has no such register"))
            continue
        report.compare(f"register {name} written bits", bits_covered(definition_ranges(register)), source,
                       bits_covered(ranges))
    for name in ("TRACE_CONTROL", "TRACE_GROUP", "TRACE_PRE_TRIGGER", "TRACE_POST_TRIGGER", "TRACE_SEQUENCE"):
        if name not in written:
            report.missing(f"register {name} write", source)
    resets = {
        "TRACE_CONTROL": (r"automatic_drain <= 1'b(\d);", lambda value: value << 8),
        "TRACE_PRE_TRIGGER": (r"pre_trigger_depth <= ADDRESS_WIDTH'\((\d+)\);", lambda value: value),
        "TRACE_POST_TRIGGER": (r"post_trigger_count <= \(ADDRESS_WIDTH \+ 1\)'\((\d+)\);", lambda value: value),
        "TRACE_SEQUENCE": (r"second_count <= 16'd(\d+);", lambda value: value << 16),
    }
    for name, (pattern, place) in resets.items():
        match = re.search(pattern, text)
        if not match:
            report.missing(f"register {name} reset", source)
            continue
        report.compare(f"register {name} reset", f"0x{number(registers[name]['reset']):08X}", source,
                       f"0x{place(int(match.group(1))):08X}")
    status = text.split("TRACE_STATUS: begin")[1].split("end")[0] if "TRACE_STATUS: begin" in text else ""
    found = [bit_range(bits) for bits in re.findall(r"read_value\[([\d:]+)\]", status)]
    if not found:
        report.missing("register TRACE_STATUS read", source)
    else:
        report.compare("register TRACE_STATUS fields", sorted(definition_ranges(registers["TRACE_STATUS"])), source,
                       sorted(found))
    compare = re.search(r"assign compare_unit = reg_address\[(\d+)\];\s*assign compare_is_mask = reg_address\[(\d+)\];"
                        r"\s*assign compare_word = reg_address\[(\d+):(\d+)\];", text)
    if not compare:
        report.missing("comparator register decode", source)
    else:
        base = registers["TRACE_A_VALUE_0"]["address"]
        unit, mask = 1 << int(compare.group(1)), 1 << int(compare.group(2))
        for name, offset in (("TRACE_A_MASK_0", mask), ("TRACE_B_VALUE_0", unit), ("TRACE_B_MASK_0", unit + mask),
                             ("TRACE_A_VALUE_3", 3 << int(compare.group(4)))):
            report.compare(f"register {name} address", f"0x{registers[name]['address']:04X}", source,
                           f"0x{base + offset:04X}")


# register paths through the rtl
# Every pattern below must be found, so a rewritten decode stops the check instead of passing it.

def keyword_end(text, start, opening, closing):
    depth = 0
    for match in re.compile(rf"\b(?:{opening}|{closing})\b").finditer(text, start):
        depth += 1 if match.group(0) == opening else -1
        if depth == 0:
            return match.start()
    return -1


def case_block(text, anchor):
    # items of the first case statement after the anchor pattern, or None
    found = re.search(anchor, text, re.S)
    if not found:
        return None
    case = re.compile(r"\bcase\s*\([^\n]*\)[ \t]*\n").search(text, found.start())
    if not case:
        return None
    end = keyword_end(text, case.start(), "case", "endcase")
    if end < 0:
        return None
    return case_items(text[case.end():end])


def case_items(body):
    items = []
    position = 0
    label = re.compile(r"\s*((?:[\w']+\s*,\s*)*[\w']+)\s*:(?!:)\s*")
    while body[position:].strip():
        match = label.match(body, position)
        if not match:
            return None
        position = match.end()
        if re.match(r"begin\b", body[position:]):
            end = keyword_end(body, position, "begin", "end")
            if end < 0:
                return None
            statement = body[position + 5:end]
            position = end + 3
        else:
            end = body.find(";", position)
            if end < 0:
                return None
            statement = body[position:end + 1]
            position = end + 1
        for name in re.split(r"\s*,\s*", match.group(1)):
            items.append((name, statement))
    return items


def sv_evaluate(expression, params):
    text = re.sub(r"[A-Za-z_]\w*", lambda match: str(sv_value(params[match.group(0)])), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise ValueError(expression)
    return eval(text.replace("/", "//"), {"__builtins__": {}}, {})


def declared_dimensions(text, params):
    dimensions = {}
    pattern = r"\b(?:logic|bit)\b\s*(?:signed\s*)?((?:\[[^\]]+\]\s*)*)(\w+(?:\s*,\s*\w+)*)\s*(?=[;,)\n=])"
    for match in re.finditer(pattern, text):
        sizes = []
        try:
            for dimension in re.findall(r"\[([^\]]+)\]", match.group(1)):
                high, low = dimension.split(":")
                sizes.append(sv_evaluate(high, params) - sv_evaluate(low, params) + 1)
        except (KeyError, ValueError):
            sizes = None
        for name in re.split(r"\s*,\s*", match.group(2)):
            dimensions.setdefault(name, sizes)
    return dimensions


def selects(text):
    # a name and its bracketed selects, brackets nested
    match = re.match(r"(\w+)", text)
    if not match:
        return None, []
    parts, position = [], match.end()
    while position < len(text) and text[position] == "[":
        depth, end = 0, position
        for end in range(position, len(text)):
            depth += {"[": 1, "]": -1}.get(text[end], 0)
            if depth == 0:
                break
        parts.append(text[position + 1:end])
        position = end + 1
    if text[position:].strip():
        return None, []
    return match.group(1), parts


def select_range(select, params):
    if "+:" in select:
        low, width = select.split("+:")
        low = sv_evaluate(low, params)
        return (low + sv_evaluate(width, params) - 1, low)
    if ":" in select:
        high, low = select.split(":")
        return (sv_evaluate(high, params), sv_evaluate(low, params))
    value = sv_evaluate(select, params)
    return (value, value)


def item_width(item, dimensions, params):
    item = item.strip()
    literal = re.fullmatch(r"(\d+)'[sS]?[bdhBDH]([0-9a-fA-F_]+)", item)
    if literal:
        return int(literal.group(1)), sv_value(item)
    cast = re.match(r"(\d+)'\(", item)
    if cast:
        return int(cast.group(1)), None
    name, parts = selects(item)
    if name is None or dimensions.get(name) is None:
        raise ValueError(item)
    sizes = list(dimensions[name]) or [1]
    if name in params and not parts:
        return sizes[0], sv_value(params[name])
    for part in parts:
        if ":" in part:
            high, low = select_range(part, params)
            return high - low + 1, None
        sizes = sizes[1:] or [1]
    width = 1
    for size in sizes:
        width *= size
    return width, None


def split_items(text):
    items, depth, start = [], 0, 0
    for index, character in enumerate(text):
        depth += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(character, 0)
        if character == "," and depth == 0:
            items.append(text[start:index].strip())
            start = index + 1
    items.append(text[start:].strip())
    return items


def placements(expression, low, dimensions, params, width=None):
    # (item, high, low) of every non-constant part of a value placed from bit low up
    expression = " ".join(expression.split())
    expression = re.sub(r"^reg_write \? '0 : ", "", expression)
    cast = re.fullmatch(r"\d+'\((.*)\)", expression)
    if cast and selects(cast.group(1))[0]:
        expression = cast.group(1)
    if expression.startswith("{") and expression.endswith("}"):
        items = split_items(expression[1:-1])
    elif width is not None:
        return [(re.sub(r"\s+", "", expression), low + width - 1, low)]
    else:
        items = [expression]
    sized = [(item, *item_width(item, dimensions, params)) for item in items]
    result = []
    position = low + sum(width for _, width, _ in sized)
    for item, width, constant in sized:
        position -= width
        if constant is None:
            result.append((re.sub(r"\s+", "", item), position + width - 1, position))
        elif constant != 0:
            result.append((f"constant {item}", position + width - 1, position))
    return result


def write_placements(statement, dimensions, params):
    result = []
    for target, source in re.findall(r"(\{[^}]*\}|[\w\[\]]+(?:\s*\+:\s*\d+\])?)\s*<=\s*reg_write_data(\[[^\]]+\])?\s*;",
                                     statement):
        high, low = select_range(source[1:-1], params) if source else (31, 0)
        targets = split_items(target[1:-1]) if target.startswith("{") else [target]
        position = high + 1
        for item in targets:
            width = item_width(item, dimensions, params)[0]
            name = re.sub(r"\s+", "", item)
            if not target.startswith("{"):
                width = high - low + 1
            position -= width
            result.append((name, position + width - 1, position))
        if position != low:
            raise ValueError(target)
    return result


def cleared_each_cycle(text):
    # signals set to zero at the top of the clocked block, so a write of one is a pulse
    return set(re.findall(r"^\s*(\w+) <= (?:'0|1'b0);\s*$", text, re.M))


def bits_of(placed):
    return bits_covered([(high, low) for _, high, low in placed])


def compare_paths(what, register, unit, source, report, aliases=None):
    aliases = aliases or {}
    if register["access"] == "RO":
        report.compare(f"{what} write status", register.get("write_status", "absent"), source,
                       0 if unit["hit_on_write"] else 2)
        report.compare(f"{what} write effect", "none", source, unit["effect"] or "none")
        return
    pulses = [(name, high, low) for name, high, low in unit["writes"] if name in unit["pulses"]]
    pulse_fields = [bit_range(field["bits"]) for field in register["fields"] if field.get("pulse")]
    report.compare(f"{what} pulse bits", bits_covered(pulse_fields), source, bits_of(pulses))
    reads = {name: (high, low) for name, high, low in unit["reads"]}
    for name, high, low in unit["writes"]:
        if name in unit["pulses"]:
            report.compare(f"{what} pulse {name} read", "zero", source,
                           "zero" if name not in reads else f"read at {range_text(reads[name])}")
            continue
        read = reads.get(aliases.get(name, name))
        report.compare(f"{what} read-back of {name}", range_text((high, low)), source,
                       range_text(read) if read else "not read")
    written = {aliases.get(name, name) for name, _, _ in unit["writes"]}
    for name, high, low in unit["reads"]:
        if name not in written:
            report.errors.append((f"{what} read-back",
                                  f"{what} read-back: {source} reads {name} at {range_text((high, low))}, "
                                  f"which no write of the register sets"))


def assigned_from_bus(text, item):
    for name in re.findall(r"(?<!')\b[A-Za-z_]\w*", item):
        if re.search(rf"\b{name}\b(?:\[[^\]]*\])*\s*<=[^;]*reg_write_data", text):
            return True
    return False


def read_only_effect(text, name, reads, write_labels):
    effects = [item for item, _, _ in reads if assigned_from_bus(text, item)]
    if name in write_labels:
        effects.append("a write case")
    return ", ".join(effects)


def host_register_paths(text, package, source, report):
    params = dict(sv_localparams(package), **sv_localparams(text))
    dimensions = declared_dimensions(package + text, params)
    writes = case_block(text, r"if \(write\) begin")
    reads = case_block(text, r"if \(reg_valid\) begin\s*own_hit <= 1'b1;\s*case \(reg_address\)")
    zeroed = text.split("if (write) begin")[0].split("end else begin")[-1]
    if writes is None or reads is None:
        report.missing("host register write and read cases", source)
        return {}
    units = {}
    write_labels = {label[len("ADDRESS_"):] for label, _ in writes}
    for label, statement in reads:
        if label == "default":
            continue
        name = label[len("ADDRESS_"):]
        expression = re.fullmatch(r"\s*own_read_data <= ([^;]*);\s*", statement)
        if not expression:
            report.missing(f"register {name} read", source)
            continue
        placed = placements(expression.group(1), 0, dimensions, params)
        units[name] = {"reads": placed, "hit_on_write": "own_hit" not in statement,
                       "writes": [], "pulses": cleared_each_cycle(zeroed),
                       "effect": read_only_effect(text, name, placed, write_labels)}
    for label, statement in writes:
        name = label[len("ADDRESS_"):]
        if label != "default" and name in units:
            units[name]["writes"] = write_placements(statement, dimensions, params)
    return units


def check_register_paths(definition, replace, report):
    registers = {register["name"]: register for register in expand_registers(definition)}

    # host port registers
    source = "rtl/host/host_registers.sv"
    host_text = read_text(source, replace)
    host = host_register_paths(host_text, read_text("rtl/host/host_port_pkg.sv", replace), source, report)
    port_source = "rtl/host/command_processor.sv"
    port_text = read_text(port_source, replace)
    alias = re.search(r"load_expected <= load_expected_write_data;", port_text)
    for name, unit in host.items():
        if name not in registers:
            report.errors.append(("", f"register {name}: {source} decodes it, definition has no such register"))
            continue
        # a LOAD_EXPECTED write goes through the command processor and comes back as load_expected
        aliases = {"load_expected_write_data": "load_expected"} if alias else {}
        compare_paths(f"register {name}", registers[name], unit, source, report, aliases)
    for name, register in registers.items():
        if name not in host and (name in HOST_REGISTERS):
            report.missing(f"register {name} read", source)
    if not alias:
        report.missing("LOAD_EXPECTED write path (load_expected <= load_expected_write_data)", port_source)

    # field positions of the status words
    for name, signals in (("MDIO_STATUS", {"READ_DATA": "mdio_read_data", "BUSY": "mdio_busy"}),):
        check_read_fields(name, registers[name], host.get(name, {}).get("reads", []), signals, source, report)
    check_mdio_command(registers["MDIO_COMMAND"], host.get("MDIO_COMMAND", {}).get("writes", []), replace, report)
    check_soft_reset(registers["CONTROL"], host.get("CONTROL", {}).get("writes", []), replace, report)

    check_page_store_paths(registers, replace, report)
    check_trace_paths(registers, replace, report)
    check_engine_paths(definition, registers, replace, report)
    check_packet_words(definition, port_text, port_source, report)


HOST_REGISTERS = ("ID", "VERSION", "CONTROL", "STATUS", "MAC_LOW", "MAC_HIGH", "IP_ADDRESS", "UDP_PORT", "STEP_TIMEOUT",
                  "LOAD_ACKNOWLEDGED", "LOAD_EXPECTED", "RESET_COUNT", "MDIO_COMMAND", "MDIO_STATUS")


def check_read_fields(name, register, reads, signals, source, report):
    fields = {field["name"]: bit_range(field["bits"]) for field in register["fields"]}
    for field, signal in signals.items():
        found = [(high, low) for item, high, low in reads if re.search(rf"\b{signal}\b", item)]
        report.compare(f"register {name} field {field}", range_text(fields.get(field, (-1, -1))), source,
                       range_text(found[0]) if len(found) == 1 else f"{len(found)} reads of {signal}")


def connections(text, module):
    found = re.search(rf"\b{module}\s*(?:#\(.*?\)\s*)?\w+\s*\((.*?)\n\s*\);", text, re.S)
    if not found:
        return None
    return {port: " ".join(net.split()) for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(1))}


def check_connections(text, source, module, expected, report):
    ports = connections(text, module)
    if ports is None:
        report.missing(f"instance of {module}", source)
        return
    for port, net in expected.items():
        report.compare(f"connection {module}.{port}", net, source, ports.get(port, "unconnected"))


def check_mdio_command(register, writes, replace, report):
    source = "rtl/host/mdio_master.sv"
    text = read_text(source, replace)
    fields = {field["name"]: bit_range(field["bits"]) for field in register["fields"]}
    placed = {name: (high, low) for name, high, low in writes}
    if "mdio_command" not in placed or "mdio_start" not in placed:
        report.missing("register MDIO_COMMAND writes of mdio_command and mdio_start", "rtl/host/host_registers.sv")
        return
    offset = placed["mdio_command"][1]
    # clause 22 frame: preamble, start, opcode, phy, register, turnaround, data
    frame = re.search(r"frame <= \{32'hFFFF_FFFF, 2'b01, command\[(\d+)\] \? 2'b10 : 2'b01, command\[(\d+):(\d+)\], "
                      r"command\[(\d+):(\d+)\],\s*command\[(\d+)\] \? 2'b11 : 2'b10, command\[(\d+)\] \? 16'hFFFF : "
                      r"command\[(\d+):(\d+)\]\};", text)
    read = re.search(r"read <= command\[(\d+)\];", text)
    if not frame or not read:
        report.missing("register MDIO_COMMAND frame (frame, read)", source)
        return
    group = [int(value) for value in frame.groups()]
    read_bits = {group[0], group[5], group[6], int(read.group(1))}
    if len(read_bits) != 1:
        report.errors.append(("register MDIO_COMMAND field READ", f"register MDIO_COMMAND field READ: {source} "
                              f"takes the read flag from bits {sorted(read_bits)}"))
    for field, (high, low) in (("READ", (group[0], group[0])), ("PHY_ADDRESS", (group[1], group[2])),
                               ("REGISTER", (group[3], group[4])), ("WRITE_DATA", (group[7], group[8]))):
        report.compare(f"register MDIO_COMMAND field {field}", range_text(fields.get(field, (-1, -1))), source,
                       range_text((high + offset, low + offset)))
    report.compare("register MDIO_COMMAND field START", range_text(fields.get("START", (-1, -1))),
                   "rtl/host/host_registers.sv", range_text(placed["mdio_start"]))
    source = "rtl/host/host_port.sv"
    text = read_text(source, replace)
    check_connections(text, source, "host_registers", {"mdio_command": "mdio_command", "mdio_start": "mdio_start",
                                                       "mdio_busy": "mdio_busy", "mdio_read_data": "mdio_read_data"},
                      report)
    check_connections(text, source, "mdio_master", {"command": "mdio_command", "start": "mdio_start",
                                                    "busy": "mdio_busy", "read_data": "mdio_read_data"}, report)


def check_soft_reset(register, writes, replace, report):
    placed = {name: (high, low) for name, high, low in writes}
    if "soft_reset_request" not in placed:
        report.missing("register CONTROL write of soft_reset_request", "rtl/host/host_registers.sv")
        return
    offset = placed["soft_reset_request"][1]
    source = "rtl/top/clock_reset.sv"
    text = read_text(source, replace)
    params = sv_localparams(text)
    stretch = re.search(r"soft_hold\[(\w+)\] <= soft_reset_request\[\1\]", text)
    if not stretch:
        report.missing("soft reset stretch (soft_hold from soft_reset_request)", source)
        return
    domains = {}
    for instance in re.finditer(r"reset_sync\s*#\(.*?\)\s*\w+\s*\((.*?)\n\s*\);", text, re.S):
        output = re.search(r"\.rst_n\((\w+)_rst_n\)", instance.group(1))
        request = re.search(r"release_request\[(\w+)\]", instance.group(1))
        if output and request:
            domains[output.group(1)] = request.group(1)
    field = [field for field in register["fields"] if field["name"] == "SOFT_RESET"][0]
    low = bit_range(field["bits"])[1]
    for index, name in enumerate(field["split"]):
        domain = name[len("RESET_"):].lower()
        label = domains.get(domain)
        release = label and re.search(rf"release_request\[{label}\] <= [^;]*!soft_hold\[{label}\];", text)
        if not label or not release or label not in params:
            report.missing(f"register CONTROL field {name} ({domain}_rst_n release)", source)
            continue
        report.compare(f"register CONTROL field {name}", range_text((low + index, low + index)), source,
                       range_text((offset + sv_value(params[label]),) * 2))
    source = "rtl/top/attn_subsystem.sv"
    text = read_text(source, replace)
    check_connections(text, source, "host_port", {"soft_reset_request": "soft_reset_request"}, report)
    check_connections(text, source, "clock_reset", {"soft_reset_request": "soft_reset_request"}, report)
    source = "rtl/host/host_port.sv"
    check_connections(read_text(source, replace), source, "host_registers",
                      {"soft_reset_request": "soft_reset_request"}, report)


def check_page_store_paths(registers, replace, report):
    source = "rtl/store/page_store_registers.sv"
    text = read_text(source, replace)
    params = dict(sv_localparams(text), ENGINE_INDEX="0")
    dimensions = declared_dimensions(text, params)
    writes = case_block(text, r"if \(reg_valid && reg_write\) begin")
    reads = case_block(text, r"hit = 1'b0;\s*read_value = '0;")
    response = re.search(r"reg_hit <= reg_valid && hit( && !reg_write)?;", text)
    zeroed = text.split("if (reg_valid && reg_write) begin")[0].split("end else begin")[-1]
    if writes is None or reads is None or not response:
        report.missing("page store register decode (write case, read case, reg_hit)", source)
        return
    write_labels = {label for label, _ in writes}
    for label, statement in reads:
        if label == "default":
            continue
        value = re.search(r"read_value = ([^;]*);", statement)
        hit = re.search(r"hit = ([^;]*);", statement)
        if not value or not hit:
            report.missing(f"register {label} read", source)
            continue
        placed = placements(value.group(1), 0, dimensions, params)
        unit = {"reads": placed, "writes": [], "pulses": cleared_each_cycle(zeroed),
                "hit_on_write": hit.group(1) == "1'b1" and not response.group(1),
                "effect": read_only_effect(text, label, placed, write_labels)}
        for write_label, write in writes:
            if write_label == label:
                unit["writes"] = write_placements(write, dimensions, params)
        names = [label] if label in registers else [f"{label}_0", f"{label}_1"]
        for name in names:
            if name not in registers:
                report.errors.append(("", f"register {name}: {source} decodes it, definition has no such register"))
                continue
            compare_paths(f"register {name}", registers[name], unit, source, report)


def check_trace_paths(registers, replace, report):
    source = "rtl/trace/trace_registers.sv"
    text = read_text(source, replace)
    params = dict(sv_localparams(read_text("rtl/trace/trace_pkg.sv", replace)))
    dimensions = declared_dimensions(text, params)
    writes = case_block(text, r"if \(write_request\) begin")
    reads = case_block(text, r"read_value = '0;")
    known = case_block(text, r"always_comb begin\s*case \(reg_address\)")
    response = re.search(r"reg_hit <= reg_valid && known( && !reg_write)?;", text)
    zeroed = text.split("if (write_request) begin")[0].split("end else begin")[-1]
    if writes is None or reads is None or known is None or not response:
        report.missing("trace register decode (write case, read case, known, reg_hit)", source)
        return
    known_labels = {label for label, statement in known if "known = 1'b1" in statement}
    write_labels = {label for label, _ in writes}
    for label, statement in reads:
        if label == "default":
            continue
        placed = []
        for target, value in re.findall(r"read_value(\[[^\]]+\])? = ([^;]*);", statement):
            high, low = select_range(target[1:-1], params) if target else (None, 0)
            placed += placements(value, low, dimensions, params, None if high is None else high - low + 1)
        if not placed:
            report.missing(f"register {label} read", source)
            continue
        unit = {"reads": placed, "writes": [], "pulses": cleared_each_cycle(zeroed),
                "hit_on_write": label in known_labels and not response.group(1),
                "effect": read_only_effect(text, label, placed, write_labels)}
        for write_label, write in writes:
            if write_label == label:
                unit["writes"] = write_placements(write, dimensions, params)
        if label not in registers:
            report.errors.append(("", f"register {label}: {source} decodes it, definition has no such register"))
            continue
        compare_paths(f"register {label}", registers[label], unit, source, report)

    # comparator words
    write = re.search(r"if \(compare_hit\) begin\s*if \(compare_is_mask\) (compare_mask[^;]*?) <= reg_write_data;\s*"
                      r"else (compare_value[^;]*?) <= reg_write_data;", text)
    read = re.search(r"if \(compare_hit\) begin\s*if \(compare_is_mask\) read_value = (compare_mask[^;]*);\s*"
                     r"else read_value = (compare_value[^;]*);", text)
    if not write or not read:
        report.missing("comparator register write and read", source)
        return
    for kind, index in (("MASK", 1), ("VALUE", 2)):
        found = range_text((31, 0)) if write.group(index) == read.group(index) else \
            f"written {write.group(index)}, read {read.group(index)}"
        for unit in ("A", "B"):
            expected = range_text((31, 0)) if not registers[f"TRACE_{unit}_{kind}_0"]["fields"] else "fields"
            report.compare(f"register TRACE_{unit}_{kind} read-back", expected, source, found)


def check_engine_paths(definition, registers, replace, report):
    source = "rtl/engine/score_engine.sv"
    text = read_text(source, replace)
    params = dict(sv_localparams(text), ENGINE_INDEX="0")
    dimensions = declared_dimensions(text, params)

    # engine status
    status = re.search(r"if \(reg_valid && status_space( && !reg_write)?\) begin\s*own_hit <= 1'b1;\s*"
                       r"if \(!reg_write\) own_read_data <= ([^;]*);", text)
    if not status:
        report.missing("register ENGINE_STATUS read (status_space)", source)
    else:
        placed = placements(status.group(2), 0, dimensions, params)
        unit = {"reads": placed, "writes": [], "pulses": set(), "hit_on_write": not status.group(1),
                "effect": read_only_effect(text, "ENGINE_STATUS", placed, set())}
        for engine in (0, 1):
            name = f"ENGINE_STATUS_{engine}"
            compare_paths(f"register {name}", registers[name], unit, source, report)
            check_read_fields(name, registers[name], placed,
                              {"STEPS_HELD": "slot_occupied", "STEPS_COMPLETED": "steps_completed"}, source, report)

    # bank registers, written by both engines and read from engine 0
    bank = {register["name"]: register for register in definition["bank"]["registers"]}
    writes = case_block(text, r"else if \(reg_valid && reg_write && bank_space\) begin")
    reads = case_block(text, r"if \(!reg_write\) begin\s*case \(reg_address\[3:2\]\)")
    if writes is None or reads is None:
        report.missing("bank register write and read cases", source)
    else:
        offsets = {"2'd0": 0, "2'd1": 4, "2'd2": 8, "default": 12}
        by_offset = {number(register["offset"]): register for register in bank.values() if "count" not in register}
        read_labels = dict(reads)
        for label, statement in writes:
            register = by_offset.get(offsets.get(label, -1))
            if register is None or label not in read_labels:
                report.missing(f"bank register at case {label}", source)
                continue
            value = re.fullmatch(r"\s*own_read_data <= ([^;]*);\s*", read_labels[label])
            if not value:
                report.missing(f"bank {register['name']} read", source)
                continue
            unit = {"writes": write_placements(statement, dimensions, params), "pulses": set(),
                    "reads": placements(value.group(1), 0, dimensions, params)}
            compare_paths(f"bank {register['name']}", register, unit, source, report)

    # the generator's own copy of PAIRING and its phase increments
    source = "rtl/angle/angle_registers.sv"
    text = read_text(source, replace)
    pairing = re.search(r"assign pairing_hit = reg_valid && reg_address\[15:10\] == 6'b[01]+ && reg_address\[8:0\] == "
                        r"9'h([0-9A-Fa-f]+);", text)
    pairing_write = re.search(r"else if \(pairing_hit && reg_write\) pairing\[bank\] <= reg_write_data\[([\d:]+)\];",
                              text)
    if not pairing or not pairing_write:
        report.missing("bank PAIRING copy in the generator", source)
    else:
        report.compare("bank PAIRING offset", f"0x{number(bank['PAIRING']['offset']):03X}", source,
                       f"0x{int(pairing.group(1), 16):03X}")
        report.compare("bank PAIRING bits", [range_text(r) for r in definition_ranges(bank["PAIRING"])], source,
                       [range_text(bit_range(pairing_write.group(1)))])
    write_address = re.search(r"\.write_address\(([^()]*)\)", text)
    write_data = re.search(r"\.write_data\(([^()]*)\)", text)
    read_address = re.search(r"\.read_address\(register_read \? ([^:]*?) : phase_read_address\)", text)
    read_data = re.search(r"assign reg_read_data = register_read_pending \? phase_read_data : '0;", text)
    width = re.search(r"sram_sdp #\(\.WIDTH\((\d+)\)", text)
    if not write_address or not write_data or not read_address or not read_data or not width:
        report.missing("bank PHASE_INCREMENT table ports", source)
    else:
        phase = bank["PHASE_INCREMENT"]
        written = range_text((31, 0)) if write_data.group(1) == "reg_write_data" else write_data.group(1)
        report.compare("bank PHASE_INCREMENT written bits", range_text((31, 0)) if not phase["fields"] else "fields",
                       source, written)
        report.compare("bank PHASE_INCREMENT read-back", write_address.group(1), source,
                       f"{read_address.group(1)} at {range_text((int(width.group(1)) - 1, 0))}",
                       equal=read_address.group(1) == write_address.group(1) and width.group(1) == "32")


def check_packet_words(definition, text, source, report):
    # argument[n] holds word n of the request
    storage = re.search(r"payload_index <= 9'd1;", text) and \
        re.search(r"argument\[payload_index\[2:0\]\] <= frame_data;", text)
    if not storage:
        report.missing("request argument storage (argument[payload_index])", source)
        return
    assigned = {name: (int(index), part) for name, index, part in
                re.findall(r"assign (\w+) = argument\[(\d+)\](?:\[([\d:]+)\])?;", text)}
    signals = {
        "KEY_LOAD": {"load_sequence": ("SEQUENCE", None), "load_first_key": ("FIRST_KEY", None),
                     "load_count": ("COUNT", None)},
        "QUERY_STEP": {"step_bank": ("FLAGS", "BANK"), "step_causal": ("FLAGS", "CAUSAL"),
                       "step_sliding_window": ("FLAGS", "SLIDING_WINDOW"),
                       "step_sliding_length": ("FLAGS", "WINDOW_LENGTH"),
                       "step_query_position": ("QUERY_POSITION", None), "step_first_position": ("FIRST_POSITION", None),
                       "step_count": ("KEY_COUNT", None), "step_base_page": ("BASE_PAGE", "PAGE"),
                       "step_window_first": ("WINDOW", "FIRST"), "step_window_count": ("WINDOW", "COUNT"),
                       "step_depends_on": ("DEPENDS_ON", None)},
    }
    for packet, table in signals.items():
        words = {word["name"]: word for word in definition["requests"][packet]["words"]}
        covered = set()
        for signal, (word_name, field_name) in table.items():
            word = words[word_name]
            what = f"request {packet} word {word_name}" + (f" field {field_name}" if field_name else "")
            if signal not in assigned:
                report.missing(f"{what} ({signal})", source)
                continue
            index, part = assigned[signal]
            covered.add(word_name)
            report.compare(f"request {packet} word {word_name} ({signal})", evaluate(word["index"]), source, index)
            if field_name:
                field = [field for field in word["fields"] if field["name"] == field_name][0]
                report.compare(what, range_text(bit_range(field["bits"])), source,
                               range_text(bit_range(part)) if part else "whole word")
        mapped = {(word_name, field_name) for word_name, field_name in table.values()}
        for name, word in words.items():
            if name not in covered and not word.get("parameters"):
                report.missing(f"request {packet} word {name} in the argument assignments", "the check's table")
            for field in word.get("fields", []):
                if (name, field["name"]) not in mapped:
                    report.missing(f"request {packet} word {name} field {field['name']} in the argument assignments",
                                   "the check's table")

    # the key records and the queries follow the arguments
    for packet, word_name, values in (("KEY_LOAD", "RECORD", {"key": 0}),
                                      ("QUERY_STEP", "QUERY", {"head": 0, "element": 0})):
        needed = re.search(rf"OPCODE_{packet}: arguments_needed <= 3'd(\d+);", text)
        word = [word for word in definition["requests"][packet]["words"] if word["name"] == word_name][0]
        if not needed:
            report.missing(f"request {packet} word {word_name} (arguments_needed)", source)
            continue
        report.compare(f"request {packet} word {word_name}", evaluate(word["index"], **values), source,
                       int(needed.group(1)) + 1)
    record = re.search(r"assign load_words = \{load_count\[5:0\], 3'b000\} \+ \{3'd0, load_count\[5:0\]\};", text)
    length = re.search(r"payload_words != 9'd(\d+) \+ load_words", text)
    if not record or not length:
        report.missing("request KEY_LOAD length (load_words)", source)
    else:
        report.compare("request KEY_LOAD record words", number(definition["constants"]["KEY_RECORD_WORDS"]), source, 9)
        report.compare("request KEY_LOAD length", evaluate(definition["requests"]["KEY_LOAD"]["length"], count=1),
                       source, int(length.group(1)) + 9)
    queries = re.search(r"if \(transfer_count == 9'd(\d+)\) state <= STEP_ISSUE;", text)
    if not queries:
        report.missing("request QUERY_STEP query words (transfer_count)", source)
    else:
        query = [word for word in definition["requests"]["QUERY_STEP"]["words"] if word["name"] == "QUERY"][0]
        last = evaluate(query["index"], head=7, element=63)
        report.compare("request QUERY_STEP query words", last - evaluate(query["index"], head=0, element=0) + 1,
                       source, int(queries.group(1)) + 1)
    for opcode, word_name, pattern in (
            ("REG_WRITE", "ADDRESS", r"OPCODE_REG_WRITE: begin.*?reg_address <= argument\[(\d+)\]"),
            ("REG_WRITE", "DATA", r"OPCODE_REG_WRITE: begin.*?reg_write_data <= argument\[(\d+)\];"),
            ("REG_READ", "ADDRESS", r"OPCODE_REG_READ: begin.*?reg_address <= argument\[(\d+)\]")):
        match = re.search(pattern, text, re.S)
        word = [word for word in definition["requests"][opcode]["words"] if word["name"] == word_name][0]
        if not match:
            report.missing(f"request {opcode} word {word_name}", source)
            continue
        report.compare(f"request {opcode} word {word_name}", evaluate(word["index"]), source, int(match.group(1)))



# document tables

def rst_tables(text):
    lines = text.split("\n")
    tables = []
    index = 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)+", lines[index]):
            border = lines[index]
            columns = []
            for match in re.finditer(r"=+", border):
                columns.append((match.start(), match.end()))
            end = index + 1
            borders = [index]
            while end < len(lines) and len(borders) < 3:
                if lines[end] == border:
                    borders.append(end)
                end += 1
            if len(borders) < 3:
                raise SystemExit(f"register_map: unterminated table at line {index + 1}")
            rows = []
            for number_line in range(borders[1] + 1, borders[2]):
                line = lines[number_line]
                cells = []
                for column, (start, stop) in enumerate(columns):
                    stop = len(line) if column == len(columns) - 1 else columns[column + 1][0]
                    cells.append(line[start:stop].strip())
                if cells[0] or not rows:
                    rows.append((number_line + 1, cells))
                else:
                    rows[-1] = (rows[-1][0], [f"{a} {b}".strip() for a, b in zip(rows[-1][1], cells)])
            header = [line_text.strip() for line_text in
                      [lines[borders[0] + 1][start:(columns[c + 1][0] if c + 1 < len(columns) else None)]
                       for c, (start, _) in enumerate(columns)]]
            tables.append((header, rows))
            index = borders[2] + 1
        else:
            index += 1
    return tables


def doc_ranges(content):
    return [bit_range(bits) for bits in re.findall(r"\[(\d+(?::\d+)?)\]", content)]


def doc_range_list(register):
    ranges = []
    for field in register["fields"]:
        if field.get("doc") is False:
            continue
        ranges.append(range_text(bit_range(field["bits"])))
    return sorted(ranges)


def check_doc(definition, replace, report):
    registers = {register["name"]: register for register in definition["registers"]}
    seen = set()
    for source in ("doc/interface.rst", "doc/trace.rst", "doc/performance_counters.rst"):
        tables = [table for table in rst_tables(read_text(source, replace))
                  if table[0][:3] == ["Addr", "Name", "Access"]]
        if not tables:
            report.missing("register table", source)
        for _, rows in tables:
            for line, (address, name, access, content) in rows:
                if name in ("trace registers", "performance counters"):
                    continue
                name = re.sub(r"_0 to _\d+$", "", name)
                where = f"{source}:{line}"
                register = registers.get(name)
                if register is None:
                    report.errors.append(("", f"register {name}: {where} lists it at {address}, definition has no such register"))
                    continue
                seen.add(name)
                report.compare(f"register {name} address", f"0x{number(register['address']):04X}", where,
                               f"0x{number(address):04X}")
                report.compare(f"register {name} access", register["access"], where, access)
                report.compare(f"register {name} field bits", doc_range_list(register), where,
                               sorted(range_text(r) for r in doc_ranges(content)))
                check_doc_reset(f"register {name}", register, content, where, report)
                check_doc_values(registers, definition, where, name, content, report)
    for name in registers:
        if name not in seen:
            report.missing(f"register {name}", "the register tables of doc/interface.rst, doc/trace.rst or doc/performance_counters.rst")

    # bank registers
    source = "doc/interface.rst"
    text = read_text(source, replace)
    bank = {register["name"]: register for register in definition["bank"]["registers"]}
    tables = [table for table in rst_tables(text) if table[0][:3] == ["Offset", "Name", "Access"]]
    if len(tables) != 1:
        report.missing("bank register table", source)
    else:
        seen = set()
        for line, (offset, name, access, content) in tables[0][1]:
            where = f"{source}:{line}"
            name = re.sub(r"_i$", "", name)
            register = bank.get(name)
            if register is None:
                report.errors.append(("", f"bank {name}: {where} lists it, definition has no such register"))
                continue
            seen.add(name)
            offset = offset.split("+")[0].strip()
            report.compare(f"bank {name} offset", f"0x{number(register['offset']):03X}", where, f"0x{number(offset):03X}")
            report.compare(f"bank {name} access", register["access"], where, access)
            report.compare(f"bank {name} field bits", doc_range_list(register), where,
                           sorted(range_text(r) for r in doc_ranges(content)))
            check_doc_reset(f"bank {name}", register, content, where, report)
        for name in bank:
            if name not in seen:
                report.missing(f"bank {name}", source)
    match = re.search(r"two banks, b = 0 and 1, at (0x[0-9A-Fa-f]+) \+ (0x[0-9A-Fa-f]+) b", text)
    if not match:
        report.missing("bank base sentence", source)
    else:
        report.compare("bank base", f"0x{number(definition['bank']['base']):04X}", source, f"0x{number(match.group(1)):04X}")
        report.compare("bank stride", f"0x{number(definition['bank']['stride']):03X}", source,
                       f"0x{number(match.group(2)):03X}")

    # opcodes
    opcodes = {opcode["name"]: number(opcode["code"]) for opcode in definition["opcodes"]}
    reply_flag = number(definition["reply_flag"])
    replies = {opcode.get("reply"): number(opcode["code"]) | reply_flag for opcode in definition["opcodes"] if "reply" in opcode}
    replies["ERROR"] = opcodes["ERROR"]
    request_table = [table for table in rst_tables(text) if table[0][:3] == ["Opcode", "Name", "Request words after word 0"]]
    reply_table = [table for table in rst_tables(text) if table[0][:3] == ["Opcode", "Name", "Reply words after word 0"]]
    for kind, tables, codes, layouts in (("request", request_table, opcodes, definition["requests"]),
                                          ("reply", reply_table, replies, definition["replies"])):
        if len(tables) != 1:
            report.missing(f"{kind} table", source)
            continue
        seen = set()
        for line, cells in tables[0][1]:
            where = f"{source}:{line}"
            code, name, words = cells[0], cells[1], cells[2]
            if name not in codes:
                report.errors.append(("", f"{kind} {name}: {where} lists it, definition has no such {kind}"))
                continue
            seen.add(name)
            report.compare(f"opcode {name}" if kind == "request" else f"reply opcode {name}", f"0x{codes[name]:02X}", where, f"0x{number(code):02X}")
            layout = layouts.get(name)
            if layout is None:
                continue
            check_words(kind, name, layout, words, cells[3] if len(cells) > 3 else None, where, report)
        for name in layouts:
            if name not in seen:
                report.missing(f"{kind} {name}", f"{source} {kind} table")

    # status codes
    prose = " ".join(text.split())
    for title, codes in (("Register status", definition["register_status"]), ("LOAD_ACK status", definition["load_status"])):
        match = re.search(title + r": (.*?)\.(?: |$)", prose)
        if not match:
            report.missing(f"{title} sentence", source)
            continue
        stated = {int(code): meaning.strip() for code, meaning in re.findall(r"(?:^|, )(\d) ([^,]+)", match.group(1))}
        for status in codes:
            meaning = stated.get(status["code"], "")
            report.compare(f"{title} {status['name']}", f"{status['code']} ({status['doc']})", source,
                           f"{status['code']} ({meaning})", equal=status["doc"] in meaning)
        report.compare(f"{title} codes", sorted(status["code"] for status in codes), source, sorted(stated))
    match = re.search(r"A write to a read-only register, those of :doc:`trace` included, changes nothing and is "
                      r"answered with register status (\d)\.", prose)
    for register in expand_registers(definition):
        if register["access"] != "RO":
            continue
        report.compare(f"register {register['name']} write status", register.get("write_status", "absent"), source,
                       int(match.group(1)) if match else "sentence not found")
    match = re.search(r"1 status: 1 unknown opcode, 2 malformed", prose)
    report.compare("ERROR status codes", definition["error_status"], source,
                   {"UNKNOWN_OPCODE": 1, "MALFORMED": 2} if match else "sentence not found")
    tables = [table for table in rst_tables(text) if table[0][:2] == ["Bit", "Meaning"]]
    if len(tables) != 1:
        report.missing("STEP_RESULT status bit table", source)
    else:
        rows = {int(cells[0]): (line, cells[1]) for line, cells in tables[0][1]}
        for bit in definition["step_status"]:
            line, meaning = rows.get(bit["bit"], (0, ""))
            report.compare(f"STEP_RESULT bit {bit['name']}", f"{bit['bit']} ({bit['doc']})", f"{source}:{line}",
                           f"{bit['bit']} ({meaning})", equal=bit["doc"] in meaning)
        report.compare("STEP_RESULT bits", sorted(bit["bit"] for bit in definition["step_status"]), source, sorted(rows))


def check_doc_values(registers, definition, where, name, content, report):
    # ID and VERSION state their value, VERSION also as major.minor.patch
    if name not in ("ID", "VERSION"):
        return
    value = number(definition["constants"][f"{name}_VALUE"])
    stated = re.match(r"(0x[0-9A-Fa-f_]+)", content)
    report.compare(f"{name}_VALUE", f"0x{value:08X}", where, f"0x{number(stated.group(1)):08X}" if stated else "absent")
    if name == "VERSION":
        release = re.search(r"\((\d+)\.(\d+)\.(\d+)\)", content)
        if release:
            report.compare("VERSION_VALUE release", f"{value >> 16}.{value >> 8 & 0xFF}.{value & 0xFF}", where,
                           ".".join(release.groups()))


def check_other_chapters(definition, replace, report):
    registers = {register["name"]: register for register in expand_registers(definition)}
    bank = {register["name"]: register for register in definition["bank"]["registers"]}
    bank_base, bank_stride = number(definition["bank"]["base"]), number(definition["bank"]["stride"])
    for source, header in (("doc/host_port.rst", ["Address", "Name", "Access", "Reset", "Content"]),
                           ("doc/page_store.rst", ["Address", "Name", "Access", "Content"]),
                           ("doc/score_engine.rst", ["Register", "Address", "Access", "Reset", "Content"])):
        tables = [table for table in rst_tables(read_text(source, replace)) if table[0] == header]
        if len(tables) != 1:
            report.missing("register table", source)
            continue
        for line, cells in tables[0][1]:
            cell = dict(zip(header, cells))
            where = f"{source}:{line}"
            name = cell["Name"] if "Name" in cell else cell["Register"]
            address = re.fullmatch(r"(0x[0-9A-Fa-f]+)(?: \+ (0x[0-9A-Fa-f]+) ([eb]))?", cell["Address"])
            if not address:
                report.missing(f"register {name} address cell", where)
                continue
            copies = [(name, number(address.group(1)))]
            if address.group(3):
                stride = number(address.group(2))
                copies = [(f"{name[:-2]}_{index}", number(address.group(1)) + stride * index) for index in (0, 1)]
            for copy, value in copies:
                if name.endswith("_b"):
                    register = bank.get(copy[:-2])
                    what = f"bank {copy[:-2]}"
                    expected = bank_base + bank_stride * int(copy[-1]) + number(register["offset"]) if register else 0
                else:
                    register = registers.get(copy)
                    what = f"register {copy}"
                    expected = register["address"] if register else 0
                if register is None:
                    report.errors.append(("", f"register {copy}: {where} lists it, definition has no such register"))
                    continue
                report.compare(f"{what} address", f"0x{expected:04X}", where, f"0x{value:04X}")
                report.compare(f"{what} access", register["access"], where, cell["Access"])
                reset = cell.get("Reset", "")
                if copy in ("ID", "VERSION"):
                    check_doc_values(registers, definition, where, copy, reset, report)
                elif reset and "reset" in register:
                    report.compare(f"{what} reset", f"0x{number(register['reset']):X}", where, f"0x{number(reset):X}")
                if source == "doc/page_store.rst" or name.endswith("_b"):
                    report.compare(f"{what} field bits", doc_range_list(register), where,
                                   sorted(range_text(r) for r in doc_ranges(cell["Content"])))


def check_doc_reset(what, register, content, where, report):
    # a reset stated beside a field gives that field's value, otherwise the register's
    stated = re.findall(r"reset (0x[0-9A-Fa-f_]+|[0-9][0-9,]*)", content)
    field_resets = [field["reset"] for field in register["fields"] if "reset" in field]
    expected = sorted(set(field_resets)) if field_resets else [number(register["reset"])] if "reset" in register else []
    if not stated:
        return
    report.compare(f"{what} reset", [f"0x{value:X}" for value in expected], where,
                   sorted(set(f"0x{number(value):X}" for value in stated)))


def check_words(kind, name, layout, words, length, where, report):
    # a table cell lists each word as "<index> <content>", a repeated word as "<first> + ..."
    text = " ".join(words.split())
    listed = [int(value) for value in re.findall(r"(?:^|, )(\d+) (?!\+)", text)]
    repeated = [int(value) for value in re.findall(r"(?:^|, )(\d+) \+", text)]
    for word in layout["words"]:
        if word.get("doc") is False:
            continue
        parameters = word.get("parameters", [])
        index = evaluate(word["index"], **{parameter: 0 for parameter in parameters})
        found = repeated + listed if parameters else listed
        report.compare(f"{kind} {name} word {word['name']}", index, where, index if index in found else f"no word {index}")
        for field in word.get("fields", []):
            if field.get("doc") is False:
                continue
            bits = range_text(bit_range(field["bits"]))
            report.compare(f"{kind} {name} word {word['name']} field {field['name']}", bits, where,
                           bits if bits in text else f"no {bits}")
    if length is not None:
        expected = layout["length"].replace(" * count", " count")
        stated = " ".join(length.split())
        report.compare(f"{kind} {name} length", expected, where, stated,
                       equal=stated in (expected, f"{expected} words", f"{expected} word"))


def check_header_values(definition, committed, report):
    macros = {}
    for name, value in re.findall(r"^#define (\w+) +(0x[0-9A-F]+u|\d+u?|\(1u << \d+\))$", committed, re.M):
        shift = re.fullmatch(r"\(1u << (\d+)\)", value)
        macros[name] = 1 << int(shift.group(1)) if shift else int(value.rstrip("u"), 0)
    source = HEADER
    for register in expand_registers(definition):
        name = f"ATTN_REG_{register['name']}"
        report.compare(f"register {register['name']} address", f"0x{register['address']:04X}", f"{source} {name}",
                       f"0x{macros[name]:04X}" if name in macros else "absent")
    for opcode in definition["opcodes"]:
        name = f"ATTN_OP_{opcode['name']}"
        report.compare(f"opcode {opcode['name']}", f"0x{number(opcode['code']):02X}", f"{source} {name}",
                       f"0x{macros[name]:02X}" if name in macros else "absent")
    for bit in definition["step_status"]:
        name = f"ATTN_STEP_{bit['name']}"
        report.compare(f"STEP_RESULT bit {bit['name']} mask", 1 << bit["bit"], f"{source} {name}", macros.get(name, "absent"))


def check_performance_counters(definition, replace, report):
    # every counter's LOW (or only) register at its table address, a wide one's HIGH register 4 above
    source = "rtl/performance/performance_counters.sv"
    text = read_text(source, replace)
    params = sv_localparams(text)
    registers = {register["name"]: register for register in expand_registers(definition)}
    perf = {name for name in registers if name.startswith("PERF_")}
    table = re.findall(r"^\s*(\d+): return (16'h[0-9A-Fa-f]+);", text, re.M)
    wide = re.search(r"COUNTER_WIDE = (\d+)'b([01_]+);", text)
    if not table or not wide or "COUNTERS" not in params:
        report.missing("counter_address, COUNTER_WIDE or COUNTERS", source)
        return
    report.compare("performance counter_address order", list(range(len(table))), source,
                   [int(index) for index, _ in table])
    addresses = [sv_value(value) for _, value in table]
    wide_bits = int(wide.group(2).replace("_", ""), 2)
    counters = int(params["COUNTERS"])
    report.compare("performance counters in counter_address", counters, source, len(addresses))
    names = {}
    engine_base, engine_counters = int(params.get("ENGINE_BASE", -1)), int(params.get("ENGINE_COUNTERS", -1))
    engine_names = [name for name, value in params.items() if name in (
        "SCORING", "IDLE", "PAGE_WAIT", "DEPENDENCY_WAIT", "CONSTANT_WAIT", "BACKPRESSURE", "OVERHEAD",
        "KEYS_SCORED", "KEYS_MASKED", "STEPS_COMPLETED")]
    for name in engine_names:
        for engine in (0, 1):
            names[engine_base + engine_counters * engine + int(params[name])] = (f"PERF_{name}", f"_{engine}")
    for name, value in params.items():
        if name in engine_names or not re.fullmatch(r"\d+", value) or name in ("COUNTERS", "WIDTH", "ENGINE_BASE",
                                                                            "ENGINE_COUNTERS"):
            continue
        names[int(value)] = (f"PERF_{name}", "")
    for index in range(min(counters, len(addresses))):
        if index not in names:
            report.missing(f"name of performance counter {index}", source)
            continue
        base, suffix = names[index]
        is_wide = bool(wide_bits >> index & 1)
        parts = [(f"{base}_LOW{suffix}", 0), (f"{base}_HIGH{suffix}", 4)] if is_wide else [(f"{base}{suffix}", 0)]
        for name, offset in parts:
            perf.discard(name)
            register = registers.get(name)
            if register is None:
                report.errors.append(("", f"register {name}: {source} has counter {index} at "
                                         f"0x{addresses[index] + offset:04X}, definition has no such register"))
                continue
            report.compare(f"register {name} address", f"0x{register['address']:04X}", source,
                           f"0x{addresses[index] + offset:04X}")
            report.compare(f"register {name} access", register["access"], source, "RO")
            expected = ["[15:0]"] if offset else []
            report.compare(f"register {name} field bits", doc_range_list(register), source, expected)
    for name, key in (("PERF_CONTROL", "CONTROL_ADDRESS"), ("PERF_PAGE_READ_LATENCY_LARGEST", "LATENCY_LARGEST_ADDRESS")):
        perf.discard(name)
        if key not in params or name not in registers:
            report.missing(f"register {name} ({key})", source)
            continue
        report.compare(f"register {name} address", f"0x{registers[name]['address']:04X}", source,
                       f"0x{sv_value(params[key]):04X}")
    control = {field["name"]: field["bits"] for field in registers.get("PERF_CONTROL", {"fields": []})["fields"]}
    for field, signal in (("SNAPSHOT", "snapshot"), ("CLEAR", "clear")):
        found = re.search(rf"\b{signal} <= control_write && reg_write_data\[(\d+)\];", text)
        report.compare(f"register PERF_CONTROL field {field}", control.get(field, "absent"), source,
                       found.group(1) if found else "absent")
    for name in sorted(perf):
        report.errors.append(("", f"register {name}: {source} has no counter at its address"))


def check_all(replace):
    report = Report()
    definition = json.loads(read_text(DEFINITION, replace))
    text = generate(definition)
    try:
        committed = read_text(HEADER, replace)
    except OSError as error:
        report.errors.append(("", f"header {HEADER}: cannot read ({error})"))
        committed = None
    if committed is not None:
        report.compared += 1
        if committed != text:
            fresh, old = text.split("\n"), committed.split("\n")
            for number_line, (new, was) in enumerate(zip(fresh, old), 1):
                if new != was:
                    report.errors.append(("", f"header {HEADER} line {number_line}: definition gives '{new}', "
                                         f"committed header has '{was}'"))
                    break
            else:
                report.errors.append(("", f"header {HEADER}: length differs from a fresh generation "
                                     f"({len(old)} lines against {len(fresh)})"))
        check_header_values(definition, committed, report)
    check_rtl(definition, replace, report)
    check_performance_counters(definition, replace, report)
    check_doc(definition, replace, report)
    check_other_chapters(definition, replace, report)
    return report


def planted(cases, build):
    # each row: name, repository file, text the mismatch must name, text replaced, replacement (\n for a newline)
    rows = []
    path = cases if os.path.isabs(cases) else os.path.join(ROOT, cases)
    if not os.path.isfile(path):
        print(f"register map planted: cannot read {cases}")
        return 1
    with open(path, encoding="utf-8") as handle:
        for number_line, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            cells = line.rstrip("\n").split("\t")
            if len(cells) != 5:
                print(f"register map planted: {cases}:{number_line} has {len(cells)} fields, not 5")
                return 1
            rows.append(cells)
    if not rows:
        print(f"register map planted: {cases} lists no planted change")
        return 1
    os.makedirs(build, exist_ok=True)
    status = 0
    for name, source, expected, old, new in rows:
        old, new = old.replace("\\n", "\n"), new.replace("\\n", "\n")
        original = read_text(source, {})
        if original.count(old) != 1:
            print(f"register map planted {name}: the edit applies {original.count(old)} times in {source}, not once")
            status = 1
            continue
        copy = os.path.join(build, f"planted_{name}{os.path.splitext(source)[1]}")
        with open(copy, "w", encoding="utf-8") as handle:
            handle.write(original.replace(old, new))
        try:
            report = check_all({source: copy})
            messages = list(report.messages())
        except Exception as error:
            report, messages = None, [f"check stopped: {type(error).__name__} {error}"]
        with open(os.path.join(build, f"planted_{name}.log"), "w", encoding="utf-8") as handle:
            handle.write("\n".join(messages) + "\n")
        named = [message for message in messages if expected in message]
        if report is not None and not report.errors:
            print(f"register map planted {name}: NOT caught")
            status = 1
        elif named:
            print(f"register map planted {name}: caught ({named[0]})")
        else:
            print(f"register map planted {name}: failed without naming {expected}")
            for message in messages:
                print(f"  {message}")
            status = 1
    print(f"register map planted: {len(rows)} changes, {'all caught' if status == 0 else 'FAIL'}")
    return status


def main():
    parser = argparse.ArgumentParser(description="register map definition, header generation and checks")
    parser.add_argument("command", choices=["generate", "check", "planted"])
    parser.add_argument("--output", help="header to write (generate)")
    parser.add_argument("--list", action="store_true", help="print every comparison (check)")
    parser.add_argument("--replace", action="append", default=[], metavar="PATH=COPY",
                        help="read COPY in place of the repository file PATH (check)")
    parser.add_argument("--cases", default="tests/cases/register_map/planted.tsv", help="planted changes (planted)")
    parser.add_argument("--build", default="build/register_map", help="folder for the planted copies (planted)")
    arguments = parser.parse_args()

    if arguments.command == "planted":
        return planted(arguments.cases, arguments.build)

    replace = {}
    for item in arguments.replace:
        path, _, copy = item.partition("=")
        replace[path] = copy

    if arguments.command == "generate":
        output = arguments.output or os.path.join(ROOT, HEADER)
        with open(output, "w", encoding="utf-8") as handle:
            handle.write(generate(json.loads(read_text(DEFINITION, replace))))
        print(f"register_map: wrote {output}")
        return 0

    report = check_all(replace)
    if arguments.list:
        print("\n".join(report.lines))
    for message in report.messages():
        print(f"register_map: MISMATCH {message}")
    if report.errors:
        print(f"register_map: FAIL, {len(report.errors)} of {report.compared} comparisons disagree")
        return 1
    print(f"register_map: PASS, {report.compared} comparisons against the RTL, {HEADER} and the register tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
