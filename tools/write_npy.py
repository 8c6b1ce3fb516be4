#!/usr/bin/env python3
"""NumPy .npy arrays for attnctl import and the tests of its reader."""

import argparse
import os
import struct
import sys

import numpy as np

PATTERN_SHAPES = {"keys": (3, 2, 64), "vector": (5,), "matrix": (2, 3)}
PATTERN_TYPES = ["f2", "f4", "f8", "i1", "i2", "i4", "i8", "u1", "u2", "u4", "u8"]


def pattern_values(count, kind, size=4):
    """The value of element n (C order) that the reader test recomputes."""
    n = np.arange(count, dtype=np.int64)
    span = 251 if size == 1 else 2001
    base = (n * 37) % span
    if kind == "f":
        return (base - span // 2) / 8.0
    if kind == "i":
        return base - span // 2
    return base


def dtype_of(tag, order):
    size = int(tag[1:])
    return np.dtype(("|" if size == 1 else order) + tag)


def header(text, version=(1, 0)):
    """A header as numpy.lib.format writes it: padded with spaces and ended by a newline."""
    prefix = 10 if version[0] == 1 else 12
    body = text.encode("latin-1")
    padding = (-(prefix + len(body) + 1)) % 64
    body += b" " * padding + b"\n"
    length = struct.pack("<H" if version[0] == 1 else "<I", len(body))
    return b"\x93NUMPY" + bytes(version) + length + body


def save(path, array, version=None):
    with open(path, "wb") as handle:
        if version is None:
            np.save(handle, array, allow_pickle=False)
        else:
            np.lib.format.write_array(handle, array, version=version, allow_pickle=False)


def write_patterns(folder):
    os.makedirs(folder, exist_ok=True)
    names = []
    for tag in PATTERN_TYPES:
        orders = ["<"] if tag[1:] == "1" else ["<", ">"]
        for order in orders:
            for shape_name, shape in PATTERN_SHAPES.items():
                for fortran in (False, True):
                    dtype = dtype_of(tag, order)
                    values = pattern_values(int(np.prod(shape)), tag[0], int(tag[1:])).reshape(shape).astype(dtype)
                    array = np.asfortranarray(values) if fortran else np.ascontiguousarray(values)
                    name = f"pattern_{'big' if order == '>' else 'little'}_{tag}_{shape_name}_{'f' if fortran else 'c'}.npy"
                    save(os.path.join(folder, name), array)
                    names.append(name)
    # the later format versions, whose header length is four bytes
    values = pattern_values(6, "f").reshape(2, 3).astype("<f4")
    for version in ((2, 0), (3, 0)):
        name = f"pattern_version{version[0]}_f4_matrix_c.npy"
        save(os.path.join(folder, name), values, version=version)
        names.append(name)
    # a header written by hand in the other quote style, keys reordered, Python 2 long integers
    data = pattern_values(6, "f").astype("<f4").tobytes()
    text = "{\"shape\": (2L, 3L), \"fortran_order\": False, \"descr\": \"<f4\"}"
    with open(os.path.join(folder, "pattern_handwritten_f4_matrix_c.npy"), "wb") as handle:
        handle.write(header(text) + data)
    names.append("pattern_handwritten_f4_matrix_c.npy")
    print(f"write_npy: {len(names)} patterned arrays in {folder}")


def write_malformed(folder):
    os.makedirs(folder, exist_ok=True)
    good = pattern_values(6, "f").reshape(2, 3).astype("<f4")
    data = good.tobytes()
    text = "{'descr': '<f4', 'fortran_order': False, 'shape': (2, 3), }"
    files = {
        "bad_magic": b"\x93NUMPZ" + header(text)[6:] + data,
        "bad_version": header(text)[:6] + bytes((4, 0)) + header(text)[8:] + data,
        "short_file": b"\x93NUMPY\x01",
        "truncated_header": header(text)[:40],
        "truncated_data": header(text) + data[:-3],
        "trailing_bytes": header(text) + data + b"\0\0\0\0",
        "header_not_dictionary": header("('<f4', False, (2, 3))") + data,
        "header_missing_shape": header("{'descr': '<f4', 'fortran_order': False, }") + data,
        "header_extra_key": header("{'descr': '<f4', 'fortran_order': False, 'shape': (2, 3), 'x': 1, }") + data,
        "header_bad_order": header("{'descr': '<f4', 'fortran_order': 0, 'shape': (2, 3), }") + data,
        "header_bad_shape": header("{'descr': '<f4', 'fortran_order': False, 'shape': (2, -3), }") + data,
        "header_text_after": header(text + " x") + data,
        "native_byte_order": header(text.replace("<f4", "=f4")) + data,
        "huge_shape": header(text.replace("(2, 3)", "(4294967296, 4294967296)")) + data,
    }
    for name, content in files.items():
        with open(os.path.join(folder, name + ".npy"), "wb") as handle:
            handle.write(content)
    # types that numpy writes and the reader refuses
    save(os.path.join(folder, "type_complex.npy"), good.astype("<c8"))
    save(os.path.join(folder, "type_bool.npy"), good > 0)
    save(os.path.join(folder, "type_unicode.npy"), np.array(["ab", "cd"]))
    save(os.path.join(folder, "type_structured.npy"), np.zeros(3, dtype=[("a", "<f4"), ("b", "<i4")]))
    save(os.path.join(folder, "type_float128.npy"), good.astype(np.longdouble))
    with open(os.path.join(folder, "type_object.npy"), "wb") as handle:
        np.save(handle, np.array([1, "a"], dtype=object), allow_pickle=True)
    print(f"write_npy: {len(files) + 6} malformed files in {folder}")


def write_model(options):
    """Keys, queries, positions and inverse frequencies with the statistics of the model's workloads."""
    random = np.random.default_rng(options.seed)
    key_heads, query_heads, tokens = options.key_heads, options.query_heads, options.tokens
    if query_heads % key_heads:
        sys.exit("write_npy: the query heads must be a multiple of the key heads")
    group = query_heads // key_heads

    gain = 0.5 + random.random((key_heads, 64))
    bias = 0.3 * random.standard_normal((key_heads, 64))
    topic = random.standard_normal((key_heads, 64))
    for outlier in (5, 21, 38, 60):
        gain[:, outlier] *= 12
        bias[:, outlier] = 6 * random.standard_normal(key_heads)
    strong = random.random((tokens, key_heads)) < 0.02
    alignment = np.where(strong, 3 * random.random((tokens, key_heads)), 0.4 * random.standard_normal((tokens, key_heads)))
    keys = bias + gain * random.standard_normal((tokens, key_heads, 64)) + alignment[:, :, None] * topic

    if options.positions:
        positions = np.array([int(p) for p in options.positions.split(",")], dtype=np.int64)
    else:
        positions = np.arange(tokens - options.steps, tokens, dtype=np.int64)
    steps = len(positions)
    head_of = np.arange(query_heads) // group
    within = np.arange(query_heads) % group
    noise = random.standard_normal((steps, query_heads, 64))
    noise[:, :, [5, 38]] /= 4
    queries = (1.5 + 0.25 * within[None, :, None]) * topic[head_of][None, :, :] / 8 + noise

    frequencies = options.frequency_base ** (-np.arange(0, 64, 2) / 64.0) / options.frequency_scale

    order = ">" if options.byte_order == "big" else "<"
    dtype = np.dtype(order + ("f2" if options.dtype == "float16" else "f4"))
    arrange = np.asfortranarray if options.fortran else np.ascontiguousarray
    os.makedirs(options.out, exist_ok=True)
    save(os.path.join(options.out, "keys.npy"), arrange(keys.astype(dtype)))
    save(os.path.join(options.out, "queries.npy"), arrange(queries.astype(dtype)))
    save(os.path.join(options.out, "positions.npy"), positions.astype(order + "i8"))
    save(os.path.join(options.out, "inverse_frequencies.npy"), frequencies.astype(order + "f4"))
    print(f"write_npy: keys {keys.shape}, queries {queries.shape}, {steps} positions from {positions[0]} "
          f"to {positions[-1]}, {dtype.str} {'Fortran' if options.fortran else 'C'} order in {options.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    model = commands.add_parser("model", help="model-like keys, queries, positions and inverse frequencies")
    model.add_argument("--seed", type=int, required=True)
    model.add_argument("--tokens", type=int, required=True)
    model.add_argument("--steps", type=int, default=1, help="steps at the last positions")
    model.add_argument("--positions", help="comma-separated step positions instead of the last ones")
    model.add_argument("--key-heads", type=int, default=2)
    model.add_argument("--query-heads", type=int, default=16)
    model.add_argument("--dtype", choices=["float16", "float32"], default="float32")
    model.add_argument("--byte-order", choices=["little", "big"], default="little")
    model.add_argument("--fortran", action="store_true")
    model.add_argument("--frequency-base", type=float, default=10000.0)
    model.add_argument("--frequency-scale", type=float, default=1.0, help="inverse frequencies divided by this")
    model.add_argument("--out", required=True)
    patterns = commands.add_parser("patterns", help="patterned arrays of every accepted type, order and layout")
    patterns.add_argument("folder")
    malformed = commands.add_parser("malformed", help="malformed and unsupported files")
    malformed.add_argument("folder")
    options = parser.parse_args()
    if options.command == "model":
        write_model(options)
    elif options.command == "patterns":
        write_patterns(options.folder)
    else:
        write_malformed(options.folder)


if __name__ == "__main__":
    main()
