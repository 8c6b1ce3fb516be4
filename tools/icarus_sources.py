#!/usr/bin/env python3
# Icarus 13 rejects four forms that the engine RTL uses. Each is rewritten into an equivalent
# form in a copy under the output folder, and the list of sources to compile is written there.
#   '{valid: a, head: b}         '{a, b}, only when the names follow a struct declared in the file
#   tag[N].head                  tag[N][3:1], from the packed struct layout
#   assign tag[0] = x            always_comb tag[0] = x, where other words are assigned in a process
#   .enable(head_in == head)     .enable(head_in == int'(head)), for a genvar in a port expression
import os
import re
import sys

STRUCT = re.compile(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", re.S)
FIELD = re.compile(r"^\s*logic\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+);\s*(?://.*)?$")
PATTERN = re.compile(r"'\{([^{}]*)\}")
MEMBER = re.compile(r"\b(\w+)\[([^\[\]]+)\]\.(\w+)\b")
GENVAR = re.compile(r"\bgenvar\s+(\w+)")
WORD = re.compile(r"^(\s*)assign\s+(\w+)\[", re.M)
PORT = re.compile(r"^\s*\.\w+\(.*$")


class SourceError(Exception):
    pass


def struct_layouts(text, path):
    layouts = {}
    for body, name in STRUCT.findall(text):
        fields = []
        for line in body.splitlines():
            if not line.strip() or line.strip().startswith("//"):
                continue
            match = FIELD.match(line)
            if not match:
                fields = None
                break
            width = int(match.group(1)) - int(match.group(2)) + 1 if match.group(1) else 1
            for field in match.group(3).split(","):
                fields.append((field.strip(), width))
        if fields is None:
            layouts[name] = (None, None)
            continue
        layout = {}
        low = sum(width for _, width in fields)
        for field, width in fields:
            low -= width
            layout[field] = (low + width - 1, low)
        layouts[name] = ([field for field, _ in fields], layout)
    return layouts


def rewrite(text, path):
    layouts = struct_layouts(text, path)

    def positional(match):
        body = match.group(1)
        names = re.findall(r"(?:^|,)\s*(\w+)\s*:(?!:)", body)
        if not names or "default" in names:
            return match.group(0)
        if not any(order == names for order, _ in layouts.values()):
            raise SourceError(f"{path}: pattern names {names} do not follow a struct declared in the file")
        return "'{" + re.sub(r"(^|,)(\s*)\w+\s*:(?!:)\s*", r"\1\2", body) + "}"

    text = PATTERN.sub(positional, text)

    arrays = {}
    for type_name, (_, layout) in layouts.items():
        if layout is None:
            continue
        for declared in re.findall(rf"^\s*{type_name}\s+([\w\s,\[\]+\-]+);", text, re.M):
            for array in re.findall(r"(\w+)\s*\[", declared):
                arrays[array] = layout

    def bits(match):
        array, index, field = match.groups()
        if array not in arrays:
            return match.group(0)
        if field not in arrays[array]:
            raise SourceError(f"{path}: {array} has no field {field}")
        high, low = arrays[array][field]
        select = f"[{high}]" if high == low else f"[{high}:{low}]"
        return f"{array}[{index}]{select}"

    text = MEMBER.sub(bits, text)

    def procedural(match):
        if re.search(rf"\b{match.group(2)}\[[^\]]+\]\s*<=", text):
            return f"{match.group(1)}always_comb {match.group(2)}["
        return match.group(0)

    text = WORD.sub(procedural, text)

    genvars = set(GENVAR.findall(text))
    if genvars:
        names = re.compile(r"(?<![\w'])(" + "|".join(sorted(genvars)) + r")\b(?!\s*[\]:\[])")
        lines = text.split("\n")
        for number, line in enumerate(lines):
            if PORT.match(line) and "==" in line:
                lines[number] = names.sub(r"int'(\1)", line)
        text = "\n".join(lines)
    return text


def main():
    if len(sys.argv) < 3:
        print("usage: icarus_sources.py OUTPUT_FOLDER FILE_LIST...", file=sys.stderr)
        return 1
    output = sys.argv[1]
    sources = []
    for list_path in sys.argv[2:]:
        for line in open(list_path):
            source = line.strip()
            if source and source not in sources:
                sources.append(source)

    listed = []
    for source in sources:
        text = open(source).read()
        try:
            converted = rewrite(text, source)
        except SourceError as error:
            print(f"icarus_sources: {error}", file=sys.stderr)
            return 1
        if converted == text:
            listed.append(source)
            continue
        copy = os.path.join(output, source)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(converted)
        listed.append(copy)

    with open(os.path.join(output, "files.f"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
